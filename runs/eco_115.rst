ECO to 115 MHz, development run
===============================

This is a development run of the ECO machinery on a pre-freeze database. It
started from a copy of the routed 111 MHz database taken before the clock
tree, scan ends and flow-table placement were finished
(``build/eco_dev_base``), so its figures show that the rounds work and what
they cost. They are not the second stepping's result. The ECO has to be run
again on the frozen database (``make eco eco-check`` with the default
``ECO_BASE``).

The run was ``make eco eco-check ECO_BASE=build/eco_dev_base`` with one round,
then ``signoff run signoff/damodar_acr_115.toml --only timing`` and
``--only frozen,goals`` on ``build/eco/final``, with ``-D
frozen=build/eco_dev_base/final``. A rerun of the same targets into a second
folder wrote a byte-identical DEF and netlist.

Results
-------

Slack is read at 8.695 ns with the ECO's own timing (the layout's extraction
scaled per corner, as *Timing ECO of the second stepping* describes under
"Parasitics per corner"), setup in functional mode at slow and hold at fast,
and by sign-off where stated.

.. list-table::
   :header-rows: 1

   * - State
     - WNS (ns)
     - TNS (ns)
     - Hold WNS, fast (ns)
     - Added
     - Resized
     - Moved
     - Share
     - Overflow
     - DRC
   * - Development copy, before the ECO
     - -0.015 (3 endpoints)
     - -0.032
     - +0.082
     -
     -
     -
     -
     -
     -
   * - Round 1
     - +0.117
     - 0
     - +0.095
     - 80
     - 31
     - 0
     - 0.16% of 69,396
     - 29 tracks at 27 gcell edges, over the adjusted capacity only
     - 0
   * - Round 1, sign-off timing
     - +0.112
     - 0
     - +0.093
     -
     -
     -
     -
     -
     -

No instance was removed. The count allows 2,081 changed instances a round.

Cause and fix
-------------

The diagnosis of the development copy found three failing endpoints, all in
one flow-table group::

    group                               worst_ns  ends fail data_ns levels path_um hop_um sram_ns  skew  cause
    u_flowtable.decision_fill_error[*]    -0.015    16    1   7.380     24    4887   1457  0.000  0.009  wire length
        from u_flowtable.flow_gen[13].play[1]$_DFFE_PP0P_/Q
    u_flowtable.flow_gen[*].fill[*]       -0.011   550    2   7.396     23    5168   1457  0.000  0.017  wire length
        from u_flowtable.flow_gen[13].play[1]$_DFFE_PP0P_/Q

The path starts at one flow's play pointer and runs 1,457 um from a
``sg13g2_buf_2`` to the selection logic. That buffer drives 0.5 pF with a
1.57 ns edge, and the gate behind it takes another 0.98 ns. The skew of both
groups is under 20 ps, so the clock tree is not at fault, and the next groups
(``slots``, ``response_data``, ``miss``) had 0.35 ns or more. Setup repair
made that buffer a ``sg13g2_buf_4``, which was the only setup change. The
endpoints now come from another flow's play pointer at +0.117 ns.

The slew and load repair changed 30 cells and added 18 buffers on 15 nets
that were within the flow's margins of their limits (10% of slew, 15% of
capacitance). Hold was met everywhere (worst +0.082 ns into the loop-filter
SRAM data pins), but the hold repair padded 80 ends that the router reads as
close for coupling, with 62 buffers. Detailed placement moved nothing, since
every new cell was placed on a free site. The wires of the 53 nets on changed cells were taken
off and routed again, with the new nets of the added buffers. The router's last iteration left no violation, and its own pass
bridged two antenna faults, so the antenna check found none.

Equivalence and counts
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Count of round 1 against the development copy
     - 111 changed (80 added, 31 resized), 0.16%, macros, pins and clock
       nets unchanged: ``COUNT PASS``
   * - Equivalence of round 1 with the development copy's netlist
     - ``EQUIVALENT (exit 0)``, register by register, ``scan_en`` held at 0,
       in about 10 s
   * - Count of a DEF with 2,200 cells shifted by one site
     - 3.17%: ``COUNT FAIL``, exit 1
   * - Count of a DEF with one SRAM moved by 4.8 um
     - ``FAULT macro u_holdover.u_history.u_macro moved``, exit 1
   * - Equivalence with one ``sg13g2_nand2_1`` made a ``sg13g2_nor2_1``
     - ``NOT-EQUIVALENT (exit 1)``, the make rule fails
   * - Diagnosis with a missing SPEF
     - exit 1

A second round, run only to try the chaining of rounds, found no setup
failure and padded 25 more hold ends (0.04%). The figures above are of the
single round that ``make eco`` runs by default.

Sign-off
--------

``signoff run signoff/damodar_acr_115.toml --only timing`` gave 8 of 8
checks passed (corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions)::

    figures: period_ns=8.695 setup_slack_ns=0.11193 hold_slack_ns=0.092531 timed_endpoints=54588
    0.1119 u_flowtable.flow_gen[46].play[4]$_DFFE_PP0P_ u_flowtable.flow_gen[4].fill[6]$_DFFE_PP0P_
    0.0925 u_loopfilter.stage_acc[8][29]$_DFF_P_ u_loopfilter.row_gen[0].u_sram.u_macro

Scan shift had +2.441 ns of setup at slow and the same hold as functional
mode. Clock-pin slew at typical read 81.7 ps. ``--only frozen,goals`` passed
the frozen check (logic, pins, pin order, outline, clock tree). Its goals
check failed, because goals need the figures of a whole run.

What failed or was not checked
------------------------------

The project's clock report on ``build/eco/final`` fails at every corner on
one pin that the ECO cannot mend. The clock-gate input
``u_jbuf.bank_gen[4].u_capture_gate.u_cell/CLK`` has a 1,024 ps edge at slow
(limit 350 ps), because it hangs 460 um from a ``sg13g2_buf_16`` that is
already the largest tree buffer, on a 0.52 pF net. A larger edge needs
another tree cell, which the ECO rules do not allow. The ECO's own diagnosis
shows the same pin. Sign-off's electrical check does not report it. This is a
fault of the development copy's tree, and the rebuilt tree of the frozen
database is expected to remove it. No clock buffer was resized in this round.

Not run on the ECO database: the whole sign-off (function, logic other than
frozen, layout, DRC, LVS, power, IR drop, goals and record), the scan shift and
four-state simulations of the round's netlist, and the hand-off LEF and
Liberty views of the 115 MHz database.
