Timing, floorplan and clocking
==============================

Timing budget
-------------

Setup is signed off at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns
uncertainty, hold at slow and fast with 50 ps. The SRAM clock-to-output at the
slow corner is 6.4 to 6.9 ns for the 512x64 and 2P 512x32 macros and 5.3 ns
for the 2P 256x32, depending on load and slew. The table shows what a read
leaves for the wire and the capture flop when the SRAM and the flop are
clocked together.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - 111 MHz (9.009 ns)
     - 115 MHz (8.695 ns)
   * - 512x64 or 2P 512x32 read, 6.9 ns + 5%
     - 1.46 ns
     - 1.15 ns
   * - 2P 256x32 read, 5.3 ns + 5%
     - 3.14 ns
     - 2.83 ns
   * - Mapper port inside the block (35% less uncertainty)
     - 2.85 ns
     - 2.74 ns
   * - Classifier port inside the block (55% less uncertainty)
     - 4.65 ns
     - 4.48 ns

Every SRAM output therefore goes straight into a flop beside its pin, where
``A_DOUT`` sees far less than its 64 fF limit. The ``map_*`` inputs and
outputs are registered at the east edge before any logic, and the ``cls_*``
inputs go into the input register at the west edge. The register port has 60%
of 40 ns inside and is not critical.

SRAM inputs need about 1 ns of hold at slow (``A_DIN`` 0.9 to 1.05 ns,
``A_ADDR`` 0.75 to 0.85 ns) and 0.4 ns at fast, against about 0.33 ns from a
flop beside the pin. ``MEN`` and ``WEN`` need up to 1 ns of setup. The SRAM
clock pins are therefore clocked about 0.8 ns early at slow. That covers input
hold with a few delay cells and adds 0.8 ns to every read path. The limit on
the offset is the setup of ``MEN`` and ``WEN`` on the longest path into a
bank, which keeps ``8.695 - 0.8 - 1.0 - 0.3``, about 6.6 ns, for the bank
address and enable logic at 115 MHz.

The RTL is pipelined for 115 MHz from the start, so the ECO only wins back
routing and OCV losses. The tightest logic is the 16x16 multiply split over
edges 5 and 6, the merge at edge 3 and the two one-cycle loops. The longest
wires are the flow table's decision writes of each flow's fill and slot bits,
and the arrival count going from the flow table to the tracker's ring
addresses. Placed timing at slow,
with scan, clock gates, OCV and uncertainty, must be within 5% of the period
before the netlist is frozen.

Floorplan
---------

The 15 macros cover 2.04 mm2:

.. list-table::
   :header-rows: 1
   :widths: 30 10 30 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 9
     - 784.48 x 191.34
     - 1,350,922
   * - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - 685.49 x 219.77
     - 301,300
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - 702.83 x 136.97
     - 385,066
   * - Total
     - 15
     -
     - 2,037,288

Standard cells are estimated at 1.05 mm2 with scan, clock tree and repair:
about 9,800 scan flops at 69 um2 (4,096 of them the slot bitmap) and 22,000
other cells at about 17 um2. Utilization is the cell and macro area over the
core area, so 53% gives a core of 3.09 / 0.53 = 5.83 mm2. The die is 1.6
times as wide as it is high, with a 30 um ring on each side:

.. math::

   (1.6 H - 60)(H - 60) = 5.83 \times 10^6\ \mu m^2
   \quad\Rightarrow\quad H = 1957\ \mu m,\ W = 3131\ \mu m

which gives a core of about 3,071 x 1,897 um. These figures rested on the
cell estimate, and the outline was fixed at RTL freeze from the measured area.

At RTL freeze (48 flows) synthesis gives 51,371 cells, 48,738 of them without
buffers and ties, with 861,148 um2 of standard cells. Scan flops, the clock
tree, hold buffers and timing repair bring the placed standard-cell area to
1,242,300 um2 (sign-off run of the routed layout). With the macros that is
3.280 mm2, and 53% utilization asks for a core of 6.188 mm2:

.. math::

   (1.6 H - 60.48)(H - 60.48) = 6.188 \times 10^6\ \mu m^2
   \quad\Rightarrow\quad H \approx 2018\ \mu m

The floorplan script rounds the core to whole rows (3.78 um) and sites
(0.48 um) with a 30.24 um ring, which gives a die of 3,229.44 x 2,018.52 um
(width 1.600 times height) and a core of 3,168.96 x 1,958.04 um (6.205 mm2).
Utilization over that core is 52.9%. The floorplan check accepts a layout
within 2 points of 53%, since the tree and the repairs of each layout move
its cell area.

The macros are named here by the labels of the memory maps in :doc:`spec`.
Their instances in the RTL hierarchy of ``damodar_acr`` are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Label
     - Instance
   * - JB0 to JB7
     - ``u_jbuf.bank_gen[b].u_sram.u_macro``, bank ``b`` = 0 to 7
   * - HO
     - ``u_holdover.u_history.u_macro``
   * - AT0
     - ``u_tracker.u_ring_quad.u_macro``
   * - AT1
     - ``u_tracker.u_ring_pair.u_macro``
   * - LF0 to LF3
     - ``u_loopfilter.row_gen[w].u_sram.u_macro``, row word ``w`` = 0 to 3

All SRAM pins are on one long edge, on Metal2. The macros therefore sit in
rows that face west-to-east channels, back to back between channels. Each
channel is a spine that carries its data from west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 14 34

   * - Row, north to south
     - Orientation
     - Width (um)
     - Height (um)
     - Channel
   * - LF0, LF1, LF2
     - R0, pins south
     - 2,108
     - 137
     - Spine 1: input register, tracker and loop-filter pipeline,
       frequency word to the east
   * - LF3, AT0, AT1
     - MX, pins north
     - 2,074
     - 220
     -
   * - JB0, JB1, JB2
     - R0, pins south
     - 2,353
     - 191
     - Spine 2: banks 0 to 5, write bus from the west, read multiplexer to
       the east
   * - JB3, JB4, JB5
     - MX, pins north
     - 2,353
     - 191
     -
   * - JB6, JB7, HO
     - R0, pins south
     - 2,353
     - 191
     - Spine 3: banks 6 and 7, holdover, register port and scan ports in
       the south band

The macro rows take 931 um of the core height, which leaves about 966 um for
three channels, the two back-to-back gaps and the south band. The widest row
leaves about 720 um of core width, a west column of 256 um and an east column
of about 480 um. The ingress sits in the west column beside the classifier
pins, and the playout and the mapper's request and response registers in the
east column beside the mapper pins. The floorplan script finds the macros by
query and places them from this table.

The flow table is the largest block of logic (5,632 flops, 0.39 mm2 of flops
at 48 flows) and has consumers at both ends: the ingress decision writes the
banks from the west, and the play decision feeds the bank reads and the mapper
from the east. Its multiplexers draw inputs from every unit that reads or
writes flow state. We placed it three ways and judged each at global route.
Kept in a region of the east column (1.12 mm2), it made 16,842 nets cross into
that area against 9,970 tracks, and global routing failed. Kept in the west
column (0.64 mm2), it started the clock tree 6.8 ns short. Placed freely by
the timing-driven placer, it lies along spine 2 and in both columns, between
its two consumers, and routes. That is the placement we build. Its worst
paths are the decision's writes back into each flow's state, which are mostly
logic (about 1 ns of wire in 7.5 ns at slow).

The placer aims at a cell density of 0.65 in every bin. Release 1.0 used
0.45, at which the placed cells (1.3 mm2) need most of the free core outside
the halos, so the placer spread them evenly. With revision B's larger
netlist that put part of the flow table in spine 3, and its decision paths crossed the two rows of
jitter-buffer banks on the way. At 0.65 the flow table again keeps to spine 2
and the columns (in the layout of the README's picture, spine 2 and the east
column, with the loop filter at the west end of spine 2), and spine 3 holds
the jitter buffers, the ingress and the playout. Global routing has about 1%
of the die above full, which detailed routing clears.

A flow's flops therefore span most of the die width, and so does the subtree
behind its clock gate. The clock-tree section says how the tree deals with
that. Halos start at 20
to 40 um and are then adjusted from the global-route congestion map, and hard
blockages keep the placer out of the back-to-back gaps.

Every SRAM output goes straight into a flop, and those read flops are held at
their pins through global placement, since a read leaves little more than a
nanosecond for the wire. The holdover's sum register is held two rows beyond
the history SRAM's read flops as well, each bit beside the read flop of its
bit. Its 35-bit add from the read flops takes about 6 ns at slow, and left to
the placer the register went to the ingress, 1.3 mm from the history SRAM,
where the add missed 115 MHz on its wires. The sum's one-mux path to the
ingress then carries the distance.

The SRAMs hold 3,407 pins constant: the BIST inputs, the bit masks and the
data inputs of the two-port macros' read ports, 207 to 258 pins a macro along
its pin edge.
The placement stage joins the constant pins of one macro that lie within
35 um into groups of at most eight (Liberty's fanout limit), each driven by
one tie cell beside the middle pin of its group. 585 tie cells serve the
3,407 pins, where release 1.0 and release 1.1 had one a pin: 2,822 fewer
cells and 20,500 um2 less cell area.

The classifier pins are on the west edge and the mapper pins on the east
edge, on Metal3. The register port, clocks, resets and scan pins are on the
south edge, on Metal4, with ``clk_core`` at the middle of the edge. Signals
route on Metal1 to Metal5. Release 1.0 let the pin placer order the pins of
each edge from its netlist's connections. The chip is wired to those
positions, so revision B places every pin exactly where release 1.0 did, from
a pin map generated from release 1.0's floorplan (``make pin-map``), and its
sign-off holds pins, pin order and outline to that floorplan.

Derivative outline
~~~~~~~~~~~~~~~~~~

The 64-flow derivative keeps the macro rows, their orientation, the west
column and the spines of the 48-flow floorplan, and takes its own outline.
Its flow table holds 7,400 flops against 5,600 at 48 flows, and the global
placement puts it in spine 2 and the east column, as at 48 flows. All of the
extra height therefore goes to spine 2 and all of the extra width to the east
column. The outline was fixed in two steps. A trial outline scaled for 64
flows (core height 2,043 um, die 3,362.88 x 2,101.68 um) took the netlist
through the released flow, to check that the flow table still times there
(``runs/derivative.rst``). The first full pass with spare cells on that
outline (run ``f64spare``) then measured 1,556,998 um2 of standard cells,
42,985 um2 of them spare cells. With the macros that is 3.594 mm2, and 53%
utilization asks for a core of 6.782 mm2:

.. math::

   (1.6 H - 60.48)(H - 60.48) = 6.782 \times 10^6\ \mu m^2
   \quad\Rightarrow\quad H \approx 2109\ \mu m

The floorplan script rounds the core height to 542 rows (2,048.76 um) and the
width to 6,905 sites (3,314.40 um), which gives a die of 3,374.88 x
2,109.24 um (7.118 mm2, width 1.600 times height). On the measured area of
run ``f64spare`` that core is 52.93% utilized. Spine 2 is 478 um high
against 385 um at 48 flows, and the east column is 136 um wider.

The pins keep release 1.0's sides, layers and order. Each pin's place along
its edge is release 1.0's, scaled by the ratio of the derivative's edge to
release 1.0's and put back on the track grid, so the pins of each group
spread over the longer edges in the same proportion as at 48 flows.

Spare cells
~~~~~~~~~~~

The 64-flow derivative (``damodar_acr_f64``) carries clusters of spare cells,
so that a late logic fix can be made in the metal layers alone. The 48-flow
block has none. Every cluster holds the same cells:

.. list-table::
   :header-rows: 1
   :widths: 26 26 10 38

   * - Cell
     - Master
     - Count
     - Connections
   * - Scan flop with reset
     - ``sg13g2_sdfrbpq_1``
     - 2
     - ``D`` low, ``RESET_B`` high, ``CLK`` on the core clock tree, on a
       scan chain
   * - NAND2
     - ``sg13g2_nand2_2``
     - 2
     - inputs high
   * - NOR2
     - ``sg13g2_nor2_2``
     - 2
     - inputs low
   * - Inverter
     - ``sg13g2_inv_2``
     - 2
     - input low
   * - MUX2
     - ``sg13g2_mux2_2``
     - 1
     - inputs low
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - inputs low (the kit has no XOR2 at drive 2)
   * - AND-OR-invert
     - ``sg13g2_a21oi_2``
     - 1
     - ``A1`` and ``A2`` high, ``B1`` low
   * - Buffer
     - ``sg13g2_buf_4``
     - 1
     - input low
   * - Tie cells
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1, 2
     - shared by the cluster

A cluster takes 270.3 um2 in two rows, 37.9 um wide, with the flops in the
lower row. Gate outputs are left open. Liberty limits every net to a fanout
of 8, so the 23 tied pins of a cluster share three tie cells. The spare flops
are ordinary leaf sinks of the ``clk_core`` tree and sit on the scan chains,
with ``Q`` feeding only the next scan input (or a chain's output gate). A fix
that uses one therefore needs no new clock buffer and leaves the chains as
they are. The gates, the tie
cells and the tie nets are dont_touch, so no repair removes, resizes or splits
them. The flops are left free, because the tree builder will not connect a
dont_touch flop.

The clusters are made in the placement stage after the first global
placement, before the chains are stitched, so that their flops join the
serpentine walk, and they are fixed before detailed placement. The grid has
rows 150 um apart with a point every 300 um along a row, and every other row
is shifted by 150 um. Every point of open core is then within 150 um
(Manhattan) of a grid point. The grid starts at the south-west corner of the
core and runs one row and one column past it. A point that falls on a macro,
its 20 um keep-out or a blockage moves to the nearest free row space, and is
dropped where it would land within 112.5 um of a cluster already placed.

A fix reaches a cluster over two legs of wire, from the driver to the spare
and from the spare to the load. We measured the cost in the flow's timer on
the placed database at the slow corner, with the wire capacitance raised by
12% as sign-off extracts it (a 150 um leg is then 29.2 fF). Each path ran
from a flop through a NAND2 driver to a NAND2 load and into a flop. For one
leg, the load was moved away from the driver. For a detour, a spare NAND2 at
drive 2 was put between driver and load, and moved away from both. The table
gives the extra delay in ns over the same path with no distance
(``make spare-detour``).

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - Distance (um)
     - 50
     - 100
     - 150
     - 200
     - 250
     - 300
   * - One leg, driver at drive 1
     - 0.10
     - 0.20
     - 0.29
     - 0.37
     - 0.45
     - 0.53
   * - One leg, driver at drive 2
     - 0.04
     - 0.11
     - 0.16
     - 0.21
     - 0.26
     - 0.31
   * - Detour, driver at drive 1
     - 0.15
     - 0.30
     - 0.45
     - 0.61
     - 0.77
     - 0.92
   * - Detour, driver at drive 2
     - 0.10
     - 0.20
     - 0.30
     - 0.41
     - 0.51
     - 0.61

A detour costs about 0.3 ns per 100 um of distance behind a drive-1 driver and
0.2 ns behind a drive-2 driver. Halving the distance to 75 um would take four
times as many clusters (about 640, 12% of the cell area) to save about
0.2 ns.
With the 150 um grid, round the west and east ends of the macro rows the wire
from a row to its nearest cluster is longer than the grid's Manhattan
distance, up to 190 um on the placed layout. The floorplan check bounds it at
200 um, measured round the macros. A fix at that distance needs 0.61 ns of
slack at slow on its path behind a drive-1 driver, or 0.41 ns behind a drive-2
driver, and a fix in open core within 150 um needs 0.45 ns or 0.30 ns.

The flow table gets no denser grid. Its decision paths are the ones with
the least slack in the block (the worst endpoints at global route, between
0.1 and -0.9 ns at 9.009 ns in the derivative's runs), so a fix on them
cannot afford a detour at any distance that a grid could give, and its
other paths have the slack of the rest of the core.

On the derivative's outline the placement stage makes 159 clusters (180 grid
points, 48 moved off macros, keep-outs and blockages, 21 dropped) with
42,985 um2 of cells, 2.8% of the 1.558 mm2 of standard cells in the routed
first stepping (run ``f64full3``). The floorplan check counts the clusters
(100 to 200), checks that each holds exactly its cells, fixed, with inputs
on its own tie cells and outputs open, measures the largest wire distance
from any row to a cluster against the 200 um bound, and counts the spare
flops among the chained flops. ``make floorplan-check-cut`` takes one
cluster out of a copy of the placed DEF, and the check must fail on it.

Power grid
----------

The grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps. The Metal5 straps cross the SRAMs' Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and connect them. ``VDD!`` and ``VDDARRAY!`` both go
to the block's ``VDD``. The block's supply pins are its TopMetal1 straps, which
the chip feeds from TopMetal2. The strap pitch is set in the grid script so
that static IR drop stays within 3% per rail, measured from the TopMetal1
pins.

Clock tree
----------

``clk_core`` enters at the middle of the south edge and drives one tree to
the three spines and the two columns, with a fanout of at most 8. The SRAM
clock pins are taken from the tree about 0.8 ns ahead of the flops beside
them, as derived above. ``clk_csr`` drives a small tree in the south band.
Clock gates are ``sg13g2_slgcp_1`` cells behind ``acr_clock_gate``.

Every pin of both trees (buffers, clock gates, flops, the lockup latch and
the SRAM clock pins) must see an edge of at most 0.35 ns, at every corner and
in both modes. The constraints set this as the clock-path transition limit.
The value comes from the scan flop's clock-to-output at slow (rising output
into 23 fF): it is 0.43 ns at a 0.1 ns clock edge and 0.52 ns at 0.33 ns, so
a limit just above that point of the cell tables costs each launching flop
at most about 0.1 ns,
less than half the 0.25 ns skew target, and keeps the tree on the part of
the tables that is well characterized. A sharper limit adds levels of
buffers, and every level adds insertion delay that OCV takes 5% of twice.
The tree builder aims at the limit at slow, and its leaf clusters are held to
100 um. The subtrees behind the per-flow clock gates span the die, and their
top nets must route round the macro rows, which made them 2.2 times longer
than their bounding boxes. The tree builder is therefore held to clock wires
of at most 800 um, and places and balances those repeaters itself. Repeaters
added after the tree was built went onto some gated branches and not others,
and left the flow-table flops 1 ns apart. A net that crosses a macro row can
still route 3.5 times its bounding box through a column, so after detailed
routing every tree input whose edge is over 0.3 ns (sign-off reads wire
capacitance 12% higher at slow) gets a ``buf_16`` halfway along its routed
wire, or, where its net's driver is a smaller tree buffer, that driver gets
the next size. This runs again after the routed timing repair. Every later
route (antenna repair, closure and ECO rounds) keeps the wires of the clock
nets that it does not change itself, and the finish step and every round
stop if a clock-tree pin is over the limit on the parasitics scaled for
each corner. Typical and fast edges are sharper than slow ones, so slow is the
corner that binds. The clock report of the own checks reads every tree pin
at slow, typical and fast, in both modes, and fails on any pin over the
limit.

In the derivative the tree builder fed some subtrees in spine 3, which lies
beside the clock pin, from branches in spine 2, and their wires went round
the jitter-buffer rows. The playout's mapper registers and the holdover's
read flops then came about 0.7 ns after the rest of the tree, and the port
registers spread by 0.84 ns at slow, over sign-off's 0.5 ns either side of
their mean. After the tree is built, each branch whose driver lies above the
lowest macro row and whose load lies below it is therefore driven from the
root net through a chain of ``buf_4`` cells on the south side, stopped when
its arrival reaches the one that the tree builder planned for that load. On
the derivative's placement four branches are moved so, through 16 to 20
buffers each, and the port registers then lie within 0.37 ns of each other
(``runs/derivative.rst``). The 48-flow block's tree is left as it was built.

Scan
----

Scan uses ``sg13g2_sdfrbpq`` flops (the scan flop with Q alone, as every
flop of the netlist has; releases 1.0 and 1.1 used ``sg13g2_sdfrbp``, whose
``Q_N`` stayed unused, at 5.4 um2 more a flop) in eight chains of up to 1,363
flops each, with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the south edge.
The chains are cut from a serpentine walk over 30 um bands after global
placement, so each chain keeps to one part of the core. Once the clock tree
is built, each chain is stitched again through the same flops one clock leaf
at a time: the flops on one leaf net follow each other, and the next leaf is
the nearest of the next eight whose clock arrives no more than 20 ps later at
the fast corner. A shift path between flops on one leaf sees no skew and
needs no hold delay. In release 1.2, stitched by location alone, 6,195 of
the 10,891 shift paths between flops crossed between leaves and 717 of them took hold
cells (12,100 um2); stitched by leaf, 2,287 cross and 292 take hold cells
(4,700 um2, run ``area3``). Chain 7 starts with the ``clk_csr``
flops and crosses into ``clk_core`` through a lockup latch. Every clock gate
takes ``scan_en`` on its test enable, and ``test_mode`` bypasses the reset
synchronizers so that the reset pins control the flops in test. The SRAMs are
not on the chains. A shift takes about 68 us per load at 20 MHz.
