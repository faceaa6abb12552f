Closure of the 111 MHz database
===============================

The first sign-off passed, but the own checks failed on ``scan_out`` in
functional mode and on clock-tree slew. This record follows the database
from there to the one that is frozen for the ECO of the second stepping.
Slacks are the sign-off command's unless marked as the flow's.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Record
   * - Each scan chain ends in an AND gate with ``test_mode`` ahead of its
       port buffer
     - three chains ended on data flops without reset, so ``scan_out`` was
       unknown after reset in functional mode
     - this record
   * - Clock-path transition limit of 0.35 ns, and the tree built on clock
       wires of 2.2 times their RC with repeaters over 800 um
     - tree nets that cross the macro rows route 2.2 times their bounding box
     - ``clock_tree.rst``
   * - Slew and load repaired again on the global routes
     - the same detour on signal nets (see below)
     - this record
   * - Flow table placement left to the timing-driven placer
     - regions at either end failed global routing or the tree
     - ``flow_table_placement.rst``

Run ``closure1``
----------------

The database with the scan-output gates and the new clock tree passed the own
checks (scan shift through all eight chains, the four-state reset check, the
clock report at every corner and mode, the floorplan check). The sign-off
command failed five checks:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           fail slew/func/slow_1p08V_125C: 122 pins over; worst
           u_flowtable.flow_gen[3].u_clock_gate.u_cell/SCE 5.456 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer7725/Y
           305.2 fF (at most 300)
   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 17 of 71023 loaded nets have no or partial
           parasitics (unrouted or open?): scan_out[0], scan_out[1], ...
   ERROR power        the parasitics do not fit the layout (instance
                      scan_out\[0\]_gate:X not found)
   ERROR ir           (the same)
   FAIL  record       wire_length_um: 8.9746e+06, recorded as 8.638e+06

Setup was +0.409 ns at slow and hold +0.057 ns at fast.

* The gates were named ``scan_out[N]_gate``, and the brackets in an
  instance name did not survive the parasitics file. The AND gate also drove
  the port directly, where the electrical check wants a buffer. The gates are
  now ``scan_out_N_gate`` and drive the port buffer.
* The ``scan_en`` branch to the clock gates' test enables
  (``rebuffer13591``, a ``buf_1``) drove 8 pins over 2,080 um of bounding box
  and 4,698 um of routed wire. This is the clock tree's detour again, on a
  signal net: slew was repaired at placement on the bounding box and not
  looked at again. The global-route stage now runs the slew and load repair
  on the global routes before its timing repair. It found 115 slew and 167
  load violations there and added 304 buffers, and global-route slack went
  from -1.53 ns (TNS -4.83) to +0.18 ns (TNS 0), the flow's own.

The record row is renewed by the next run.

Runs ``closure2`` to ``closure5``
----------------------------------

``closure2`` (the renamed scan-output gates and the global-route repair)
passed power, IR drop and parasitics, and failed two checks:

.. code-block:: text

   FAIL  electrical   fail slew/func/slow_1p08V_125C: 66 pins over; worst
           u_flowtable.flow_gen[41].u_clock_gate.u_cell/SCE 3.069 ns (at most 2.507)
   FAIL  clocks       fail port_skew/func/slow_1p08V_125C/clk_core: 0.54226 ns (at most 0.5),
           u_flowtable.flow_gen[5].slots[35]$_DFF_PP0_/CLK at 3.748, mean 3.205

* The slow edges were all on the ``scan_en`` tree. Both modes hold
  ``scan_en`` by case analysis, and the repairs take no slew or load on a
  constant net: the flow read 0.63 ns at the pin above, and the buffer in
  front of it (a ``buf_1`` with 0.42 pF) showed no violation at all. The
  stages that repair now free ``scan_en`` in every mode and hold it again for
  their checks.
* The port register was the first flop of scan chain 1, a port register
  because ``scan_in`` is timed in functional mode. It sat behind a flow's
  clock gate, whose branch comes late. Chains now start and end on
  free-running flops: a gated end swaps places with the nearest free-running
  core flop of any chain (9 swaps).
* With the first fix alone (``closure4t``, timing checks only) the clock
  report failed one gate output at 0.403 ns, where a ``sg13g2_slgcp_1`` drove
  its subtree's first buffer 263 um away. The tree's script now moves that
  buffer beside its gate. The same run failed port skew again at 14 ps over,
  on the first flop of another chain, which the second fix cured.

``closure5`` is the whole sign-off of the database that is frozen for the
ECO (7 cores, 29 minutes, beside the ECO's run):

.. code-block:: text

   PASS  slack        39 of 39 items passed
                      setup/func/slow_1p08V_125C 0.16656 ns
                      hold/func/fast_1p32V_m40C 0.077136 ns
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           drop/VDD 0.073833 %, drop/VSS 0.060583 % (at most 3)
   PASS  mutants      28 of 30 caught (3 others proved equivalent, 2 set aside); 19 of 20 caught
   PASS  coverage     lines 98.974 %, branches 98.134 %
   PASS  drc          ran 590 KLayout rules
   PASS  lvs          12 of 12 items passed
   figures: cell_area_um2=1.2489e+06 wire_length_um=8.6456e+06 power_mw=36.875
            period_ns=9.009 setup_slack_ns=0.16656 hold_slack_ns=0.077136
   SIGNOFF PASS damodar_acr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks passed on the same database: scan shift through all eight
chains (1,311 shift edges), the four-state reset check on RTL and netlist,
the clock report at slow, typical and fast in both modes (worst 0.318 ns at
slow in the release run), and the floorplan check.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Failed
   * - ``release2`` (first sign-off)
     - +0.364
     - +0.083
     - none (own checks: ``scan_out``, clock slew)
   * - ``closure1``
     - +0.409
     - +0.057
     - electrical, parasitics, power, IR drop, record
   * - ``closure2``
     - +0.630
     - +0.069
     - electrical, clocks
   * - ``closure5``
     - +0.167
     - +0.077
     - none; own checks pass

Endpoint groups at 8.695 ns
---------------------------

The 20 worst setup endpoint groups of the closed database at 8.695 ns, at slow
in functional mode with OCV and uncertainty, from the ECO's diagnosis
(``make diagnosis``, the layout's extraction scaled to sign-off's slow
corner). A group is one register bus, or one register of every flow.
``levels`` counts logic cells without buffers, ``path`` is the Manhattan
length of the worst path, ``skew`` is capture less launch clock.

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Ends
     - Levels
     - Path (um)
     - Skew (ns)
     - Cause
   * - ``u_loopfilter.stage_acc``
     - +0.301
     - 8
     - 33
     - 633
     - -0.007
     - logic depth (phase accumulate and bypass)
   * - ``u_flowtable.flow_gen[*].u_clock_gate`` enables
     - +0.329
     - 40
     - 16
     - 3,440
     - -1.402
     - wire length, and the gate's early clock
   * - ``map_rsp_data`` outputs
     - +0.364
     - 59
     - 0
     - 1,331
     - 0.004
     - wire length to the east pins (port budget 65%)
   * - ``u_flowtable.flow_gen[*].slots``
     - +0.386
     - 5,483
     - 4
     - 2,102
     - -0.586
     - wire length, ingress decision to every flow
   * - ``u_flowtable.fb_pending_count``
     - +0.412
     - 8
     - 35
     - 2,877
     - 0.020
     - wire length and depth
   * - jitter-buffer SRAM inputs
     - +0.419
     - 78
     - 4
     - 2,921
     - -1.466
     - wire length, and the SRAM's early clock
   * - ``u_flowtable.flow_gen[*].fill``
     - +0.456
     - 535
     - 22
     - 5,891
     - -0.355
     - wire length (play point to fill)
   * - ``u_tracker.merge_outlier``
     - +0.470
     - 2
     - 38
     - 988
     - 0.066
     - logic depth (minimum of eight transits)
   * - ``map_rsp_flow`` outputs
     - +0.516
     - 6
     - 0
     - 1,070
     - 0.003
     - wire length to the east pins
   * - ``u_csr.read_hold``
     - +0.527
     - 25
     - 7
     - 2,828
     -
     - wire length
   * - ``u_flowtable.fb_pending_index``
     - +0.527
     - 6
     - 33
     - 2,884
     - 0.020
     - wire length and depth
   * - ``u_flowtable.decision_fill_error``
     - +0.531
     - 16
     - 25
     - 5,612
     - -0.318
     - wire length
   * - ``u_flowtable.flow_gen[*].timer``
     - +0.533
     - 594
     - 20
     - 7,018
     - 0.383
     - wire length
   * - ``u_loopfilter.stage5_i_high``
     - +0.544
     - 6
     - 27
     - 2,103
     - -0.041
     - multiply
   * - ``u_flowtable.flow_gen[*].miss``
     - +0.550
     - 588
     - 20
     - 6,964
     - 0.493
     - wire length
   * - ``u_flowtable.flow_gen[*].eight``
     - +0.614
     - 64
     - 19
     - 5,023
     - -0.301
     - wire length
   * - ``u_flowtable.flow_gen[*].history_index``
     - +0.637
     - 228
     - 8
     - 3,157
     - 0.179
     - wire length
   * - ``u_flowtable.flow_gen[*].play``
     - +0.639
     - 948
     - 16
     - 5,074
     - -0.133
     - wire length
   * - ``u_loopfilter.stage5_i_low``
     - +0.660
     - 5
     - 29
     - 735
     - 0.186
     - multiply
   * - ``u_loopfilter.stage3_error``
     - +0.701
     - 7
     - 33
     - 728
     - 0.056
     - logic depth

Nothing fails at 8.695 ns. Hold at fast is +0.072 ns (slot bits of the flow
table). The flow table's groups are wire-bound because every flow's state
spans the die (see the flow-table record), the loop filter's are logic depth
and the multiply, as the plan expected, and none is an SRAM read. The
placement and the tree needed no further change for the second stepping.
