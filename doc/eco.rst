Timing ECO of the second stepping
=================================

The first stepping of Damodar-ACR is closed at 111 MHz (9.009 ns). The second
stepping runs the same netlist at 115 MHz (8.695 ns). We reach it by timing
ECO rounds on a copy of the routed 111 MHz database, so the RTL, the
constraints and the layout scripts of the first stepping stay as they are and
``make`` still rebuilds that database from them. The ECO is a set of scripts
in ``eco/`` that run on the frozen database, driven by ``tools/eco.mk``.

Only the core clock changes. The functional constraints read the period from
the Tcl or environment variable ``PERIOD``, and every ECO step sets it to
8.695. The margins are those of the specification and apply to both steppings:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Margin
     - 111 MHz
     - 115 MHz
   * - Core period
     - 9.009 ns
     - 8.695 ns
   * - Setup uncertainty, hold uncertainty
     - 0.3 ns, 50 ps
     - 0.3 ns, 50 ps
   * - OCV derate, cells and nets
     - 5%
     - 5%
   * - Classifier budget, 45% of the core period
     - 4.054 ns
     - 3.913 ns
   * - Mapper budget, 65% of the core period
     - 5.856 ns
     - 5.652 ns
   * - Register-port budget, 40% of 40 ns
     - 16 ns
     - 16 ns
   * - Clock-path transition
     - 0.35 ns
     - 0.35 ns

Setup is judged at slow (1.08 V, 125 C) and hold at fast (1.32 V, -40 C), in
both modes. The register-port clock and the scan shift clock keep their
periods, so the ECO is about ``clk_core`` paths in functional mode.

What the ECO may change
-----------------------

The logic stays equivalent to the frozen netlist. A round may resize cells,
add buffers and inverter pairs, and move a cell toward its loads. It never
changes a register, a macro, a pin, the power grid or the clock tree. Clock
buffers may be resized, but no clock net gains or loses a cell or a sink.
Each round changes at most 3% of the instances, and a round over that share
is split into two rounds, never waived.

Every round is checked three ways before the next one starts:

* ``eco/count_changes.py`` counts the changed instances against the round
  before and fails over 3%. It also fails if a macro moved, a pin changed, or
  a clock net has other cells or sinks than in the frozen DEF.
* The equivalence checker proves the round's netlist equal to the frozen
  netlist, register by register, in functional mode (``scan_en`` held at 0
  and ``scan_out`` taken off both netlists, as for the layout netlist against
  the RTL).
* The diagnosis of the next round reads the timing of the database it wrote.

Counting instances
------------------

The instance count is every component of the frozen DEF except fill and tap
cells, that is every standard cell and macro, with tie cells, antenna diodes
and clock buffers included. Fill is removed and placed again in every round,
so it is not counted. A cell is a fill or tap cell if its LEF class is
``CORE SPACER``, ``CORE WELLTAP`` or ``ENDCAP``. The SG13G2 rows of this block
have no tap cells, so in practice only the ``sg13g2_fill_*`` cells are left
out.

A round's changes are counted against the DEF that the round started from
(the frozen DEF for round 1):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Change
     - Instance
   * - added
     - its name is new
   * - removed
     - its name is gone
   * - resized
     - same name, other master
   * - moved
     - same name and master, other location or orientation

A cell that is both resized and moved counts once. The share is the sum over
the frozen count. The development copy of the database has 69,396 instances
(280,463 components less 211,067 fill cells), so a round may change up to
2,081 of them.

A round
-------

``eco/round.tcl`` runs one round in one session of the layout tool:

1. Read the database that the round starts from and both modes' constraints
   with ``PERIOD`` at 8.695, then the parasitics of that database, one copy
   per corner (see below).
2. Note the master, place and orientation of every instance, remove the
   fill cells, and mark the wires of every clock net fixed, so that the
   routers leave them. A clock net is freed only where the round changes it:
   a pin on a changed cell, or a new diode.
3. Start an incremental global route with the layer adjustments of the
   flow's global routing.
4. Repair slew and capacitance with the margins of the flow's routed repair
   (10% and 15%).
5. Give a clock-tree buffer the next larger size where a pin of its net is
   over the clock-path transition limit. A gate, or a buffer that is already
   the largest, is left and reported, and step 12 then stops the round.
6. Repair setup with a margin of 0.05 ns, then hold with a margin of
   0.05 ns, by sizing, buffering and moves only: no pin swaps, cloned gates,
   rebuilt logic, removed buffers or changes to the clock tree.
7. Lock every placed cell that the repairs did not touch, run detailed
   placement, and set them back to placed. Only added, resized and moved
   cells can move.
8. Take the wires off every net on a changed cell, end the incremental
   global route, and route in detail.
9. Put a diode beside every gate pin within 10% of a cumulative antenna
   limit and route its net again, then check antennas, and repair and route
   again up to three times. The clock nets' wires are then marked routed
   again.
10. Place fill, connect the supplies, check placement and the grid.
11. Write the database, DEF, the netlist without and with fill cells
    (``damodar_acr.v`` and ``damodar_acr_physical.v``), the SDC of each mode,
    and the SPEF from the same extraction as the flow's finish step. Report
    the timing of every scene on that SPEF.
12. Check every pin on a clock net against its slew limit in every scene of
    that SPEF. A round with a pin over the limit stops and deletes its
    database, netlists and parasitics.

The setup margin covers the difference between our reading and sign-off's.
On the 111 MHz database the scaled layout extraction read the worst setup
slack at slow 0.065 ns below sign-off's, and after the first development round
0.005 ns above it. Hold at fast was within 3 ps both times.

Parasitics per corner
~~~~~~~~~~~~~~~~~~~~~

The layout flow extracts once, with nominal RC. Sign-off scales the
capacitance of its extraction by 1.12 at slow (maximum RC) and 0.88 at fast
(minimum RC). ``flow/common.tcl`` writes a copy of the SPEF for each corner
with its ``C_UNIT`` scaled by the same factor and reads it into that corner's
scenes. Without this step the 111 MHz database read 0.66 ns of setup slack,
against 0.364 ns at sign-off.

Diagnosis
---------

``eco/diagnose.tcl`` reads a routed database and its SPEF the same way, and
lists the 20 worst endpoint groups of functional setup at slow. Bit indexes,
generate indexes and synthesis cell tags are taken off the endpoint names,
so a bus, or one register of all 48 flows (``u_flowtable.flow_gen[*].fill[*]``),
counts as one group. For the worst path of each group it gives:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Column
     - Meaning
   * - ``ends``, ``fail``
     - endpoints of the group among the 5,000 worst of each path group, and
       those with negative slack
   * - ``data_ns``
     - launch clock to data arrival, with an SRAM's clock-to-output
   * - ``levels``
     - logic cells on the path, buffers and inverters not counted
   * - ``path_um``, ``hop_um``
     - Manhattan length of the path from pin to pin, and its longest hop
       from a driver to the next pin
   * - ``sram_ns``
     - clock-to-output of an SRAM that starts the path
   * - ``skew``
     - capture less launch clock arrival, both late (setup gains)
   * - ``cause``
     - the first that applies: ``multiply`` (start or end in the loop
       filter's partial products or final add), ``SRAM clock-to-output``
       (half or more of the data time), ``wire length`` (a hop over 400 um or
       a path over 1,500 um), ``logic depth``

It then lists the 20 worst hold groups at fast in each mode with their skew
(both early, hold loses what setup gains), the slew, capacitance and fanout
violations at slow and fast, and the ten clock-tree pins with the slowest
edges at slow. The first lines give worst and total negative slack of every
scene.

The diagnosis decides what a round should carry. Wire length calls for
buffering or a larger driver, logic depth for sizing, and a group whose
capture clock is late against its launch for a clock-buffer size. An SRAM
read or the multiply that fails by more than sizing can give back cannot be
mended within these rules and has to be reported.

Make targets
------------

``tools/eco.mk`` holds the targets. Its inputs are the frozen database
(``ECO_BASE``, by default the first stepping's database in ``build/close111``:
``9_finish.odb`` and ``final/``) and committed files. Everything it writes is
under ``build/eco/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - What it does
   * - ``make diagnosis``
     - diagnosis of the frozen database at 8.695 ns, in
       ``build/eco/round_1/diagnosis.rpt``
   * - ``make eco``
     - every round, each after the diagnosis of its input and the count of
       the round before, then ``build/eco/final/`` with the file names of
       ``build/pnr/final/`` (DEF, netlist, SPEF, both SDC files, the GDS merged
       as the flow merges it) and its diagnosis
   * - ``make eco-check``
     - the count and the equivalence proof of every round
       (``round_N/count.rpt``, ``round_N/equiv/passed``)

``ECO_ROUNDS`` sets the number of rounds (2 for revision B). Round ``N`` reads
round ``N-1``'s database and SPEF and writes ``build/eco/round_N/``. To work on
another copy of the database, give its folder, for example
``make eco ECO_BASE=build/eco_dev_base``.

A round that goes over 3% stops at its count, and nothing after it is built.
It is then split: ``setup_share`` in ``eco/round.tcl`` gives the round a
share of its failing setup endpoints, worst first, and ``ECO_ROUNDS`` adds the
round that takes the rest.

Sign-off
--------

``signoff/damodar_acr_b_115.toml`` signs off the ECO database of revision B.
It includes the same limits and power files as the first stepping, times the
functional mode with ``PERIOD`` at 8.695, and reads ``build/eco/final``. Its
``[frozen]`` table starts from the first stepping's database
(``build/close111/final/damodar_acr.def``) and keeps logic, pins, pin order,
outline and the clock tree. A goal holds ``period_ns`` to 8.695 at
most, so a database timed at 9.009 ns cannot pass. The clock-tree slew that
sign-off does not measure at slow is measured by the project's own clock
report on the ECO database::

    make clock-report CLOCK_DEF=build/eco/final/damodar_acr.def \
        CLOCK_SPEF=build/eco/final/damodar_acr.spef CLOCK_DIR=build/eco/clock

The runs and their figures are recorded in *ECO to 115 MHz, development
run*.

Closure rounds of the first stepping
------------------------------------

The flow's own repairs time the layout with lighter parasitics than
sign-off's, so the routed database can still miss a limit or a hold margin
that sign-off's parasitics show. Revision B's routed layout in release 1.1
met setup at 9.009 ns by 0.39 ns, but four nets were over their capacitance
limit, eight nets into SRAM inputs needed sharper edges, and 95 endpoints met
hold by too little to cover coupling; in release 1.2 it missed setup by
0.284 ns on one endpoint, which the first round closed. ``make close-111`` runs the same round script on
the routed database at 9.009 ns, with ``ECO_BASE=build/pnr`` and
``ECO_DIR=build/close111``, for four rounds. Each round is counted and proved
equal to the layout's netlist like an ECO round. The hold buffers and the
rerouting of a round can move its worst setup slack by a few tenths of a ns
either way (run ``rel12``: +0.393, then +0.136, +0.229, +0.229 and
+0.229 ns; run ``rel14``: -0.284, then +0.086 in all four rounds), so the
round that ends with the best worst setup slack at slow is copied to
``build/close111/final`` (``kept_round.txt`` names it). That is the first
stepping's database, which ``signoff/damodar_acr_b.toml`` signs off and from
which the second stepping's ECO starts. The second stepping's final database
is chosen from its rounds the same way.


The derivative's routing stage closes most of this gap itself. Its routed
repair times the wires of paths near the target with 12% more capacitance
and keeps 0.11 ns in hand, and it then reads copies of its extraction scaled
per corner, as the rounds do, and repairs what still fails a few cells at a
time. On the derivative's final outline the routed database then read
+0.099 ns at 9.009 ns with sign-off's parasitics, where the nominal repair
alone had left -0.470 ns, and its closure rounds changed 55, 1, 1 and 0 cells
(``runs/derivative.rst``). The 48-flow block keeps release 1.3's routing
stage. The derivative's second stepping takes up to four ECO rounds, under
the same rules.
