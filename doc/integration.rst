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

Counts hold for 48 to 64 flows (the flow number is 6 bits wide). West and
east pins are on Metal3, south pins on Metal4. ``clk_core`` enters at the middle of the south edge. The mapper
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
reset is level-sensitive, so this concerns simulation only. From a two-state
random start the same holds inside the block: a reset synchronizer can come up
holding 0, and the falling edge at the port then never reaches the flops
behind it. Either start the block in four states, or give its two internal
reset nets (``core_rst_n`` and ``csr_rst_n`` of ``damodar_acr``) one rise and
fall at time 0, as ``tests/random_start_tb.sv`` does.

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

Make builds the views of each stepping from its routed layout into
``build/views/111`` and ``build/views/115``, and none of them is committed.
``make views`` builds the first stepping, ``make views STEPPING=115`` the
second, and ``make views-111`` or ``make views-115`` name one directly. The
first stepping's views come from its database after the closure rounds in
``build/close111/final``. The second stepping's come from ``build/eco/final``
after the ECO rounds, which ``make views-115`` runs first through the target
``eco``.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - File
     - Contents
     - Checked in
   * - ``damodar_acr.gds``
     - Routed and filled layout merged with the kit's cells and SRAMs, copied
       from the stepping's final folder
     - the block's sign-off, not here
   * - ``damodar_acr.lef``
     - Abstract of the block (see below)
     - every build (abstract check), runs ``views-dev-111`` and
       ``views-dev-115``
   * - ``damodar_acr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the routed block in functional mode, one corner a
       session, with the stepping's period
     - ``make views-check`` against the routed netlist, run
       ``views-dev-111`` at every corner and ``views-dev-115`` at slow
   * - ``damodar_acr.v``
     - Logic netlist: no supply connections, no fill, decap or antenna diode
       cells. Tie cells stay, because they drive nets
     - cell counts in the build log, run ``views-dev-111``
   * - ``damodar_acr.pg.v``
     - Physical netlist: every placed cell, fill and antenna diodes included,
       with ``VDD`` and ``VSS`` connected to every cell and SRAM
     - read by ``make views-check``, runs ``views-dev-111`` and
       ``views-dev-115``
   * - ``damodar_acr_nom.spef``
     - Parasitics of the routed wires with the platform's extraction rules
     - read by ``make views-check``, runs ``views-dev-111`` and
       ``views-dev-115``
   * - ``damodar_acr_func.sdc``, ``damodar_acr_shift.sdc``
     - Constraints of each mode as the stepping's final step wrote them.
       Each holds ``scan_en`` and ``test_mode`` by case analysis as the
       mode's constraints in ``constraints/`` do (functional mode 0 and 0,
       shift mode 1 and 1)
     - every build: the functional ``clk_core`` period must be the
       stepping's, and the case analysis of each file must be that of its
       mode's constraints (``scripts/check_case_analysis.py``)

``make views-check`` (or ``views-check-111`` and ``views-check-115``)
compares the slow model with the routed netlist, and ``VIEWS_CHECK_CORNER``
selects another corner, and ``make views-compare`` compares all three corners
of both steppings. On release 2.2's databases of both products (run
``rel22``), as on release 1.2's (run ``rel15``), the slow, typical and fast
models of both steppings agree with their routed netlists on all 46 figures
(``COMPARE PASS`` in all six comparisons of each product). Release 1.0's slow
models agreed within 6 ps (run record "Hand-off views"), and its typical and
fast models were compared on a pre-freeze copy only.

Abstract
~~~~~~~~

The outline is 3,229.44 x 2,018.52 um. Every signal pin lies on the die edge:
120 ``cls_*`` pins on the west edge and 118 ``map_*`` pins on the east edge on
Metal3, and the 105 register port, clock, reset, test and scan pins on the
south edge on Metal4. ``VDD`` and ``VSS`` are the block's TopMetal1 straps (42
each, 2.4 um wide and about 1,960 um long). Metal1 to Metal5 are blocked over
the whole die. TopMetal1 is blocked everywhere except the straps and a ring of
one spacing (1.64 um) around each, so the chip's TopMetal2 grid can drop vias
on every strap. Nothing above TopMetal1 is blocked.

Timing model
~~~~~~~~~~~~

The model's arcs count from the block's clock pins and hold the block's own
clock tree, so the chip must time it with propagated clocks and the block's
5% derates on cell and net delays. Its setup and hold arcs already include
those derates, and its clock-to-output arcs take them from the chip's timer
like any other cell. Without the derates, the slow model's clock-to-output
figures came out 0.17 to 0.23 ns off the routed block's, short at the late
end and long at the early end.

At slow, in release 1.2's first stepping (run ``rel15``), the block's clock
tree takes 3.23 to 3.86 ns to the flops on ``clk_core`` (mean 3.40 ns) and
2.42 to 2.65 ns to the SRAM clock pins, which are clocked earlier, and about
1.38 ns on ``clk_csr``. The port arcs show it. For example, with a 0.1 ns
transition at the pins and a 10 fF load, ``cls_data[0]`` has a setup of
-2.20 ns and a hold of 2.69 ns against the ``clk_core`` pin, and
``map_rsp_data[0]`` has a clock-to-output of 4.64 to 5.28 ns. Release 1.0's
frozen database took 2.65 to 3.90 ns (mean 3.35 ns) on ``clk_core``, so a
chip that moves from one release to another must time the block anew from
that release's views. The chip's tree must allow for this
latency. The model was written
without input drivers, so it does not count the driving cell of the clock port
into every arc. Exceptions with ``-to`` (those of the clock crossings) are
left out of it, so on crossing paths the model can be tighter than the block's
own constraints.

Parasitics
~~~~~~~~~~

The platform has one set of extraction rules, with a single nominal corner.
The block's sign-off extracts with the same rules and derives its slow and
fast parasitics from that extraction. The kit also has minimum, nominal and
maximum rules made with open tools, which its own configuration leaves
disabled. On this layout they gave 2.4 to 3.0 times the total capacitance of
the platform's rules, so they are not a corner spread of the same model and
are not used. The views therefore contain one nominal SPEF, and the timing
models of all three corners are written with it. Compared with the block's
sign-off, the slow model then has slightly shorter wire delays and the fast
model slightly longer ones. The difference was not measured.

Netlists
~~~~~~~~

Use the logic netlist for simulation and equivalence. For timing with the
SPEF, use the physical netlist, because the SPEF also covers the pins of the
111 antenna diodes, which the logic netlist does not contain (425 warnings
when they are read together). The kit's Liberty has no supply pins, so a timer
reading the physical netlist warns once for each supply connection.

Steppings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - First stepping
     - Second stepping
   * - ``clk_core``
     - 9.009 ns (111 MHz)
     - 8.695 ns (115 MHz)
   * - Source
     - layout flow and the best of four closure rounds, ``build/close111/final``
     - ECO rounds on a copy of the first, ``build/eco/final``
   * - Cells
     - revision B's netlist with the closure rounds' buffers and sizes,
       proved equal to it
     - two ECO rounds of 14 cells and 1 cell (0.02% and under 0.01% of the
       instances), proved equal to the first stepping's netlist
   * - Outline, pins, macros, grid, clock-tree structure
     - as built
     - identical to the first stepping

The abstracts of the two steppings must therefore have the same pins and
outline, and their timing models differ only where ECO cells changed a port
path. The ECO scripts that lead from the first database to the second are
handed over with the views.

Scan
----

There are eight chains, from ``scan_in[i]`` to ``scan_out[i]``. In shift,
``scan_en`` and ``test_mode`` are 1, both resets are held high and both clocks
run at 20 MHz in phase. Chain 7 starts with the ``clk_csr`` flops and crosses
into ``clk_core`` through a lockup latch. ``test_mode`` bypasses the reset
synchronizers, so the reset pins reach the flops directly in test. The SRAMs
are not on the chains, and their BIST ports are tied off inside the block.
The exact chain lengths are in the scan report. The flow writes the shift
order of every chain, scan input first, to ``build/pnr/scan_chains.txt``. The
chains are stitched again by clock leaf after the tree is built, so the order
belongs to one layout and changes whenever the layout is rebuilt. Test
patterns must be generated from the order of the layout that is handed over.

What is estimated
-----------------

Until synthesis and placement these figures are estimates: about 32,000
cells, 1.05 mm2 of standard cells, about 9,800 scan flops and chains of
about 1,225 flops. The die of about 3,131 x 1,957 um is derived from them and
is fixed at RTL freeze from the measured area. Timing figures before routing
rest on the kit's slow and fast SRAM models and placement estimates of the
wires. The Liberty view is a model of the routed block for chip timing and
does not replace the block's own sign-off.

The 64-flow derivative
----------------------

``damodar_acr_f64`` carries 64 flows, a whole STM-1, and is delivered in the
same two steppings. It has the pins, clocks, resets, register map and timing
budgets of ``damodar_acr``, so a chip can take either block behind the same
wiring. What differs for integration:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - 
     - ``damodar_acr``
     - ``damodar_acr_f64``
   * - Flows, ``PARAMS.FLOWS``
     - 48
     - 64
   * - Outline
     - 3,229.44 x 2,018.52 um
     - 3,374.88 x 2,109.24 um
   * - Pin places
     - release 1.0's
     - release 1.0's sides, layers and order, each place scaled to the longer
       edge and put on the track grid
   * - Spare cells
     - none
     - 159 clusters for metal-only fixes
   * - Flat names
     - ``u_csr.*``, ``u_flowtable.*``, ...
     - the same under ``u_acr.``
   * - Views
     - ``build/views/111``, ``build/views/115``
     - ``build/f64/views/111``, ``build/f64/views/115``, files named
       ``damodar_acr_f64.*``

``make PRODUCT=damodar_acr_f64`` builds the derivative's views, and every
target above takes the same variable. Both blocks can sit in one library,
because their top cells have different names.

Spare cells
~~~~~~~~~~~

Each spare cluster is named ``spare_N_*`` and holds two scan flops with
reset, two each of NAND2, NOR2 and inverter, one MUX2, one XOR2, one
AND-OR-invert and one buffer, with gate inputs on the cluster's own tie
cells (``spare_N_tie_*``) and gate outputs open. A metal-only fix disconnects
a spare gate's inputs from its tie net and wires them to the fix's nets. The
spare flops are leaf sinks of the ``clk_core`` tree and sit on the scan
chains, with ``D`` on a tie-low net and ``RESET_B`` on a tie-high net, so a
fix that uses one rewires only its ``D`` and ``RESET_B`` (and its ``Q``
loads besides the next scan input), and leaves the tree and the chains as
they are. The floorplan document gives the grid, and the delay a fix must
afford for the two legs of wire to a cluster.
