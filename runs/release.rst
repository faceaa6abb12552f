Releases
========

Release 2.3
-----------

Release 2.3 is the commit that records run ``rel23``: new layouts of both
products in both steppings, on release 2.2's RTL, testbench (with the phase
of ``388a609``) and constraints, with the flow mended so that no step after
routing can leave a clock-tree pin over the clock-path limit
(``runs/clock_edges.rst``). One ``make signoff SIGNOFF_ARGS=--record`` on a
fresh clone of ``8a8e0b0`` with an empty ``build/`` (run ``rel23``, 8
threads, both products' layouts side by side in 950 s, then the sign-off of
each; 6,390 s in all) rebuilt both products, and everything passed:

.. code-block:: text

   rel23, damodar_acr_f64 (111 MHz) and damodar_acr_f64_115 (115 MHz)
   SIGNOFF PASS damodar_acr_f64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS damodar_acr_f64_115: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: PASS                                       (both databases)
   views-compare: PASS
   pass both_resets seed 4                                (last of 12 random-start runs, all passing)
   signoff-product: damodar_acr_f64 PASS

   rel23, damodar_acr_b (111 MHz) and damodar_acr_b_115 (115 MHz)
   PASS  frozen       3 of 3 items passed                 (against release 1.0's floorplan)
   SIGNOFF PASS damodar_acr_b: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS damodar_acr_b_115: 30 passed; not applicable: rebuilt, levels, faults, record
   CLOCK REPORT PASS (slow)   clk_core buffer in  3062  0.350  0.295  0  clkbuf_13_7__f_clk_core/A
   own-checks: PASS                                       (both databases)
   views-compare: PASS
   pass both_resets seed 4                                (last of 12 random-start runs, all passing)
   signoff-product: damodar_acr PASS
   signoff: PASS

The record check is not applicable in a run that records. The routed DEFs
are those of run ``lay6`` in the working checkout byte for byte: derivative
111 MHz ``28368275...`` and 115 MHz ``e804fcd0...``, 48-flow block 111 MHz
``069f1d73...`` and 115 MHz ``8b38dbff...``.

The sign-off figures: derivative setup +0.372 and +0.056 ns at slow, hold
+0.103 ns at fast, port-register skew 0.418 ns, 44.4 and 45.9 mW, IR drop
0.102% and 0.105%; 48-flow block setup +0.172 and +0.087 ns, hold +0.093 ns,
40.0 and 41.3 mW, IR drop 0.086% and 0.089%; mutants 100% of all and 90% of
control on the derivative, 90% and 95% on the 48-flow block, coverage 99.5%
of lines and 98.9% of branches in both. The own clock report's worst pin at
slow is 0.295 ns on the 48-flow block (0.390 ns in release 2.2) and 0.268 ns
on the derivative; utilization is 53.03% and 53.26%. ``signoff/pending`` is
empty. ``signoff run --release`` then passed in the same clone, brought to
``6bea6fb`` (records and documents only, so no built file changed), on all
four configurations (run ``rel23r``, two at a time):

.. code-block:: text

   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_f64: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_f64_115: 31 passed; not applicable: rebuilt, levels, faults

Not run in this release: the kit's extra DRC rules, ``make model`` and
``make tracking`` (RTL unchanged since release 2.2).

Release 2.2
-----------

Release 2.2 is commit ``230d4fa``: new layouts of both products in both
steppings on the mended RTL and flow (``runs/release_2_2.rst``). Its files
that synthesis, the layout, the testbench and the own checks read are those
of commit ``72b9fa0``. One ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of ``8793bd2`` with an empty ``build/`` (run ``rel22``, 8 threads,
both products' layouts side by side in 19 minutes, then the sign-off of
each) rebuilt both products, and every sign-off run passed and wrote its
figures to ``runs/signoff.csv``:

.. code-block:: text

   rel22, damodar_acr_f64 (111 MHz) and damodar_acr_f64_115 (115 MHz)
   SIGNOFF PASS damodar_acr_f64: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS damodar_acr_f64_115: 30 passed; not applicable: rebuilt, levels, faults, record
   own-checks: FAIL: floorplan-check                      (both databases, see below)
   views-compare: PASS
   pass both_resets seed 4                                (last of 12 random-start runs, all passing)

   rel22, damodar_acr_b (111 MHz) and damodar_acr_b_115 (115 MHz)
   SIGNOFF PASS damodar_acr_b: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       3 of 3 items passed
   SIGNOFF PASS damodar_acr_b_115: 30 passed; not applicable: rebuilt, levels, faults, record
   FAIL: 1 buffer in pins of clk_core over 350 ps in func_slow, worst 390 ps at clkbuf_13_7__f_clk_core/A
   CLOCK REPORT FAIL (slow)                               (also typ, 364 ps, and fast, 350 ps; both databases)
   own-checks: FAIL: clock-report                         (both databases; scan shift, four-state and floorplan pass)
   views-compare: PASS
   pass both_resets seed 4                                (last of 12 random-start runs, all passing)
   signoff: FAIL: damodar_acr_f64 damodar_acr              (own checks, above)

The record check is not applicable in a run that records. The derivative's
own floorplan check failed on both databases:

.. code-block:: text

   FAIL  2 faults in spare ties, outputs and flops spare_48_flop_0/Q does not feed the chain alone;
         spare_60_flop_0/Q does not feed the chain alone

Two of the closure round's antenna diodes sit on those spare flops' output
nets, beside hold buffers, and the check counted a diode as a load. Commit
``72b9fa0`` counts it as none, and the check then passes on both databases
of ``rel22`` (``make floorplan-check`` at ``72b9fa0`` on each database, ``0 failures``). The scan-shift, four-state and clock-report
checks had passed in the run. The routed DEFs are byte for byte those of
run ``lay5`` in the working checkout: derivative 111 MHz ``5439a737...``
and 115 MHz ``fc03988c...``, 48-flow block 111 MHz ``f8404385...`` and 115 MHz ``9e611879...``.

The 48-flow block's clock report fails at one tree buffer's input on both
databases, at 0.390 ns against the specification's 0.35 ns. The net,
``clknet_leaf_1_clk_core``, is driven by an ``sg13g2_buf_16`` and feeds two
tree buffers and a clock gate. The layout before the closure rounds passes
the clock report. The first closure round routed that net again, and the
round's clock-slew step, which only upsizes a tree buffer, reported the pin
and left the driver, already the largest. The miss stands in
``signoff/pending`` with the two utilization rows, so release 2.2 is not
signed off on those targets. A round that splits such a net, or keeps
clock nets out of the rerouting, would be the next step, and each needs
both products' rounds and sign-off again.

The sign-off figures: derivative setup +0.149 and +0.054 ns at slow, hold
+0.101 ns at fast, port-register skew 0.408 ns, 44.7 and 46.2 mW, IR drop
0.101% and 0.105%, mutants 100% of all and 90% of control; 48-flow block
setup +0.122 and +0.031 ns, hold +0.093 ns, 39.9 and 41.2 mW, IR drop
0.087% and 0.090%, mutants 90% and 90%; coverage 99.5% of lines and 98.9% of
branches in both. ``signoff run --release`` was not run in this release,
nor were the kit's extra DRC rules, the protocol models or the long tracking
cases (the RTL changes only the holdover offer and the register port's
holding registers, which neither model covers).

CI (``.ci/run`` with an empty HOME, on a fresh clone of ``8793bd2`` with no
``build/``, run ``ci27``) passed in about 20 minutes beside the layouts of
``rel22``.

Commit ``388a609`` then added a holdover phase for mutant 109, which
survived ``rel22``'s mutation run on the 48-flow block. With that bench,
``signoff run --only bench,coverage,mutants,gatesim`` on
``signoff/damodar_acr_b.toml`` and ``signoff/damodar_acr_f64.toml``, on the
layouts of the working checkout (``rel22``'s byte for byte), passed
(run ``tb22``): bench 16 of 16, coverage 3 of 3, netlist simulation 24 of
24, mutants 2 of 2 on each, 109 caught. The second steppings' configurations
were not run again with that bench. CI passed on a fresh clone of
``388a609`` in 18 minutes (run ``ci29``).

Release 2.1
-----------

Release 2.1 is commit ``5c2ba70``. It adds the random-start runs of both
products to CI and to ``make signoff`` and changes no file that synthesis or
the layout reads (``runs/random_start.rst``). One ``make signoff`` on a fresh
clone of ``5c2ba70`` with an empty ``build/`` (run ``rel21``, 8 threads, 93
minutes, partly beside the two CI attempts below and the release runs)
rebuilt both products and passed:

.. code-block:: text

   rel21, damodar_acr_f64 (111 MHz) and damodar_acr_f64_115 (115 MHz)
   PASS  goals        5 of 5 items passed                 (die_area_um2 at most 7,120,000, now a locked limit)
   SIGNOFF PASS damodar_acr_f64: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed
   SIGNOFF PASS damodar_acr_f64_115: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: PASS                                       (both databases)
   views-compare: PASS
   pass both_resets seed 4                                (last of 12 random-start runs, all passing)
   signoff-product: damodar_acr_f64 PASS

   rel21, damodar_acr_b (111 MHz) and damodar_acr_b_115 (115 MHz)
   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: PASS                                       (both databases)
   views-compare: PASS
   signoff-product: damodar_acr PASS
   signoff: PASS

The routed DEFs are release 2.0's byte for byte: derivative 111 MHz
``a7d07e63...`` and 115 MHz ``86c3bbaa...``, 48-flow block 111 MHz
``6dd758ce...`` and 115 MHz ``3e5262b9...``. The sign-off figures repeat
those of runs ``rel19`` and ``rel19b``: derivative setup +0.216 and
+0.096 ns, hold +0.093 ns, 43.7 and 45.2 mW; 48-flow block setup +0.100 and
+0.100 ns, hold +0.098 ns, 38.8 and 40.1 mW.

``signoff run --release`` then ran in the same clone on all four
configurations, two at a time (run ``rel21r``, 47 to 54 minutes each), and
passed on each. The derivative's configurations had not been run with
``--release`` before:

.. code-block:: text

   SIGNOFF PASS damodar_acr_f64: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_f64_115: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

The kit's extra DRC rules stay unrun, as in every earlier release. The
protocol models and the long tracking cases were not rerun, since the RTL is
release 1.1's.

CI (``.ci/run`` with an empty HOME, on a fresh clone of ``5c2ba70`` with no
``build/``, run ``ci21``) passed in 14 minutes 55 seconds beside ``rel21``,
with 24 random-start runs passing and the 12 runs of the cut copy failing.
CI passed again on a fresh clone of ``de46403``, which adds only records and
documents (run ``ci22``, 18 minutes 24 seconds). A first attempt in the clone
of ``ci21``, started with the whole environment cleared,
failed at the derivative's floorplan because ``FLOW_HOME`` was unset (the
README lists it as needed); the runs before that step passed.

Release 2.0
-----------

Release 2.0 is commit ``cddf6fa``: the 64-flow derivative
``damodar_acr_f64`` in both steppings, beside the 48-flow block of release
1.3. The flow commits are listed in ``runs/derivative.rst``; the last change
to a file that a layout reads is ``fdfe7f3`` (names of the tree's root
chains), and the derivative's sign-off figures were recorded on the layouts
of that pass (commit ``cddf6fa``). One ``make signoff`` on a fresh clone of
``cddf6fa`` with an empty ``build/`` (run ``rel19``, 8 threads) rebuilt the
derivative in 55 minutes, beside a CI run, and passed it whole. It then
rebuilt the 48-flow block's layouts, but the disk filled during that
block's sign-off runs (``sha256sum: write error`` in the log, and the timing
sessions wrote no output), so their timing items ended as errors. After
space was freed, ``make signoff SIGNOFF_PRODUCTS=damodar_acr`` in the same
clone (run ``rel19b``) ran the 48-flow block's sign-off, own checks and view
comparison again on the layouts that ``rel19`` had built:

.. code-block:: text

   rel19, damodar_acr_f64 (111 MHz)
   PASS  clocks       16 of 16 items passed               (port skew 0.241 ns at slow)
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        5 of 5 items passed                 (die_area_um2 at most 7,120,000)
   PASS  record       39 of 39 items passed
   SIGNOFF PASS damodar_acr_f64: 30 passed; not applicable: frozen, rebuilt, levels, faults

   rel19, damodar_acr_f64_115 (115 MHz)
   PASS  frozen       5 of 5 items passed                 (logic, pins, pin order, outline, clock tree)
   PASS  goals        6 of 6 items passed                 (period_ns at most 8.695)
   PASS  record       39 of 39 items passed
   SIGNOFF PASS damodar_acr_f64_115: 31 passed; not applicable: rebuilt, levels, faults

   rel19, own checks and views of the derivative
   own-checks: PASS                                       (both databases: scan shift, four-state, clock report, floorplan, scan and spares)
   views-compare: PASS
   signoff-product: damodar_acr_f64 PASS

   rel19b, damodar_acr_b (111 MHz) and damodar_acr_b_115 (115 MHz), on rel19's 48-flow layouts
   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults
   own-checks: PASS                                       (both databases)
   views-compare: PASS
   signoff: PASS

The 48-flow block's routed DEFs of run ``rel19`` are release 1.3's byte for
byte (111 MHz ``6dd758ce...``, 115 MHz ``3e5262b9...``), as they were in run
``rel18`` (``make signoff SIGNOFF_PRODUCTS=damodar_acr`` on ``fdfe7f3``,
whose 115 MHz sign-off process the machine's memory limit stopped while four
sign-off runs shared it, and whose view comparison then stopped on a script
fault mended in ``ab69383``). The derivative's DEFs are those of its
recorded pass (111 MHz ``a7d07e63...``, 115 MHz ``86c3bbaa...``).

Figures of the derivative (run ``rel19``, sign-off command unless stated):

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 115 MHz
   * - Setup at slow, functional (shift)
     - +0.216 ns (+1.110 ns)
     - +0.096 ns (+1.109 ns)
   * - Hold at fast
     - +0.093 ns
     - +0.093 ns
   * - Port-register skew at slow, flop skew
     - 0.241 ns, 0.822 ns
     - 0.241 ns, 0.822 ns
   * - Cell area, utilization, placed cells
     - 1,558,316 um2, 52.95%, 88,941
     - 1,558,415 um2, 52.95%, 88,950
   * - Die
     - 3,374.88 x 2,109.24 um (7.118 mm2)
     - identical
   * - Wire length
     - 9.111 m
     - 9.107 m
   * - Power (workload, typical), IR drop
     - 43.7 mW, 0.082%
     - 45.2 mW, 0.085%
   * - Coverage, mutants
     - lines 99.5%, branches 98.9%; 100% of all, 90% of control
     - same RTL
   * - Rounds (own count)
     - closure 0.06%, 0.00%, 0.00%, 0.00%
     - ECO 0.03%, 0.00%, 0.00%, 0.00%, each proved equal

The flow's own figure and sign-off's, worst setup at slow in functional mode:
the routing stage's scaled-parasitics report read +0.135 ns at 9.009 ns and
the closure rounds kept it; the sign-off command read +0.216 ns. At 8.695 ns
the ECO diagnosis read +0.052 ns after the rounds, the sign-off command
+0.096 ns. Hold at fast: +0.095 ns in the flow's report, +0.093 ns at
sign-off.

Not run for this release: ``signoff run --release`` on the derivative's two
configurations, the kit's extra DRC rules (left out of a release
above 10,000 cells), the long tracking cases of the reference model
(``make tracking``) and the protocol models (``make model``). The RTL is
release 1.1's, on which both last passed, and the derivative changes only
``FLOWS``, on which neither model depends.

Release 1.3
-----------

Release 1.3 is commit ``b830d0d``, revision B of both steppings on the same
RTL and netlist as releases 1.1 and 1.2, with the scan chains stitched again
by clock leaf after the tree and setup repair of failing paths alone on the
global routes (``runs/revision_b.rst``, *Cell area, third pass*). The flow
change is commit ``8664005``. One ``make signoff`` on a fresh clone of that
commit with an empty ``build/`` (run ``rel16``, 38 minutes on 8 threads, the
two sign-off runs side by side on 7 each) passed, ``signoff run --release``
passed on both configurations in the same clone, and ``signoff run
--record`` then wrote its figures to ``runs/signoff.csv``. The release
commit adds those records and the documents, and one ``make signoff`` on a
fresh clone of it (run ``rel17``, 55 minutes, the last ten beside the release
runs below) and ``signoff run --release`` in that clone
give the figures below. Both clones sat beside the locked limits, so the
lock check ran. The layouts of both runs are byte-identical to those of run
``area3`` (DEF sha256 starting ``6dd758ce`` for 111 MHz and ``3e5262b9``
for 115 MHz).

make signoff, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The target rebuilt synthesis, the layout to GDS, the four closure rounds of
the first stepping (94, 57, 15 and 1 cells, round 4 kept), the two ECO
rounds of the second (82 and 5 cells) with their counts and equivalence
proofs, release 1.0's floorplan for the frozen check, and the views of both
steppings, then ran both sign-offs, the own checks on both databases and the
comparison of every timing model with its layout. In run ``rel16`` the
record check compared the figures with those recorded from run ``rel14``
and found every one within its tolerance. Run ``rel17``:

.. code-block:: text

   PASS  record       39 of 39 items passed
   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 1452 shift edges           (both databases)
   CLOCK REPORT PASS (slow), (typ), (fast)               (both databases)
   ok    utilization 53.0% of the core (target 53.0%)    (both databases)
   own-checks: PASS                                      (both databases)
   COMPARE PASS: 46 figures                              (slow, typ and fast, both steppings)
   signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 115 MHz
   * - Period (ns)
     - 9.009
     - 8.695
   * - Setup WNS at slow (ns)
     - +0.100 (functional mode); +2.120 in shift mode (reset recovery)
     - +0.100 (functional mode)
   * - Hold WNS at fast (ns)
     - +0.098
     - +0.098
   * - Cell area (um2)
     - 1,249,800
     - 1,250,100
   * - Utilization
     - 52.98%
     - 52.98%
   * - Wire length (um)
     - 7,598,500
     - 7,585,000
   * - Power on the workload, typical (mW)
     - 38.8
     - 40.1
   * - Static IR drop
     - 0.100%
     - 0.104%
   * - Worst clock-tree edge at slow, own clock report (ns)
     - 0.296 (``clkbuf_1_1_0__000991_/A``)
     - 0.296
   * - Flop clock skew at slow, own clock report (ns)
     - 0.819
     - 0.811
   * - SRAM clock lead on the read flops, own clock report (ns)
     - 0.442 to 0.890 at slow, 0.110 to 0.452 at fast
     - 0.451 to 0.891 at slow, 0.117 to 0.452 at fast
   * - Coverage, mutants (sign-off)
     - lines 99.5%, branches 98.9%; mutants 90% of all, 95% of control
     - the same

The utilization figures are the cell and macro area over the core from the
routed DEF (1,249,806 and 1,250,054 um2 of cells, 2,037,288 um2 of macros,
6,204,950 um2 of core). ``signoff/pending`` is empty.

Release runs, release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on each configuration, side by side on 7 cores
each, each with an output folder of its own, in run ``rel16``'s clone (35
minutes) and again in run ``rel17``'s (36 minutes):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       3 of 3 items passed               (111 MHz: pins, pin order, outline against release 1.0)
   PASS  frozen       5 of 5 items passed               (115 MHz: also logic and clock tree against 111 MHz)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed               (115 MHz: period_ns at most 8.695)
   PASS  record       39 of 39 items passed
   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults

Not run in this release: the kit's extra DRC rules (over an hour on this die,
and left out of a release above 10,000 cells), the long tracking cases of
the reference model (``make tracking``) and the protocol models
(``make model``); the RTL is release 1.1's, on which both last passed
(release 1.1, below).

CI (``.ci/run`` with an empty HOME, on a fresh clone with no ``build/``)
passed on commit ``e33881a``, the commit that names this release, in 12
minutes 35 seconds with the machine otherwise idle.

Release 1.2
-----------

Release 1.2 is commit ``e644e17``, revision B of both steppings on the same
RTL and netlist as release 1.1, with Q-only scan flops and shared SRAM tie
cells (``runs/revision_b.rst``, *Cell area, second pass*). Its figures come
from one ``make signoff`` on a fresh clone of that commit with an empty
``build/`` (run ``rel15``, 46 minutes on 8 threads, the two sign-off runs side by
side on 7 each), and from ``signoff run --release`` on both configurations
in the same clone. The clone sat beside the locked limits, so the lock check
ran. Its layouts are byte-identical to those of run ``rel14`` (DEF sha256
starting ``11726392`` for 111 MHz and ``b5035141`` for 115 MHz).

make signoff, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The target rebuilt synthesis, the layout to GDS, the four closure rounds of
the first stepping (round 4 kept), the two ECO rounds of the second with
their counts and equivalence proofs, release 1.0's floorplan for the frozen
check, and the views of both steppings, then ran both sign-offs, the own
checks on both databases and the comparison of every timing model with its
layout:

.. code-block:: text

   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 1452 shift edges           (both databases)
   CLOCK REPORT PASS (slow), (typ), (fast)               (both databases)
   ok    utilization 53.2% of the core (target 53.0%)    (both databases)
   own-checks: PASS                                      (both databases)
   COMPARE PASS: 46 figures                              (slow, typ and fast, both steppings)
   signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 115 MHz
   * - Period (ns)
     - 9.009
     - 8.695
   * - Setup WNS at slow (ns)
     - +0.049 (functional mode); +3.293 in shift mode
     - +0.092 (functional mode)
   * - Hold WNS at fast (ns)
     - +0.097
     - +0.095
   * - Cell area (um2)
     - 1,265,600
     - 1,265,700
   * - Utilization
     - 53.2%
     - 53.2%
   * - Wire length (um)
     - 7,478,700
     - 7,471,000
   * - Power on the workload, typical (mW)
     - 38.9
     - 40.1
   * - Static IR drop
     - 0.097%
     - 0.101%
   * - Worst clock-tree edge at slow, own clock report (ns)
     - 0.346 (``clock_repeater41674/A``)
     - 0.346
   * - Coverage, mutants (sign-off)
     - lines 99.5%, branches 98.9%; mutants 90% of all, 95% of control
     - the same

Release runs, release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on each configuration, in the clone after
``make signoff``, side by side on 7 cores each (about 33 minutes):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       3 of 3 items passed               (111 MHz: pins, pin order, outline against release 1.0)
   PASS  frozen       5 of 5 items passed               (115 MHz: also logic and clock tree against 111 MHz)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed               (115 MHz: period_ns at most 8.695)
   PASS  record       39 of 39 items passed
   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults

The utilization row in ``signoff/pending`` names no check of the sign-off
command, so it opens nothing there; it stands because 53.2% is above the
specification's 53%, within the floorplan check's band. Not run in this
release: the kit's extra DRC rules (over an hour on this die, and left out of
a release above 10,000 cells), the long tracking cases of the reference model
(``make tracking``) and the protocol models (``make model``); the RTL is
release 1.1's, on which both last passed (release 1.1, below).

CI (``.ci/run`` with an empty HOME, on a fresh clone with no ``build/``)
passed on commit ``fc851df``, the commit that names this release, in 11
minutes 35 seconds with the machine otherwise idle.

Release 1.1
-----------

Release 1.1 is commit ``81d307d``, revision B of both steppings. Its figures
come from one ``make signoff`` on a fresh clone of that commit with an empty
``build/`` (run ``rel13``, 45 minutes on 8 threads, the two sign-off runs
side by side on 7 each), and from ``signoff run --release`` on both
configurations in the same clone. The clone sat beside the locked limits, so
the lock check ran. Its layouts are byte-identical to those of run
``rel12`` (DEF sha256 starting ``18da6a70`` for 111 MHz and ``876a0235`` for
115 MHz).

make signoff, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The target rebuilt synthesis, the layout to GDS, the four closure rounds of
the first stepping (round 4 kept), the two ECO rounds of the second with
their counts and equivalence proofs, release 1.0's floorplan for the frozen
check, and the views of both steppings, then ran both sign-offs, the own
checks on both databases and the comparison of every timing model with its
layout:

.. code-block:: text

   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 1452 shift edges           (both databases)
   CLOCK REPORT PASS (slow), (typ), (fast)               (both databases)
   ok    utilization 54.8% of the core (target 53.0%)    (both databases)
   own-checks: PASS                                      (both databases)
   COMPARE PASS: 46 figures                              (slow, typ and fast, both steppings)
   signoff: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 115 MHz
   * - Period (ns)
     - 9.009
     - 8.695
   * - Setup WNS at slow (ns)
     - +0.041 (shift mode); +0.222 in functional mode
     - +0.053 (functional mode)
   * - Hold WNS at fast (ns)
     - +0.089
     - +0.089
   * - Cell area (um2)
     - 1,362,600
     - 1,362,800
   * - Utilization
     - 54.8%
     - 54.8%
   * - Wire length (um)
     - 8,014,400
     - 8,014,500
   * - Power on the workload, typical (mW)
     - 40.4
     - 41.7
   * - Static IR drop
     - 0.113%
     - 0.118%
   * - Worst clock-tree edge at slow, own clock report (ns)
     - 0.300 (``clkbuf_4_5_0_clk_csr/A``)
     - 0.300
   * - Coverage, mutants (sign-off)
     - lines 99.5%, branches 98.9%; mutants 90% of all, 95% of control
     - the same

Release runs, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on each configuration, in the clone after
``make signoff``, side by side on 7 cores each (about 33 minutes):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  frozen       3 of 3 items passed               (111 MHz: pins, pin order, outline against release 1.0)
   PASS  frozen       5 of 5 items passed               (115 MHz: also logic and clock tree against 111 MHz)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        6 of 6 items passed               (115 MHz: period_ns at most 8.695)
   PASS  record       39 of 39 items passed
   SIGNOFF PASS damodar_acr_b: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_b_115: 31 passed; not applicable: rebuilt, levels, faults

The utilization row in ``signoff/pending`` names no check of the sign-off
command, so it opens nothing there; it stands because 54.8% is above the
specification's 53%, within the floorplan check's band. Not run in this
release: the kit's extra DRC rules (over an hour on this die, and left out of
a release above 10,000 cells), and the long tracking cases of the reference
model (``make tracking``), whose last run on the same RTL is in the record
*Tracking of the control law*. The protocol models ran again in the same
clone after the release runs (``make model``, 8 minutes): both found no
error, ``jbuf_sequence`` with 3,799,224 states in 205 s and
``event_pipeline`` with 7,612,723 states in 256 s.

CI (``.ci/run`` with an empty HOME, on a fresh clone with no ``build/``)
passed on commit ``9b51ba6``, the commit that names this release, in 14
minutes 45 seconds with the machine otherwise idle.

Release 1.0
-----------

Release 1.0 is commit ``32b8dfe``. Its figures come from one ``make signoff``
on a fresh clone of that commit with an empty ``build/`` (38 minutes on 8
threads, the two sign-off runs side by side on 7 each), and from
``signoff run --release`` on both configurations in the same clone. The
layouts it built are byte-identical to those of runs ``closure5`` and
``eco115_2`` (DEF sha256 starting ``1452c3c9`` and ``bf05d319``).

make signoff, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The target rebuilt synthesis, the 111 MHz layout to GDS and its views, the
ECO round with its count and equivalence proof, and the 115 MHz views, then
ran both sign-offs and the own checks on both databases:

.. code-block:: text

   SIGNOFF PASS damodar_acr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_115: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 1311 shift edges          (both databases)
   CLOCK REPORT PASS (slow), (typ), (fast)               (both databases)
   own-checks: PASS                                      (both databases)
   signoff: PASS

The lock check is not applicable in a clone outside the project folder,
because the locked limits are not beside it. It passed in the working
checkout (runs ``closure5`` and ``eco115_2``) and runs in CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 115 MHz
   * - Period (ns)
     - 9.009
     - 8.695
   * - Setup WNS at slow (ns)
     - +0.167
     - +0.067
   * - Hold WNS at fast (ns)
     - +0.077
     - +0.084
   * - Cell area (um2)
     - 1,248,900
     - 1,249,500
   * - Wire length (um)
     - 8,645,600
     - 8,641,200
   * - Power on the workload, typical (mW)
     - 36.9
     - 38.1
   * - Worst clock-tree edge at slow, own clock report (ns)
     - 0.318 (``wire35768/X``)
     - 0.312 (the ECO made ``wire35768`` a ``buf_4``)

Release runs, release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on each configuration, in the clone after
``make signoff``, side by side on 7 cores each (about 25 minutes):

.. code-block:: text

   PASS  record       19 of 19 items passed
   PASS  goals        6 of 6 items passed               (115 MHz: period_ns at most 8.695)
   PASS  frozen       6 of 6 items passed               (115 MHz)
           note: clock_tree: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS damodar_acr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_115: 30 passed; not applicable: lock, rebuilt, levels, faults

Not run in this release: the kit's extra DRC rules (over an hour on this
die, and left out of a release above 10,000 cells), the protocol models
(``make model``, outside CI, last passed before RTL freeze), and the typical
and fast timing models against the layout of the frozen databases.
