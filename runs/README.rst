Runs
====

One row per run that decided something. Slack is at the slow corner in
functional mode unless stated, hold at the worst corner. Each run with a record
has its own page here; sign-off figures are also in ``runs/signoff.csv`` once a
run is recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - Trial synthesis, 64 flows
     - synthesis
     - -1.459 (unrepaired)
     - -467.6
     - not timed
     - not routed
     - not run
     - 1.043 mm2 cells
     - ``trial_synthesis.rst``
   * - Trial synthesis, 48 flows
     - synthesis
     - -1.749 (unrepaired)
     - -107.2
     - not timed
     - not routed
     - not run
     - 0.863 mm2 cells
     - ``trial_synthesis.rst``
   * - First layout, 64 flows
     - global route, repaired
     - -2.31
     - -7,659.8
     - +0.07
     - not read
     - not run
     - 54% utilization
     - ``place_48.rst``
   * - First layout, 48 flows
     - global route, repaired
     - -0.36
     - -1.84
     - +0.10
     - 8,049 tracks
     - not run
     - 50% utilization
     - ``place_48.rst``
   * - Refitted outline, 48 flows (release2)
     - GDS, SIGNOFF PASS
     - +0.364
     - 0
     - +0.083 (fast)
     - 0 router markers
     - 0
     - 1.242 mm2 cells, 52.9%
     - ``first_signoff.rst``
   * - Clock tree, eleven versions from one placement
     - GDS (kept version)
     - +0.62 (flow's)
     - 0
     - +0.05 (flow's)
     - routed
     - 0
     - worst tree pin 0.309 ns at slow
     - ``clock_tree.rst``
   * - Flow table in an east region
     - global route, failed
     - -2.39 after the tree
     - -144.3
     - not timed
     - 45% of the die over capacity
     - not run
     - 1.12 mm2 region
     - ``flow_table_placement.rst``
   * - Flow table in a west region
     - clock tree, stopped
     - -6.82 before repair
     - -15,917
     - not timed
     - not routed
     - not run
     - 0.64 mm2 region
     - ``flow_table_placement.rst``
   * - ``closure1``
     - GDS, sign-off FAIL
     - +0.409
     - 0
     - +0.057 (fast)
     - 0 router markers
     - 0
     - 1.246 mm2 cells
     - ``closure_111.rst``
   * - ``closure2``
     - GDS, sign-off FAIL
     - +0.630
     - 0
     - +0.069 (fast)
     - 0 router markers
     - 0
     - 1.246 mm2 cells
     - ``closure_111.rst``
   * - ``closure5``, frozen 111 MHz database
     - GDS, SIGNOFF PASS
     - +0.167
     - 0
     - +0.077 (fast)
     - 0 router markers
     - 0
     - 1.249 mm2 cells, 52.9%
     - ``closure_111.rst``
   * - ECO round 1 at 8.695 ns (``eco115_2``, ``eco115_3``)
     - GDS, sign-off (see record)
     - -0.178 before, +0.067 after
     - -4.823 before, 0 after
     - +0.084 (fast)
     - 0 over the real capacity
     - 0
     - 58 added, 37 resized, 0 moved (0.13%)
     - ``eco_115.rst``
   * - Release 1.0, ``make signoff`` and ``--release`` on a fresh clone
     - GDS, SIGNOFF PASS on both steppings, own checks pass
     - +0.167 (111 MHz), +0.067 (115 MHz)
     - 0
     - +0.077, +0.084 (fast)
     - 0 router markers
     - 0
     - 1.249 mm2 cells, 52.9%
     - ``release.rst``
   * - Tracking, release 1.0 law (``make tracking TRACKING_LAW=1.0``)
     - model
     - all 8 fail: first overrun 256,869 packets at +50 ppm
     - not timed
     - not timed
     - not routed
     - not run
     - not built
     - ``tracking.rst``
   * - Tracking, revision B law (``make tracking``)
     - model
     - all 12 pass, worst window -0.462 ppm
     - not timed
     - not timed
     - not routed
     - not run
     - not built
     - ``tracking.rst``
   * - Revision B, flow on the new netlist (pins from the pin placer)
     - GDS, sign-off slack only
     - -0.489
     - -350.7
     - not read
     - routed
     - not run
     - 55% of the core
     - ``revision_b.rst``
   * - Revision B, release 1.0's pins (``pnr``)
     - GDS
     - -0.406 (diagnosis)
     - -91.6
     - +0.057 (fast)
     - routed
     - not run
     - 55% of the core
     - ``revision_b.rst``
   * - Revision B, flow-table region
     - placement, stopped
     - -1.04 (placed)
     - -1,263
     - not timed
     - not routed
     - not run
     - not built
     - ``revision_b.rst``
   * - Revision B, closure rounds 1 to 3 at 9.009 ns (``close111``)
     - GDS
     - -0.224, -0.178, -0.114
     - -9.17, -6.35, -1.98
     - +0.241 (slow), +0.075 (fast)
     - 0 router markers
     - 0
     - 1.02%, 0.15%, 0.12% changed
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``revb_final``), 111 MHz
     - GDS, SIGNOFF FAIL (slack)
     - -0.102
     - -1.379
     - see record
     - 0 router markers
     - 0
     - 1.40 mm2 cells, 55.5%
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``revb_final``), 115 MHz, two ECO rounds
     - GDS, SIGNOFF FAIL (slack, frozen)
     - -0.472
     - -100.5
     - +0.088 (fast)
     - 0 router markers
     - 0
     - 0.02%, 0.03% changed
     - ``revision_b.rst``
   * - Revision B, ``ctsx/E``: tree builder bounds clock wires to 800 um, three closure rounds
     - routed, closure rounds, ``signoff --only slack,electrical,clocks``
     - +0.050 (sign-off), +0.015 (diagnosis)
     - 0
     - +0.087 (fast)
     - 0
     - not run
     - 1.40 mm2 cells
     - ``revision_b.rst``
   * - Revision B, ``ctsx/E4``: and routed clock repeaters
     - routed, closure rounds
     - -0.031 (diagnosis, best round)
     - -0.11
     - +0.092 (fast)
     - 0
     - not run
     - 1.40 mm2 cells
     - ``revision_b.rst``
   * - Revision B, ``expK``: setup margin of 0.3 ns in every repair
     - routed, diagnosis at 8.695 ns
     - -0.460 at 8.695 ns
     - -135
     - +0.073 (fast)
     - 0
     - not run
     - not read
     - ``revision_b.rst``
   * - Revision B, ``dens/d55``: placement density 0.55
     - routed, diagnosis
     - -0.055; -0.369 at 8.695 ns
     - -0.14; -14.3 at 8.695 ns
     - +0.081 (fast)
     - 0 (16,332 tracks over the adjusted capacity)
     - 0
     - 3.408 mm2 with macros
     - ``revision_b.rst``
   * - Revision B, ``dens/d65``: placement density 0.65
     - routed, diagnosis
     - +0.393; +0.079 at 8.695 ns
     - 0
     - +0.083 (fast)
     - 0 (19,078 tracks over the adjusted capacity)
     - 0
     - 3.398 mm2 with macros, 54.8%
     - ``revision_b.rst``
   * - Revision B, ``dens/d75``: placement density 0.75
     - routed, diagnosis
     - -0.295; -0.609 at 8.695 ns
     - -2.83; -66.7 at 8.695 ns
     - +0.071 (fast)
     - 0 (21,581 tracks over the adjusted capacity)
     - 0
     - 3.382 mm2 with macros
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``rel11``), 111 MHz, round 2 of four kept
     - GDS, SIGNOFF FAIL (a stale pending row only)
     - +0.010
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 1.42 mm2 cells, 55.7%
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``rel11``), 115 MHz, two ECO rounds
     - GDS, SIGNOFF FAIL (a stale frozen exception), setup open
     - -0.305
     - -63.9
     - +0.090 (fast)
     - 0
     - 0
     - 0.07%, 0.01% changed
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``rel12``), 111 MHz, placement density 0.65, round 4 of four kept
     - GDS, SIGNOFF FAIL (the records of ``rel11`` only)
     - +0.041 (shift); +0.222 (func)
     - 0
     - +0.089 (fast)
     - 0
     - 0
     - 1.363 mm2 cells, 54.8%
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``rel12``), 115 MHz, two ECO rounds
     - GDS, SIGNOFF FAIL (a stale pending row and ``rel11``'s records only)
     - +0.053
     - 0
     - +0.089 (fast)
     - 0
     - 0
     - 0.02%, 0.00% changed
     - ``revision_b.rst``
   * - Release 1.1, ``make signoff`` (``rel13``), both steppings
     - GDS, SIGNOFF PASS on both, own checks pass
     - +0.041 (111 MHz), +0.053 (115 MHz)
     - 0
     - +0.089 (fast)
     - 0
     - 0
     - 1.363 mm2 cells, 54.8%
     - ``release.rst``
   * - Revision B, ``area1``: Q-only scan flops, 111 MHz, ``make signoff``
     - GDS, SIGNOFF FAIL (``rel13``'s records only)
     - +0.552
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 1.273 mm2 cells, 53.35%
     - ``revision_b.rst``
   * - Revision B, ``area1``, 115 MHz, two ECO rounds of no change
     - GDS, SIGNOFF FAIL (frozen check: the layout is its own start; records)
     - +0.238
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 0.00% changed
     - ``revision_b.rst``
   * - Revision B, ``rp``: power recovery on ``area1``'s global routes
     - global route
     - -1.52 after recovery; +0.35 after setup repair
     - -9.52; 0
     - +0.10
     - not read
     - not routed
     - -2,000 um2 in all
     - ``revision_b.rst``
   * - Revision B, ``tieA``: shared SRAM tie cells
     - global route
     - -0.05
     - -0.05
     - +0.10
     - 0 (10,266 tracks over the adjusted capacity)
     - not routed
     - 3.294 mm2 with macros
     - ``revision_b.rst``
   * - Revision B, ``spendB``: slack given for area
     - global route
     - -1.19
     - -87.71
     - +0.10
     - 0 (10,362 tracks over the adjusted capacity)
     - not routed
     - 3.274 mm2 with macros
     - ``revision_b.rst``
   * - Revision B, ``holdC``: hold margin 0.05 ns
     - global route
     - +0.41
     - 0
     - +0.09
     - 0 (11,058 tracks over the adjusted capacity)
     - not routed
     - 3.295 mm2 with macros
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``rel14``), 111 MHz, round 4 of four kept
     - GDS, SIGNOFF FAIL (``rel13``'s records only)
     - +0.049 (func); +3.293 (shift)
     - 0
     - +0.097 (fast)
     - 0
     - 0
     - 1.266 mm2 cells, 53.23%
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``rel14``), 115 MHz, two ECO rounds
     - GDS, SIGNOFF FAIL (``rel13``'s records only)
     - +0.092
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 0.02%, 0.01% changed
     - ``revision_b.rst``
   * - Release 1.2, ``make signoff`` (``rel15``), both steppings
     - GDS, SIGNOFF PASS on both, own checks pass
     - +0.049 (111 MHz), +0.092 (115 MHz)
     - 0
     - +0.095 (fast)
     - 0
     - 0
     - 1.266 mm2 cells, 53.2%
     - ``release.rst``
   * - Revision B, ``leafA``: chains stitched by clock leaf, from ``rel15``'s placement
     - routed, final database
     - +0.419 (routed stage)
     - 0
     - +0.10
     - 0 (10,244 tracks over the adjusted capacity)
     - 0
     - 1.257 mm2 cells, 53.1%
     - ``revision_b.rst``
   * - Revision B, ``leafB``: ``leafA`` and failing-path repair on the global routes
     - routed, final database
     - +0.090 (routed stage, after one round)
     - 0
     - +0.10
     - 0 (9,615 tracks over the adjusted capacity)
     - 0
     - 1.249 mm2 cells, 53.0%
     - ``revision_b.rst``
   * - Revision B, ``area3``: ``leafB``'s flow with closure and ECO rounds
     - both steppings routed; sign-off slack and electrical checks pass
     - +0.100 (111 MHz), +0.100 (115 MHz), sign-off
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 1.250 mm2 cells, 52.98%
     - ``revision_b.rst``
   * - Revision B, ``make signoff`` (``rel16``) of commit ``8664005``, both steppings
     - GDS, SIGNOFF PASS on both, own checks pass; ``--release`` and ``--record`` pass
     - +0.100 (111 MHz), +0.100 (115 MHz)
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 1.250 mm2 cells, 52.98%
     - ``release.rst``
   * - Release 1.3, ``make signoff`` (``rel17``), both steppings
     - GDS, SIGNOFF PASS on both, own checks pass
     - +0.100 (111 MHz), +0.100 (115 MHz)
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - 1.250 mm2 cells, 52.98%
     - ``release.rst``
   * - Derivative, 64 flows, trial outline without spares (``f64gate``)
     - GDS, closure and ECO rounds; the timing gate
     - +0.08 at global route; -0.587 routed with sign-off's parasitics, +0.089
       after closure; -0.225 at 8.695 ns, +0.051 after two ECO rounds
     - 0 after closure
     - +0.096 (fast)
     - 11,601
     - 0
     - 52.6% of the trial core
     - ``derivative.rst``
   * - Derivative, trial outline with spares (``f64spare``)
     - GDS, closure rounds
     - -0.81 at global route; -0.276 routed with sign-off's parasitics,
       +0.021 after the repair on them, +0.054 after closure
     - 0 after closure
     - +0.100 (fast)
     - not read
     - 0
     - 1,556,998 um2 cells, 53.3% of the trial core
     - ``derivative.rst``
   * - Derivative, final outline (``f64full1``)
     - GDS, closure and ECO rounds, not closed
     - -2.61 at global route; -0.138 after closure (9.009 ns); -0.451 at
       8.695 ns
     - -1.08 (9.009 ns)
     - +0.093 (fast)
     - 7,104
     - 0
     - 53.1%
     - ``derivative.rst``
   * - Derivative, final outline, routed repair at sign-off's slow
       capacitance (``f64full2``)
     - GDS, closure and four ECO rounds
     - +0.083 after closure (9.009 ns); -0.087 at 8.695 ns on one endpoint;
       port skew over 0.5 ns
     - -0.087 (8.695 ns)
     - +0.093 (fast)
     - 7,104
     - 0
     - 1,566,805 um2 cells, 53.08%
     - ``derivative.rst``
   * - Derivative, tree branches into spine 3 from the root (``f64full3``,
       and ``f64full4`` with the chains' new names)
     - GDS, closure and four ECO rounds; recorded with ``--record``
     - +0.216 (111 MHz, sign-off), +0.052 at 8.695 ns (ECO diagnosis); port
       skew 0.241 ns
     - 0
     - +0.093 (fast)
     - 11,431
     - 0
     - 1,558,316 um2 cells, 52.95%
     - ``derivative.rst``
   * - 48-flow block on the derivative's flow commits (``rel18``)
     - GDS, SIGNOFF PASS at 111 MHz; the 115 MHz run stopped by the machine's
       memory
     - +0.100 (111 MHz)
     - 0
     - +0.098 (fast)
     - 0
     - 0
     - release 1.3's DEFs byte for byte
     - ``release.rst``
   * - CI, ``.ci/run`` with an empty HOME on a fresh clone of ``cddf6fa``
       (``ci19``), beside run ``rel19``
     - CI passes: the derivative's function checks (mutants 797 s), flow
       through placement, equivalence, early sign-off, floorplan and
       spare-cell checks, the cut-cluster check, the 48-flow block's bench,
       the FLOWS range
     - 
     - 
     - 
     - 
     - 
     - 21 minutes, with the products' checks one after the other
     - ``release.rst``
   * - Release 2.0, ``make signoff`` on a fresh clone of ``cddf6fa``
       (``rel19``), and the 48-flow block's sign-off again in that clone
       after the disk filled (``rel19b``)
     - GDS, SIGNOFF PASS on all four configurations, own checks and view
       comparisons pass
     - derivative +0.216 (111 MHz), +0.096 (115 MHz); 48-flow +0.100, +0.100
     - 0
     - +0.093 (derivative), +0.098 (48-flow), fast
     - 11,431 (derivative)
     - 0
     - derivative 52.95%; 48-flow release 1.3's DEFs byte for byte
     - ``release.rst``
   * - Random register starts before the fix (``rs0``, ``rs1``)
     - RTL simulation: 60 and 48 of 120 runs pass with every variable
       random, 72 and 24 of 120 with the design instance random (48 and 64
       flows), 72 of 72 with the SRAM arrays alone
     - 
     - 
     - 
     - 
     - 
     - 
     - ``random_start.rst``
   * - Random register starts through the harness (``rs2``)
     - RTL simulation: 120 of 120 runs pass on each product, with the
       design instance random and with every variable random
     - 
     - 
     - 
     - 
     - 
     - 
     - ``random_start.rst``
   * - Release 2.1, ``make signoff`` on a fresh clone of ``5c2ba70``
       (``rel21``)
     - GDS, SIGNOFF PASS on all four configurations, own checks, view
       comparisons and random-start runs pass
     - derivative +0.216 (111 MHz), +0.096 (115 MHz); 48-flow +0.100, +0.100
     - 0
     - +0.093 (derivative), +0.098 (48-flow), fast
     - 11,431 (derivative)
     - 0
     - release 2.0's DEFs byte for byte
     - ``release.rst``
   * - CI, ``.ci/run`` with an empty HOME on fresh clones of ``5c2ba70``
       (``ci21``), beside run ``rel21``, and of ``de46403`` (``ci22``)
     - CI passes, with the random-start runs of both products and their
       failing copy
     - 
     - 
     - 
     - 
     - 
     - 14 minutes 55 seconds, and 18 minutes 24 seconds
     - ``release.rst``
   * - Release runs of release 2.1, ``signoff run --release`` in the clone
       of run ``rel21`` (``rel21r``)
     - SIGNOFF PASS on all four configurations at the release bars
     - as ``rel21``
     - 0
     - as ``rel21``
     - 
     - 0
     - 
     - ``release.rst``
   * - Release 2.1 rebuilt to its views, 48-flow block, and the derivative's
       first stepping (``base``)
     - views of both steppings; derivative closure rounds
     - 48-flow +0.056 (111 MHz, flow's timing), +0.141 (115 MHz)
     - 0
     - 
     - 
     - 
     - 48-flow 52.98%, derivative 52.95%
     - ``release_2_2.rst``
   * - New RTL, ``scan_en`` held outside the repairs (``lay2``)
     - views of both steppings, both products
     - 48-flow -0.063 (111 MHz), -0.377 (115 MHz); derivative +0.059, +0.059
     - -0.063, -2.881 (48-flow)
     - 
     - 
     - 
     - derivative 53.38%
     - ``release_2_2.rst``
   * - Holdover sum register held beside the read flops (``lay3``)
     - views of both steppings, both products; ``signoff run`` on both
       first steppings
     - 48-flow +0.157 (111 MHz), +0.051 (115 MHz); derivative +0.108, +0.056;
       sign-off +0.224 and +0.151 at 111 MHz
     - 0
     - +0.093 (48-flow), +0.101 (derivative), fast
     - 
     - 0; one antenna fault (derivative)
     - 48-flow 53.02%, derivative 53.25%
     - ``release_2_2.rst``
   * - Antenna repair with a 10% ratio margin in every round (``lay4``)
     - closure rounds of both products; ``signoff run --only antenna`` on
       the derivative's first stepping
     - 48-flow +0.157 (111 MHz), +0.051 (115 MHz); derivative +0.108
     - 0
     - 
     - 
     - antenna FAIL (derivative, the same net at 201.93)
     - 56 and 66 diodes in the first closure round
     - ``release_2_2.rst``
   * - Antenna diodes beside pins within 10% of a cumulative limit
       (``lay5``)
     - views of both steppings, both products; ``signoff run --only antenna``
       on the derivative's first stepping
     - 48-flow +0.120 (111 MHz), +0.040 (115 MHz); derivative +0.105, +0.062
     - 0
     - 
     - 
     - antenna PASS (derivative)
     - 100 diodes a product in the first closure round
     - ``release_2_2.rst``
   * - Release 2.2, ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
       of ``8793bd2`` (``rel22``)
     - GDS, SIGNOFF PASS on all four configurations, view comparisons and
       random-start runs pass; own clock report fails on the 48-flow block
       (0.390 ns at one tree buffer's input), derivative floorplan check
       failed on two diodes and passes at ``72b9fa0``
     - derivative +0.149 (111 MHz), +0.054 (115 MHz); 48-flow +0.122, +0.031
     - 0
     - +0.101 (derivative), +0.093 (48-flow), fast
     - 
     - 0
     - derivative 53.26%, 48-flow 53.03%
     - ``release.rst``
   * - CI, ``.ci/run`` with an empty HOME on a fresh clone of ``8793bd2``
       (``ci27``), beside run ``rel22``
     - CI passes
     - 
     - 
     - 
     - 
     - 
     - about 20 minutes
     - ``release.rst``
   * - Bench with the re-enable phase, ``signoff run --only
       bench,coverage,mutants,gatesim`` on both first steppings (``tb22``)
     - the four checks pass on both products; mutant 109 caught
     - 
     - 
     - 
     - 
     - 
     - mutants 90% / 95% (48-flow), 100% / 90% (derivative)
     - ``release.rst``
   * - CI, ``.ci/run`` with an empty HOME on a fresh clone of ``388a609``
       (``ci29``)
     - CI passes
     - 
     - 
     - 
     - 
     - 
     - 18 minutes
     - ``release.rst``
   * - CI, ``.ci/run`` with an empty HOME on a fresh clone of ``627654a``,
       which changes the specification and the interface only (``ci30``)
     - CI passes
     - 
     - 
     - 
     - 
     - 
     - 15 minutes
     - 
   * - Clock edges read on ``rel22``'s 48-flow databases (``probe48``);
       clock wires compared around each route of closure round 1 on its
       routed database (``dt0`` to ``dt3``); the new round on it and on the
       derivative's (``new_r1``, ``new64_r1``)
     - closure round 1
     - 48-flow +0.026 (``dt0``), -0.006 (``dt3``); derivative +0.081
     - 
     - 
     - 
     - 
     - ``clknet_leaf_1_clk_core`` moved by the diodes' route; kept when
       FIXED; ``new_r1`` stops at 0.383 ns
     - ``clock_edges.rst``
   * - Clock wires held, first layout (``lay6a``)
     - derivative stops in the routed stage (five inputs over 0.3 ns after
       three passes of repeaters)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clock_edges.rst``
   * - Weak tree drivers resized in the routed stage (``lay6``, working
       checkout at ``e6403dd``)
     - views of both steppings, both products; own clock report on all four
     - 48-flow +0.148 (111 MHz), +0.051 (115 MHz); derivative +0.340, +0.059
     - 0
     - 
     - 
     - 
     - clock report worst 0.295 ns (48-flow), 0.268 ns (derivative)
     - ``clock_edges.rst``
   * - Release 2.3, ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
       of ``8a8e0b0`` (``rel23``)
     - GDS, SIGNOFF PASS on all four configurations, own checks, view
       comparisons and random-start runs pass
     - derivative +0.372 (111 MHz), +0.056 (115 MHz); 48-flow +0.172, +0.087
     - 0
     - +0.103 (derivative), +0.093 (48-flow), fast
     - 
     - 0
     - derivative 53.26%, 48-flow 53.03%
     - ``release.rst``
   * - CI, ``.ci/run`` with an empty HOME on a fresh clone of ``6bea6fb``
       (``ci31``), beside a sign-off run
     - CI passes
     - 
     - 
     - 
     - 
     - 
     - 18 minutes
     - 
   * - ``signoff run --release`` on all four configurations, in the clone of
       ``rel23`` brought to ``6bea6fb`` (``rel23r``)
     - SIGNOFF PASS on all four configurations
     - as ``rel23``
     - 
     - 
     - 
     - 0
     - 
     - ``release.rst``
