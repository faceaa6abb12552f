Clock-tree slew
===============

The first closed database met sign-off, but the project's clock report found
tree pins with slow edges: 23 pins over 150 ps at typical, the worst at
991 ps on the clock pin of the bank 4 capture gate
(``u_jbuf.bank_gen[4].u_capture_gate.u_cell/CLK``), driven over 457 um by one
``buf_16`` that also drove other gates 1.3 mm apart. The constraints now carry
a clock-path transition limit of 0.35 ns (derived in the floorplan document,
section Clock tree), and the clock report reads every tree pin at slow,
typical and fast in both modes against it. Read that way, the old tree had one
pin over at slow (1.031 ns), and a second at 0.331 ns.

Cause
-----

Two causes were found, one after the other.

1. The tree builder had no slew aim and unbounded leaf clusters, so it left
   long leaf nets that mixed clock gates and buffers far apart. With the
   limit in the constraints (the builder takes its aim from it) and leaf
   clusters held to 100 um, the worst pin fell to 0.795 ns, but 14 pins were
   over at slow, all on the top nets of the subtrees behind the per-flow and
   per-bank clock gates.
2. Those nets cross macro rows. A flow's flops span most of the die (see the
   flow-table record), so each gate's subtree does too, and its top nets run
   from spine to spine. The SRAMs block the lower metals, so routes go round
   the rows through the 30 um gaps and the columns. Routed, these nets were
   2.2 to 2.3 times their bounding box (``clknet_0__000989_``: 3,598 um for
   1,533 um; the two-pin ``clknet_0_clk_csr``: 2,379 um for 1,082 um), while
   the tree had been built on the bounding box.

Runs
----

Each version was built from the same placed database, with the limit in the
constraints, and taken to the end of the flow where it got that far. Slack is
the flow's own at slow, 9.009 ns, func. The clock report is the project's, at
slow.

.. list-table::
   :header-rows: 1

   * - Version
     - Tree, insertion at slow (ns)
     - Setup, hold (ns)
     - Pins over 0.35 ns at slow, worst
   * - Limit and 100 um leaf clusters
     - 15 levels, 1.73 to 2.91
     - +0.62, +0.11
     - 14, 0.795 ns
   * - Wires between tree cells held to 200 um
     - 33 levels, 3.44 to 4.84
     - -1.04 at global route
     - stopped at global route
   * - Same, 400 um
     - 35 levels, 4.31 to 5.76
     - +0.30 after the tree
     - stopped after the tree
   * - Repeaters on clock wires over 400 um
     - 509 repeaters, 2.75 to 5.94
     - +0.04 after the tree
     - stopped after the tree
   * - Copies of clock gates allowed
     - no copy made, 9 minutes in the builder
     -
     - stopped
   * - Non-default rule on every level above the leaves
     - 1.72 to 2.88
     - +0.03, +0.05
     - 17, 1.291 ns
   * - Repeaters on clock wires over 1,000 um
     - 80 repeaters, 2.01 to 3.66
     - +0.36, +0.08
     - 2, 0.773 ns
   * - Clock wires estimated at 2.2 times their RC
     - 1.90 to 3.25
     - +0.65, +0.06
     - 3, 0.631 ns
   * - 2.2 times, and repeaters over 1,000 um
     - 52 repeaters, 2.02 to 3.67
     - +0.39, +0.06
     - 1, 0.363 ns
   * - 2.2 times, repeaters over 1,000 um sized to ``buf_16``
     - 52 repeaters, 1.96 to 3.42
     - +0.62, +0.10
     - 1, 0.857 ns
   * - **2.2 times, and repeaters over 800 um** (kept)
     - 116 repeaters, 2.19 to 4.00
     - +0.62, +0.05
     - none, worst 0.309 ns

Fix
---

The clock-tree script now builds the tree on clock wires of 2.2 times the
platform's resistance and capacitance per micron, the detour measured on the
routed nets, and puts repeaters on clock wires still longer than 800 um. The
tree aims at the limit from the constraints, with leaf clusters of at most
8 sinks within 100 um. Every pin then meets the limit at every corner and in
both modes, at a cost of about 1 ns of extra insertion delay on the gated
branches, which the timing repair absorbs (setup unchanged at +0.62 ns).

The figures of the rebuilt database are in the closure record. Bounding the
wire between tree cells and repeating every clock wire over 400 um made the
tree far deeper for nothing, and the non-default rule made the routes longer
still. Sizing the repeaters up did not help, because the builder then placed
a different tree with another long net.

On revision B's netlist these repeaters turned out to be the larger part of
the skew between flows, because they landed on some gated branches and not
others. The tree builder now bounds its own wires instead, and routed
crossings get their repeaters after detailed routing (record *Revision B,
delivery and closure of the first stepping*, section *The clock tree, second
pass*).

Not done: the subtrees behind the per-flow gates still span the die. Placing
each flow's flops together, or gates with copies per region, would shorten
them, but the builder made no copies, and per-flow regions were not tried.
