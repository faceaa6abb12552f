Flow table placement
====================

The flow table holds the per-flow control state (slots, play point, fill,
timers and history index of every flow), 5,632 flops and about 0.39 mm2 of
flop area at 48 flows, plus the two read multiplexers over all flows. It has
two consumers at opposite ends of the die. The ingress decision of edge 1
writes the banks from the west ends of spine 2, and the play decision behind
the mapper request register feeds the bank reads and the mapper outputs at the
east edge. The plan put it in a 450 um column at the east end. The first
layout had to leave it to the placer, which spread it over the west column,
spine 2 and the east column.

We placed three versions from the same grid database (the committed
floorplan, scan and grid stages) with the clock-tree settings of the closed
database, and judged each at placement, at the clock tree and at global
routing, at slow in functional mode at 9.009 ns. Only the placement script
differs.

* Unguided: the timing-driven placer places the flow table with the rest.
* East region: the flow table's flops are in an inclusive region made of the
  east column (481 um wide, the whole core height) and the east 500 um of
  spine 2, 1.12 mm2 in all, beside the mapper pins and the play logic.
* West region: the same over the west column and the west 500 um of spine 2,
  0.64 mm2, beside the classifier pins and the bank write side.

.. list-table::
   :header-rows: 1

   * - Version
     - Placed WNS (ns)
     - After the tree, repaired (ns)
     - Global route
     - Decision
   * - Unguided
     - +1.10
     - +0.71, TNS 0
     - routed; overflow over the adjusted capacity 15,194 tracks, 0.6% of
       the die above what detailed routing can fill, worst gcell 135%
       (spine 2 at x 1,900 um); final +0.62 ns after detailed routing
     - kept
   * - East region
     - +0.28
     - -2.39, TNS -144.3
     - failed (GRT-0116): 16,842 nets must cross into the east area, 45% of
       the die above capacity, worst gcell 2,615%
     - dropped
   * - West region
     - +0.29
     - stopped while repairing: from -6.82 (5,898 endpoints) to -0.31 after
       16 passes and 22,600 added buffers
     - not reached
     - dropped

The east region repeats what the plan's column did in the first layout. The
flow table's multiplexers and their inputs come from every unit that reads or
writes flow state, so a compact flow table draws the whole event path's
fan-in across one edge of the region. Global routing shows it at once: 16,842
nets cross the line at x 1,915 um into the east area, against 9,970 tracks.
The west region has too little room (the flops alone fill 61% of it) and
starts the tree 6.8 ns short. Neither is worth a detailed route.

In the unguided placement the flow table's state lies along spine 2 between
the two consumers, and the read multiplexers form near their outputs. Its
worst paths at 8.695 ns are the decision's writes of fill and slot bits (see
the endpoint list of the closure record), with about 1 ns of wire in 7.5 ns,
so placement is not what limits them. We keep the unguided placement, and the
floorplan document describes it.

Per-flow clock gates follow from this placement: a flow's flops span the die,
so each gate drives a subtree across it. That is the cause of the long
clock-gate nets in the clock-tree record.
