Integration notes
=================

``damodar_acr`` is a hard block with 15 SRAM macros, delivered in two
steppings. The first runs ``clk_core`` at 111 MHz. The second runs it at
115 MHz and is the same netlist after timing ECO rounds on the routed
database, with the same outline, macros, pins, grid and clock-tree structure.

Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 48 10 30

   * - Edge
     - Ports
     - Pins
     - External delay budget
   * - West
     - ``cls_*``
     - 120
     - 45% of the ``clk_core`` period
   * - East
     - ``map_*``
     - 118
     - 65% of the ``clk_core`` period
   * - South
     - ``csr_*``
     - 83
     - 40% of the ``clk_csr`` period
   * - South
     - ``clk_core``, ``rst_core_n``, ``clk_csr``, ``rst_csr_n``,
       ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 22
     -

Counts are at 64 flows. West and east pins are on Metal3, south pins on
Metal2. ``clk_core`` enters at the middle of the south edge. The mapper
budget leaves 2.74 ns inside the block at 115 MHz, so every ``map_*`` input
and output is a flop at the east edge. The chip must deliver the inputs and
take the outputs within the budgets above. The ports, protocols and registers
are specified in :doc:`interface`.

Clocks and resets
-----------------

``clk_core`` and ``clk_csr`` are asynchronous to each other, and the block
synchronizes between them itself. In scan shift both clocks must run at
20 MHz in phase.

At power-up, hold ``rst_core_n`` and ``rst_csr_n`` low, start both clocks
and keep each reset low for at least 160 ns with its clock running. The
resets may be released in either order and may also be applied alone later.
After a core reset all flows are disabled and every register is at its reset
value, so software writes ``GAIN``, ``OUTLIER``, ``NOMINAL``, ``FILL`` and
``TICK`` again and then enables the flows. The classifier and mapper must
treat their transfers in flight as lost when ``rst_core_n`` asserts. The
simplest way is to reset them from the same source. ``test_mode`` and
``scan_en`` are tied to 0 in function.

In chip-level simulation, drive both resets high at time 0 and then low, with
the clocks running. The per-flow flops of the flow table reset asynchronously
and sit behind clock gates. A simulator only triggers their reset on a falling
edge of the reset or on a clock edge, and the gates stay closed during reset,
so a reset that is already low at time 0 leaves them unknown. The hardware
reset is level-sensitive, so this concerns simulation only.

Register port
-------------

The register port is a four-phase request and acknowledge in ``clk_csr``
with a 16-bit byte address and 32-bit data. The host holds ``csr_we``,
``csr_addr`` and ``csr_wdata`` stable from the rise of ``csr_req`` until it
sees ``csr_ack`` high. ``csr_ack`` rises 4 to 9 ``clk_csr`` cycles after the
request is sampled (at most 6 when the access finds a free pipeline edge at
once) and falls 3 or 4 cycles after ``csr_req`` is sampled low. One access
therefore takes about 9 to 16 ``clk_csr`` cycles, 360 to 640 ns.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``VDD!`` and
``VDDARRAY!`` are both connected to ``VDD``. The supply pins are the block's
vertical TopMetal1 straps, and the chip feeds them from its TopMetal2 grid,
which the block does not use. Static IR drop inside the block is held to 3%
per rail, measured from the TopMetal1 pins. The chip's own drop down to those
pins adds to it and must be budgeted at the chip level. Signals inside the
block use Metal1 to Metal5.

Hand-off views
--------------

The Makefile builds these views for each stepping from its routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - View
     - First stepping (111 MHz)
     - Second stepping (115 MHz)
   * - GDS
     - Routed and filled layout with the SRAM cells
     - Layout after the last ECO round
   * - LEF
     - Abstract with outline, pins and obstructions
     - Identical to the first stepping
   * - Liberty
     - Timing model of the block at the slow and fast corners
     - Timing model at the slow and fast corners
   * - Netlist
     - Frozen gate-level Verilog
     - ECO netlist, logically equivalent to the frozen one
   * - SPEF
     - Parasitics at the extraction corners
     - Parasitics at the extraction corners
   * - SDC
     - ``func`` and ``shift`` constraints, ``clk_core`` at 9.009 ns
     - ``func`` and ``shift`` constraints, ``clk_core`` at 8.695 ns

The ECO scripts that lead from the first database to the second are handed
over with them. Each ECO round changes at most 3% of the instances.

Scan
----

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. In shift,
``scan_en`` and ``test_mode`` are 1, both resets are held high and both clocks
run at 20 MHz in phase. Chain 7 starts with the ``clk_csr`` flops and crosses
into ``clk_core`` through a lockup latch. ``test_mode`` bypasses the reset
synchronizers, so the reset pins reach the flops directly in test. The SRAMs
are not on the chains, and their BIST ports are tied off inside the block.
The exact chain lengths are in the scan report.

What is estimated
-----------------

Until synthesis and placement these figures are estimates: about 32,000
cells, 1.05 mm2 of standard cells, about 9,800 scan flops and chains of
about 1,225 flops. The die of about 3,131 x 1,957 um is derived from them and
is fixed at RTL freeze from the measured area. Timing figures before routing
rest on the kit's slow and fast SRAM models and placement estimates of the
wires. The Liberty view is a model of the routed block for chip timing and
does not replace the block's own sign-off.
