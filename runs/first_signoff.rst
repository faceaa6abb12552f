First sign-off of the routed 48-flow layout
===========================================

The layout flow took the 48-flow netlist of the frozen RTL through floorplan,
scan, grid, placement, clock tree, routing, fill and GDS on a refitted outline
(die 3,229.44 x 2,018.52 um). We then ran the whole sign-off on a copy of that
database (``signoff run signoff/damodar_acr.toml -D synth=... -D layout=...``,
run ``full2``, 6 cores, 59 minutes with the kit's extra DRC rules).

Note that the layout scripts of that database were those of the working tree
at the time, between the commits of the layout scripts and their later
changes, so this record stands for the figures and not for a rebuild. The
release run is recorded in ``runs/signoff.csv``.

Result: 28 checks passed, two failed.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  rtl          4 of 6 items passed
           fail registers: 183 of 9730 registers' next states differ from the RTL:
           u_loopfilter.history_write, u_loopfilter.select_acc_bypass, ...
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for damodar_acr
   figures: synth_cells=51371 die_area_um2=6.5187e+06 core_area_um2=6.205e+06
            cell_area_um2=1.2423e+06 power_mw=37.978 period_ns=9.009
            setup_slack_ns=0.36392 hold_slack_ns=0.082953

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.364
     - +0.197
   * - func, typical
     - +1.618
     - +0.180
   * - func, fast
     - +2.059
     - +0.083
   * - shift, slow
     - +15.173
     - +0.197
   * - shift, fast
     - +16.406
     - +0.083

Static IR drop was 0.08% on VDD and 0.09% on VSS, fed at the 420 crossings of
the chip's assumed TopMetal2 rails with the TopMetal1 straps.

The rtl failure was not a logic fault. Synthesis joins equal select and merge
registers of the loop filter and tracker (``select_pair[2]`` with
``select_acc[2]``, for example), and the register-by-register comparison then
finds 30 registers without a partner on each side and cannot prove what they
feed. The equivalence tool proves the synthesized netlist equal to the RTL
(``make equiv``) and the final netlist equal to the synthesized one (the
``equiv`` check passed). We listed the two modules under ``[[retimed]]``, and
``--only rtl`` on the same database then passed, with 70 of 33,936 points
resting on 20,000 random cycles. The record error needs a run with
``--record``.

The project's own checks on the same database (``make own-checks``) passed
the scan shift through all eight chains and the floorplan targets, and failed
on two items that stay open:

- ``scan_out`` is unknown in functional mode after reset in the four-state
  netlist run, because three chains end on data flops without reset
  (``u_jbuf.bank_gen[5].capture[53]``, for example). The RTL ties
  ``scan_out`` low.
- Clock-tree slew at typical is over 150 ps at 20 buffer inputs and 3 clock
  gates, worst 991 ps at ``u_jbuf.bank_gen[4].u_capture_gate.u_cell/CLK``,
  driven over 457 um by one ``buf_16``. sign-off's clocks check, which reads
  register clock pins, passed. Every SRAM clock leads its read flops, by 0.59
  to 1.51 ns at slow (mean 0.82 ns).

Recorded run on the committed scripts
-------------------------------------

The layout scripts were then committed and the flow rebuilt from them; the
routed DEF came out byte for byte equal to the one above. The recorded run
(``--record``, run ``release1``, 10 cores, 17 minutes without the kit's extra
DRC rules, as a release runs them above 10,000 cells) gave:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row damodar_acr:record: remove the row
   SIGNOFF FAIL damodar_acr (not signed off): 29 passed; failed: record

The figures went to ``runs/signoff.csv`` and the stale pending row was
removed.

The flip-flops of the placed design, coloured by unit, show where the flow
table went. Its 5,600 flops did not fit the planned 450 um east column, and
fencing it there made 18,000 nets cross into the column, so the placer is left
to spread it (red) over spine 2 and both end columns. Spine 2 is the
congestion hot spot, and the flow table's decision paths (fill and play point
of every flow, +0.66 ns at the flow's own extraction) are its longest wires.

.. image:: ../doc/images/placement_units.png

A whole run after that (``release2``, 10 cores, 17 minutes) passed every
check of the sign-off command:

.. code-block:: text

   PASS  record       19 of 19 items passed
   SIGNOFF PASS damodar_acr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks (``make own-checks``) still fail on the two items
above, so the design is not signed off.
