Revision B, delivery and closure of the first stepping
======================================================

Delivery
--------

Revision B keeps one 17-bit pending step per flow in flip-flops, because the
loop-filter row is full and the SRAM ports are busy every cycle. Synthesis of
the revision-B RTL at 48 flows (the same script and period as release 1.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision B
   * - Cells
     - 51,386
     - 55,553 (+4,167, +8.1%)
   * - Flip-flops
     - 9,770
     - 10,900 (+1,130, of which 816 are the pending steps)
   * - Clock gates
     - 60
     - 108 (one per flow's pending step)
   * - Layout estimate of synthesis at 9.009 ns
     - +0.13 ns
     - +0.14 ns

The change adds per-flow flops and changes far more than 3% of the
instances, so revision B is a new netlist built by the same flow on release
1.0's floorplan, outline and pins, and release 1.0 stays buildable from its
release commit. Placed, the cells take 55% of the free core against 53% for
release 1.0, on the outline that release 1.0 fixed.

Closure of the first stepping
-----------------------------

Every figure below is the worst setup slack at slow in functional mode at
9.009 ns with sign-off's parasitics (capacitance times 1.12), from the ECO
diagnosis script unless it names the sign-off command.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Decision
   * - 1. The flow unchanged on the new netlist
     - flow's own figure +0.01 ns; sign-off -0.489 ns, 2,645 endpoints; 332
       pins moved against release 1.0
     - dropped: the pin placer orders each edge from the netlist
   * - 2. Release 1.0's pins from a generated pin map
     - -0.406 ns, TNS -91.6 ns, 502 endpoints
     - kept
   * - 3. Flow-table flops held to release 1.0's area (west column, spine 2,
       east column)
     - placed WNS -1.04 ns, TNS -1,263 ns, against +0.84 ns unguided
     - stopped at placement
   * - 4. Two closure rounds of the ECO script on the routed database,
       sizing and buffering only
     - -0.224 ns (109 endpoints, 803 cells changed), then -0.178 ns (101,
       115 cells)
     - kept
   * - 5. A third closure round, which may also swap like pins and clone
       gates
     - -0.114 ns, TNS -1.98 ns, 45 endpoints (93 cells); a fourth round went
       back to -0.145 ns
     - kept, three rounds in all (``make close-111``)

The paths left are the flow table's: the per-flow fill and slot registers fed
from another flow's play point or from the input register, 4.5 to 9 mm of
wire. Every flow's 114 flops are spread over about 2.7 mm of the die's width
(the median bounding box, read from the final DEF), so each flow's gated
clock spans the die as well. On the worst path the launching flow's gated clock arrives
1.19 ns after the capturing flow's (4.34 ns against 3.16 ns), which sizing
and buffering cannot change. Release 1.0 met timing with the same structure
by 0.167 ns; revision B's 8% more cells on the same outline took it past.

The second stepping's ECO starts from this database. Its two rounds changed
17 and 22 cells and left -0.486 and -0.497 ns (622 and 602 endpoints at
8.695 ns): the same wire-bound paths, which no round of sizing and buffering
within 3% of the instances reaches.

Sign-off run ``revb_final``
---------------------------

``make signoff`` of the commit that carries these scripts, on a clone with
that commit's synthesis and routed layout copied in (their content stamps
matched, so only the closure rounds, the ECO rounds, the views and the checks
ran). The sign-off command on both configurations:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 821 s
           fail setup/func/slow_1p08V_125C: -0.10224 ns (at least 0),
           u_flowtable.flow_gen[36].play[0]$_DFFE_PP0P_/Q to
           u_flowtable.flow_gen[33].fill[6]$_DFFE_PP0P_/D; 42 of 22893 endpoints miss
   SIGNOFF FAIL damodar_acr_b (not signed off): 28 passed; failed: slack, record;
           not applicable: lock, rebuilt, levels, faults

   FAIL  frozen       4 of 5 items passed, 358 s
           fail clock_tree: 1 changes: clkbuf_3_2__f__000994_ (was sg13g2_buf_2 ..., is sg13g2_buf_4 ...)
   FAIL  slack        38 of 39 items passed, 1106 s
           fail setup/func/slow_1p08V_125C: -0.47174 ns (at least 0),
           u_flowtable.flow_gen[21].play[1]$_DFFE_PP0P_/Q to
           u_flowtable.flow_gen[19].fill[6]$_DFFE_PP0P_/D; 610 of 22893 endpoints miss
   SIGNOFF FAIL damodar_acr_b_115 (not signed off): 27 passed; failed: frozen, slack, record;
           not applicable: lock, rebuilt, levels, faults

Bench (12 runs), coverage (lines 99.5%, branches 98.9%), mutants (90% of all,
95% of control, four survivors analysed in ``survivors.rst``), equivalence,
RTL against netlist, gate-level simulation, DRC, LVS, antennas, IR drop,
power, clocks, crossings and the frozen pins, pin order and outline against
release 1.0's floorplan all pass. The lock is not applicable on a clone that
has no lock folder beside it; it passes in the checkout. The record check
fails because ``signoff.csv`` had no rows of revision B yet. The frozen
failure of the second stepping was one clock buffer that round 1 resized for
the clock-path transition limit, which the requirements allow; the
configuration now lists it under ``except`` with that reason.

The project's own checks: scan shift through all eight chains, the
four-state reset check and the clock report at slow, typical and fast in
both modes pass on both databases (worst clock edge 0.314 ns and 0.325 ns
against 0.35 ns). The floorplan check fails on utilization, 55.5% of the
core against the specification's 53%, because revision B's pending steps sit
on the outline that release 1.0 fixed at its RTL freeze, and revision B must
keep that outline. The slow, typical and fast timing models of both steppings
match their layouts on all 46 figures.

What was not run: the kit's extra DRC rules (over an hour on this die), and a
``make signoff`` with ``build/`` empty; the synthesis and layout stages of the
run were those of the same commit, copied in.

After the run, ``signoff run --record`` on both configurations (same
databases, with the clock buffer listed and the setup misses in
``signoff/pending``) wrote revision B's rows into ``signoff.csv`` and ended
``SIGNOFF OPEN`` on both: 28 checks passed and the only open item is the
listed setup slack. Figures of that run: hold +0.088 ns at fast on both,
power 42.5 mW (111 MHz) and 43.9 mW (115 MHz) at typical, IR drop 0.092% and
0.095%.
