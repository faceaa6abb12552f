ECO to 115 MHz
==============

The second stepping is the frozen 111 MHz database (run ``closure5``, commit
of "Start and end every scan chain on a free-running flop") taken to 8.695 ns
by one timing ECO round, ``make eco eco-check`` with the default
``ECO_BASE=build/pnr``. The rules, the instance count and the round procedure
are in *Timing ECO of the second stepping*.

Diagnosis
---------

Read with the ECO's own timing at 8.695 ns (the layout's extraction with
sign-off's slow and fast scaling of its capacitance), the frozen database
misses setup at slow by 0.178 ns at 74 endpoints, TNS -4.823 ns, and meets
hold at fast by +0.078 ns. Scan shift has 1.476 ns of setup to spare. The
worst groups are all in the flow table, and all are wire-bound:

.. code-block:: text

   group                               worst_ns  ends fail data_ns levels path_um hop_um  skew  cause
   u_flowtable.flow_gen[*].fill[*]       -0.178   541   60   7.484     22    5383   1363 -0.205  wire length
       from u_flowtable.flow_gen[4].play[0]$_DFFE_PP0P_/Q
   u_flowtable.flow_gen[*].play[*]       -0.138   961    1   6.733     19    4504   1070 -0.930  wire length
       from u_playout.skid_count[1]$_DFF_PP0_/Q
   u_flowtable.decision_fill_error[*]    -0.096    15    3   7.839     25    6182   1363  0.290  wire length
   u_ingress.wr_valid                    -0.077     1    1   6.772     16    7604   1345 -0.502  wire length
   u_flowtable.flow_gen[*].miss[*]       -0.036   601    6   6.828     16    7373   1579 -0.689  wire length
   u_flowtable.flow_gen[*].slots[*]      -0.017  5649    2   6.822     14    9481   1579 -0.619  wire length
   u_flowtable.flow_gen[*].timer[*]      -0.016   655    1   6.981     18    7288   1579 -0.499  wire length

The play-point and fill paths cross from one flow's state to the
decision multiplexer and back, hops of 1.1 to 1.6 mm. The capture clock of the
per-flow state comes 0.2 to 0.9 ns late behind its gate, which costs setup on
the paths that launch from free-running flops (``u_ingress``,
``u_playout``). No path is an SRAM read or the multiply.

Round 1
-------

The round's slew and load repair sized 3 cells and added 3 buffers. One
clock repeater, ``wire35768``, had a pin over the clock-path limit and was
made a ``sg13g2_buf_4`` from a ``sg13g2_buf_2``. Setup repair (0.05 ns margin,
sizing and buffering only) resized 28 cells on the failing paths, and hold
repair resized 5 and added 55 hold buffers. Detailed placement with every
other cell locked moved none of the old cells.

.. list-table::
   :header-rows: 1

   * - State
     - WNS, slow (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
     - Added
     - Resized
     - Moved
     - Share of 71,516
     - DRC
   * - Frozen database at 8.695 ns
     - -0.178 (74 endpoints)
     - -4.823
     - +0.078
     -
     -
     -
     -
     - 0
   * - Round 1, ECO's timing
     - +0.036
     - 0
     - +0.090
     - 58
     - 37
     - 0
     - 0.13%
     - 0
   * - Round 1, sign-off (run ``eco115_2``)
     - +0.067
     - 0
     - +0.084
     -
     -
     -
     -
     - 0

The router left no violation, and the antenna check found none. Global
routing of the touched nets left no overflow over the real capacity. The
round's count (``round_1/count.rpt``) passed, with macros, pins and clock
nets unchanged apart from the one resized repeater, and the equivalence
checker proved the round's netlist equal to the frozen one
(``EQUIVALENT (exit 0)``, register by register, ``scan_en`` held at 0).

Sign-off
--------

The whole sign-off of the round's database (run ``eco115_2``, 7 cores,
28 minutes beside the 111 MHz run) passed 27 checks and failed three:

.. code-block:: text

   PASS  slack        setup/func/slow_1p08V_125C 0.067305 ns, from u_playout.skid_count[1]
                      hold/func/fast_1p32V_m40C 0.084407 ns
   FAIL  frozen       fail clock_tree: 1 changes: wire35768 (was sg13g2_buf_2 ... is sg13g2_buf_4 ...)
   FAIL  power        fail period/clk_core: the workload test=workload runs clk_core at 9.01 ns,
                      and the mode func signs it off at 8.695 ns
   ERROR ir           the workload's power is not known
   figures: period_ns=8.695 setup_slack_ns=0.067305 hold_slack_ns=0.084407 cell_area_um2=1.2495e+06

The frozen check counts the resized clock repeater, which the rules allow,
so the configuration lists it under ``except`` with its reason. The power
workload now passes the bench the second stepping's period. Run
``eco115_3`` repeated the three checks on the same database:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  power        4 of 4 items passed (38.10 mW on the workload at 8.695 ns)
   PASS  ir           drop/VDD 0.076583 %, drop/VSS 0.062917 % (at most 3)

The own checks on the ECO database (scan shift, four-state reset check,
clock report at every corner and mode, floorplan check) run in
``make signoff``; see the release record.

Development run
---------------

Before the 111 MHz database was frozen, the same scripts ran on an earlier
copy of it (``ECO_BASE=build/eco_dev_base``), to prove the machinery. One
round took setup at slow from -0.015 to +0.117 ns with 80 added and 31 resized
instances (0.16% of 69,396), and sign-off's timing checks read +0.112 ns setup
and +0.093 ns hold. Each own check of the ECO was then seen to fail on a bad
input: a DEF with 2,200 cells shifted one site (3.17%, ``COUNT FAIL``), a DEF
with one SRAM moved (``FAULT macro ... moved``), a netlist with one
``sg13g2_nand2_1`` made a ``sg13g2_nor2_1`` (``NOT-EQUIVALENT``), and a
diagnosis without its SPEF (exit 1). That copy's clock tree had one gate pin
at 1.024 ns, which the rebuilt tree of the frozen database removed.
