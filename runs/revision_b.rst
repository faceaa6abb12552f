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

The clock tree, second pass
---------------------------

Reading the clock arrivals of run ``revb_final``'s database showed that the
skew did not come from the span of the gated subtrees alone. At slow, with
sign-off's parasitics, the flow-table flops were clocked from 3.31 to
4.77 ns, and the per-flow means ranged from 3.54 to 4.38 ns. The tree that the
builder leaves is balanced (2.96 to 3.15 ns at every flop, placement
estimate); the repeaters that the clock-tree script then put on clock wires
over 800 um landed on some gated branches and not others, and spread the flops
over 3.12 to 4.13 ns. Each run below starts from revision B's placed database
and was taken as far as its row says. Figures at 9.009 ns are from the ECO
diagnosis script with sign-off's parasitics unless they name the sign-off
command; "tree input" is the worst edge at a tree cell's input in the
project's clock report.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Decision
   * - ``ctsx/E``: the builder bounds every clock wire to 800 um, no
       repeaters after it
     - flops 3.46 to 3.64 ns after the tree, 3.24 to 3.79 ns routed; global
       route repair -0.264 ns against -0.659 ns; routed -0.359 ns, TNS
       -36.7 ns (attempt 2 above: -0.406 ns, -91.6 ns); three closure rounds
       +0.015 ns, and ``signoff --only slack,electrical,clocks`` passed
       (setup +0.050 ns, hold +0.087 ns). Tree input 0.397 ns on three nets
       that cross a macro row, routed 2.45 mm through the east column for a
       box of about 0.7 mm
     - kept, with the routed repeaters below
   * - ``ctsx/H``: the same at 600 um
     - -0.383 ns; tree input 1.20 ns
     - dropped
   * - ``ctsx/N10``, ``N12``: repeaters after the tree on wires over 1,000
       and 1,200 um (14 and 2 repeaters)
     - tree input 0.589 ns and 1.212 ns after routing; the flow's own slack
       -0.58 ns with 14
     - dropped
   * - ``ctsx/I``, ``I2``: clock wires estimated at 2.7 and 3.2 times their
       RC in place of 2.2
     - the same tree and layout as ``ctsx/E`` to the last figure: the
       builder does not read the estimate
     - setting removed
   * - ``ctsx/C``, ``D``: copies of clock gates allowed
     - no copy made
     - dropped
   * - ``ctsx/F``: the tree evened out again after the repeaters
     - spread unchanged, insertion 0.7 ns later
     - dropped
   * - ``ctsx/E4``: ``ctsx/E`` and, after detailed routing, a ``buf_16``
       halfway along the routed wire, clear of the macros, at every tree
       input over 0.3 ns
     - 7 repeaters in one pass, none left for a second; the clock report
       passes on the routed database; closure rounds -0.362, -0.031,
       -0.086 ns (TNS -0.11 ns after the second)
     - kept; the flow now keeps the best closure round, of four
   * - ``expG``: area priced at 20% for 1% of period in every repair of the
       flow
     - -0.353 ns, TNS -62.1 ns
     - dropped
   * - ``expK``: a setup margin of 0.3 ns in every repair of the flow, so
       that the first stepping would start the second nearer its period
     - at 8.695 ns -0.460 ns, TNS -135 ns, against -0.299 ns and -35.5 ns
       for the closed ``ctsx/E``
     - dropped
   * - ``expR``: an ECO round at 8.695 ns with area priced at 20%
     - the same 30 cells resized as without; -0.465 ns after rerouting
     - dropped
   * - ``ecoE``: the second stepping's two ECO rounds on the closed
       ``ctsx/E``
     - -0.299, -0.293, -0.323 ns
     - the second stepping's miss stands

The paths that the second stepping misses cross the macro rows two or three
times. On the worst, the play-point multiplexer of bit 0 sits in spine 3, so
the path runs from a flop in spine 2 down through the row of jitter-buffer
banks, and back up on a wire of 0.59 pF whose edge reaches 1.19 ns at its
load. The ECO rounds size and buffer only, and their buffering steps were
taken back every time.

Placement density
-----------------

The layout picture of run ``rel11`` shows where the second stepping's paths
come from. The placer, at a target density of 0.45, filled every channel to
about the same level, so the flow table took spine 3 as well as spine 2 and
both columns, and a decision path that starts in spine 2 and ends in spine 3
crosses the rows of jitter-buffer banks. In release 1.0's layout the flow
table had kept to spine 2 and the two columns, and spine 3 held the jitter
buffers. A higher target density lets the timing-driven placer keep the
flow table together. We placed revision B at 0.55, 0.65 and 0.75 from run
``rel11``'s grid database, with every other setting unchanged, and took each
run to the routed layout. The routed figures are from the ECO diagnosis
script, with sign-off's parasitics, before any closure round.

.. list-table::
   :header-rows: 1

   * - Density
     - Flow table placed in
     - Placed WNS, 9.009 ns (flow)
     - Global route, after repair
     - Wire
     - Routed WNS at 9.009 / 8.695 ns
   * - 0.45 (``rel11``)
     - spines 2 and 3, both columns
     - +0.84 ns
     - -1.02 ns; 11,816 tracks over the adjusted capacity, 0.6% of the die
       over 100%
     - 11.46 m
     - -0.356 ns (295 endpoints) / not run before closure
   * - 0.55 (``dens/d55``)
     - spine 2, both columns; the loop filter takes the east edge
     - +1.02 ns
     - -0.29 ns; 16,332 tracks, 1.2%
     - 10.38 m
     - -0.055 ns (5) / -0.369 ns (126)
   * - 0.65 (``dens/d65``)
     - spine 2, both columns
     - +1.22 ns
     - -0.36 ns; 19,078 tracks, 2.4%
     - 9.79 m
     - +0.393 ns / +0.079 ns
   * - 0.75 (``dens/d75``)
     - spine 2, west column; the loop filter takes the east column
     - +1.25 ns
     - -0.60 ns; 21,581 tracks, 2.3%
     - 9.51 m
     - -0.295 ns (20) / -0.609 ns (678)

No run overflowed at global route (every edge over the adjusted capacity
still had free tracks), and every run routed with no DRC violations and no
antenna faults, in 3 to 4 minutes of detailed routing on four threads. At 0.55 the worst paths still
ran 6.4 mm, from the ingress issue register to slot flops at the
east edge. At 0.75 the flow table sat at the west end, away from the mapper
pins, and the paths from the mapper's request register missed. At 0.65 the
worst path at 8.695 ns is the release of the core reset into the response
register of the jitter buffers (+0.079 ns), and the flow table's own paths
have more than 0.4 ns to spare. Its clock report passed at every corner:
every SRAM clock comes 0.56 to 1.08 ns ahead of its read flops at slow, bank
7 included, and every tree pin is within 0.35 ns. Utilization is 54.8%. The
flow places at 0.65 from commit ``258a1bf``.

Utilization
-----------

The placement at 0.65 took utilization from 55.7% to 54.8%, with fewer
repair buffers on shorter wires. The cell area of run ``dens/d65``'s routed
database (read from the database by cell kind, fill and taps left out):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Scan flops
     - 10,900
     - 752,500
   * - Logic
     - 40,027
     - 382,000
   * - Repair buffers (slew, load and setup)
     - 13,902
     - 114,900
   * - Clock tree, clock gates
     - 3,181
     - 50,900
   * - Tie cells
     - 3,408
     - 24,700
   * - Other buffers, hold buffers
     - 3,808
     - 36,100

53% of the core, with the macros' 2,037,288 um2, leaves 1,251,600 um2 for
cells, about 110,000 um2 less than revision B has. That is nearly every
repair buffer, while the flops and logic alone take 1,134,500 um2 against
release 1.0's 1,249,000 um2 of all cells. We found no placement or repair
setting that would remove that much, so the miss stands in
``signoff/pending`` with its cause, the outline that revision B keeps.

Cell area, second pass
----------------------

The cell list of run ``rel13``'s routed netlist (the hand-off netlist of the
first stepping, read by cell name) showed two kinds of cells that the
function does not need:

- 10,627 ``sg13g2_sdfrbp_1`` and 273 ``sg13g2_sdfrbp_2`` flops. Synthesis maps
  every register to ``sg13g2_dfrbpq`` (Q only), and the scan swap turned each
  into ``sg13g2_sdfrbp``, whose ``Q_N`` nothing reads. ``sg13g2_sdfrbpq_1``
  has the same function, pins and input load, a clock-to-output within about
  30 ps of it, and 5.4 um2 less area: 57,800 um2 on 10,627 flops.
- 3,410 tie cells (24,700 um2), 3,407 of them driving one SRAM pin each: the
  BIST inputs, the bit masks and the read ports' data inputs, 207 to 258 pins
  a macro along its pin edge.

53% of the core leaves 1,251,300 um2 for cells, against ``rel13``'s
1,362,600 um2. Each attempt below started from the same synthesis; the area
figures are sign-off's or the layout tool's design area (cells and macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Kept
   * - ``area1``
     - the Q-only scan flop (commit ``3794b73``); the tie groups of the next
       row were built too, but the later repairs split them again
     - ``make signoff``: cell area 1,272,800 um2, 53.35%; setup +0.552 ns at
       9.009 ns and +0.238 ns at 8.695 ns, hold +0.093 ns; the ECO rounds
       changed no cell
     - yes
   * - ``tieA``
     - the constant pins of one macro within 35 um share a tie cell, eight
       pins at most, and the shared ties are held against the repairs (commit
       ``a3aa621``)
     - 585 tie cells for 3,407 pins; placed design area 3,227,638 against
       3,243,730 um2; global route -0.05 ns after repair
     - yes
   * - ``rp`` (from ``area1``'s global route)
     - power and area recovery on the global routes, keeping 0.45 ns of
       setup slack
     - 2,286 cells sized down, -4,100 um2, and setup fell from -0.75 to
       -1.52 ns before repair; setup repair then put back all but 2,000 um2
     - no
   * - ``spendB`` (from ``tieA``'s grid)
     - the layout tool's setting that gives setup slack beyond the target for
       area, in placement, tree and global route
     - 19,900 um2 less at global route, but -1.19 ns and -87.7 ns TNS at
       9.009 ns after repair, beyond what closure rounds of at most 3% can
       take back
     - no
   * - ``holdC`` (from ``tieA``'s placement)
     - a hold margin of 0.05 ns in place of 0.1 ns in the tree and
       global-route repairs
     - 2,100 um2 less after the tree, but 893 hold buffers at global route
       against 479, and 900 um2 more in all
     - no
   * - ``rel14``
     - ``make signoff`` of commit ``a3aa621`` on a fresh clone
     - cell area 1,265,600 um2, 53.23%; see below
     - yes

Run ``area1`` also showed a limit of the second stepping's configuration:
its first stepping met 8.695 ns by 0.238 ns before any ECO round, the rounds
changed nothing, and the sign-off command's frozen check then stopped with
``error run: frozen.start is the final layout itself``. A first stepping
that already meets the second stepping's clock can therefore not be signed
off as the second stepping without a change. ``rel14``'s rounds changed 21
cells, so it does not arise there.

With both changes the routed cell area is 97,000 um2 below ``rel13``'s, and
14,300 um2 (1.1%) above what 53% allows. What remains is the flops (695,600
um2 in ``rel14``), the logic and its repair buffers, and the clock tree, whose leaves are
held to eight sinks by Liberty's fanout limit. The miss stands in
``signoff/pending`` at 53.2%.

Cell area, third pass
---------------------

Release 1.2 (run ``rel15``) still had 14,300 um2 of cells over what 53% of
the core allows. Its routed netlist, read by instance name, showed where the
layout stages add area beyond synthesis and scan:

- 1,737 hold cells (18,100 um2). 717 of them sit on shift paths (``Q`` to
  the next flop's ``SCD``), 12,100 um2, and every one of those paths runs
  between flops on two different leaves of the clock tree. None of the 4,696
  shift paths between flops on one leaf took a hold cell. Stitched by
  location before the tree existed, 6,195 of the 10,891 shift paths between
  flops crossed between leaves.
- The setup repair on the global routes found two endpoints 0.078 ns short
  and sized the whole block for them: 4,714 cells resized (3,823 up), 1,296
  buffers inserted and 301 removed, about 10,000 um2, after which the stage
  still read -0.05 ns. The routed and extracted database then read
  +0.190 ns, so the global-route estimate was the slower one.

The runs below start from ``rel15``'s placed database and were taken to the
final database on four threads. Figures come from the layout tool's logs
(movable cell area, and the slack that the routed stage reads on its own
extraction at 9.009 ns). Run ``leaf0`` repeated ``rel15`` at every stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells (tree, global route, routed)
     - Cells after routing
     - Routed setup
     - Kept
   * - ``leaf0``
     - none (``rel15``'s flow)
     - 452, 479, 734
     - 1,264,991 um2
     - +0.190 ns
     - reference
   * - ``leafA``
     - chains stitched again by clock leaf after the tree
     - 281, 858, 141
     - 1,257,178 um2
     - +0.419 ns
     - yes
   * - ``leafB``
     - ``leafA``, and setup repair of the failing paths alone on the global
       routes
     - 281, 721, 106
     - 1,248,884 um2
     - -0.041 ns, +0.090 ns after the routed stage's repair round
     - yes

In ``leafA`` the shift paths that cross leaves fell to 2,287, and the
global-route stage met a hold miss of -0.341 ns on one of them
(``flow_gen[34].play[4]`` at ``SCD``) where ``leaf0`` had -0.077 ns: the
leaves' arrivals on global routes differ from those on the placement
estimate that the restitching reads. The routed repair then needed far fewer
cells than before. In ``leafB`` the global-route repair changed 10 cells and
the stage ended at -0.81 ns on its own estimate, but the routed database read
-0.041 ns, which its first repair round took to +0.090 ns.

Run ``area3`` built the commit's flow (``leafB``'s commands) through the
closure rounds and the second stepping's ECO rounds in a scratch tree on
eight threads, in 7 minutes from the placed database:

.. list-table::
   :header-rows: 1

   * - Step
     - Before (ns, failing endpoints)
     - After
     - Cells changed
   * - First stepping, closure round 1 of 4 (round 4 kept)
     - -0.338, 8
     - +0.056
     - 94, then 57, 15 and 1
   * - Second stepping, ECO round 1 at 8.695 ns
     - -0.258, 114
     - +0.048
     - 82 (0.12%)
   * - Second stepping, ECO round 2
     - +0.048
     - +0.061
     - 5 (0.01%)

Both rounds of the second stepping were proved equal to the first stepping's
netlist. The routed cell area is 1,249,806 um2 at 111 MHz and 1,250,054 um2
at 115 MHz, 52.975% and 52.979% of the core, against ``rel15``'s
1,265,567 um2. Hold cells fell to 1,210 (13,900 um2), of which 292 on shift
paths (4,700 um2). The sign-off command's slack and electrical checks
passed on both databases (setup +0.100 ns at slow on each, hold +0.098 ns at
fast), and the own checks passed on the first stepping, scan shift through
the restitched chains included. The own checks of the second stepping and
the rest of the sign-off command were left to the ``make signoff`` run of
the commit.

With both changes the cells fit 53% of the core with 1,500 um2 to spare,
and the utilization row leaves ``signoff/pending``. The ``make signoff``
runs of the change are in ``runs/release.rst`` (release 1.3).

Sign-off run ``rel14``
----------------------

``make signoff`` of commit ``a3aa621`` (Q-only scan flops, shared tie cells)
on a fresh clone with ``build/`` empty, in 41 minutes on 8 threads. The layout
was the same as run ``tieA``'s at every stage up to global route (eight
threads against four). The four closure rounds of the first stepping
changed 76, 15, 3 and 0 cells (0.11% at most) and read -0.284 ns before and
+0.086 ns after the first; round 4 was kept. The second stepping's diagnosis
at 8.695 ns read -0.228 ns (3 endpoints, the flow table's age decision and
the ingress issue register) before its first ECO round, +0.034 ns after it
(15 cells, 0.02%) and +0.062 ns after the second (6 cells, 0.01%); each
round was proved equal to the first stepping's netlist. The sign-off
command:

.. code-block:: text

   FAIL  record
           fail cell_area_um2: 1.2656e+06, recorded as 1.3626e+06 (within 2.73e+04)
           fail power_mw: 38.885, recorded as 40.443 (within 0.809)
           fail wire_length_um: 7.4787e+06, recorded as 8.0144e+06 (within 1.6e+05)
   SIGNOFF FAIL damodar_acr_b (not signed off): 30 passed; failed: record;
           not applicable: rebuilt, levels, faults
   SIGNOFF FAIL damodar_acr_b_115 (not signed off): 30 passed; failed: record;
           not applicable: rebuilt, levels, faults

Only the records of ``rel13`` failed, as the new layout must. First stepping:
setup +0.049 ns at slow in functional mode (+3.293 ns in shift), hold
+0.097 ns at fast, 38.9 mW, IR drop 0.097%, utilization 53.23%. Second
stepping: setup +0.092 ns, hold +0.095 ns, 40.1 mW, IR drop 0.101%.

The own checks passed on both databases: scan shift through the eight
chains (1,452 shift edges), the four-state reset check, the clock report at
slow, typical and fast in both modes (worst tree pin 0.346 ns at slow, at a
clock repeater's input, against 0.35 ns; flop skew 0.634 ns; every SRAM
clock 0.659 to 0.918 ns ahead of its read flops at slow and 0.306 to
0.446 ns at fast) and the floorplan check (utilization 53.2%). All six
timing models matched their layouts on 46 figures.

``signoff run --record`` on the same two databases then gave SIGNOFF PASS on
both (30 passed; the record check is not applicable while it records) and
wrote these figures into ``signoff.csv``.

Sign-off run ``rel12``
----------------------

``make signoff`` of commit ``258a1bf`` (placement at 0.65) on a fresh clone
with ``build/`` empty, in 49 minutes. The layout placed, routed and diagnosed
exactly as run ``dens/d65`` (the same figures at every stage on eight threads
as on four). The four closure rounds changed 102, 43, 3 and 5 cells (0.14%
at most) and read +0.136, +0.229, +0.229 and +0.229 ns; round 4 was kept. The
second stepping's diagnosis at 8.695 ns read -0.085 ns on one endpoint
before its first ECO round and +0.062 ns after it (14 cells, 0.02%); round 2
changed one cell. The sign-off command:

.. code-block:: text

   FAIL  record       36 of 39 items passed
           fail cell_area_um2: 1.3626e+06, recorded as 1.4164e+06 (within 2.83e+04)
           fail power_mw: 40.443, recorded as 42.104 (within 0.842)
           fail wire_length_um: 8.0144e+06, recorded as 9.5027e+06 (within 1.9e+05)
   SIGNOFF FAIL damodar_acr_b (not signed off): 30 passed; failed: record;
           not applicable: rebuilt, levels, faults

   FAIL  slack        39 of 40 items passed
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
           damodar_acr_b_115:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  record       35 of 39 items passed
           (cell area, power and wire length as above, and)
           fail setup_slack_ns: 0.052818, recorded as -0.30508 (within 0.174)
   SIGNOFF FAIL damodar_acr_b_115 (not signed off): 29 passed; failed: slack, record;
           not applicable: rebuilt, levels, faults

Every other check passed on both. Setup at slow in functional mode is
+0.222 ns at 9.009 ns and +0.053 ns at 8.695 ns, and the worst setup of the
first stepping is +0.041 ns in shift mode; hold is +0.089 ns at fast on
both. Both failures are records of run ``rel11``'s layouts and a pending row
that the new layout no longer needs. The own checks passed on both
databases: scan shift (8 chains, 1,452 shift edges), the four-state reset
check, the clock report at slow, typical and fast (SRAM clock lead 0.559 to
1.076 ns at slow and 0.201 to 0.576 ns at fast) and the floorplan check
(utilization 54.8%), and all six timing models matched their layouts on 46
figures. Commit ``ac6dfd9`` removes the two rows that the layout closed, and
``signoff run --record`` on the same databases wrote the new figures.

Sign-off run ``rel11``
----------------------

``make signoff`` of commit ``a0fd712`` on a fresh clone beside the locked
limits, with ``build/`` empty, in 55 minutes. The layout placed revision B
anew; after detailed routing 10 tree inputs were over 0.3 ns and got 12
repeaters in three passes. The four closure rounds read -0.125, +0.005,
+0.004 and -0.011 ns, and round 2 was kept. The second stepping's two ECO
rounds changed 56 and 10 cells and left -0.309 ns (diagnosis figures). The
sign-off command:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 780 s
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
           damodar_acr_b:slack:setup/func/slow_1p08V_125C: remove the row
   SIGNOFF FAIL damodar_acr_b (not signed off): 30 passed; failed: slack;
           not applicable: rebuilt, levels, faults

   FAIL  frozen       5 of 6 items passed, 865 s
           fail listed: 1 frozen.except names that match no change: clkbuf_3_2__f__000994_
           fail setup/func/slow_1p08V_125C: -0.30508 ns (at least 0),
           u_flowtable.flow_gen[28].play[2]$_DFFE_PP0P_/Q to
           u_flowtable.flow_gen[26].fill[6]$_DFFE_PP0P_/D; 641 of 22893 endpoints miss
   SIGNOFF FAIL damodar_acr_b_115 (not signed off): 29 passed; failed: frozen;
           open: slack; not applicable: rebuilt, levels, faults

First stepping: setup +0.010 ns at slow, hold +0.090 ns at fast, 42.1 mW,
IR drop 0.098%, no DRC, LVS and antenna faults, utilization 55.7%. Both
failures were stale entries of the configuration, which commit ``4a2d81d``
removes. The sign-off command with ``--record`` on the same two databases
then gave:

.. code-block:: text

   SIGNOFF PASS damodar_acr_b: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN damodar_acr_b_115 (not signed off): 29 passed; open: slack;
           not applicable: rebuilt, levels, faults, record

Second stepping: setup -0.305 ns at slow (641 endpoints, TNS -63.9 ns), hold
+0.090 ns at fast, 43.4 mW, IR drop 0.102%.

The own checks: scan shift (8 chains, 1,452 shift edges) and the four-state
reset check pass on both databases, and every corner's timing model matches
its layout on 46 figures. The clock report fails on both: every tree pin is
within 0.35 ns (worst 0.300 ns), the flops are clocked within 0.554 ns at slow,
but bank 7's SRAM clock is 0.116 ns behind its earliest read flop (0.292 ns
at fast). Its branch runs from spine 2 to spine 3 through the east column,
routed 5.8 mm for a box of about 0.6 mm, and the three repeaters that this
wire took after routing delay it. The floorplan check fails on utilization,
55.7% against 53%.

CI (``.ci/run`` with an empty HOME) passed on commit ``4d66306`` in 20
minutes 5 seconds with four threads beside the rebuild, and on commit
``9d73e1a``, the commit of these records, in 13 minutes 47 seconds with the machine
otherwise idle.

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
