Fallback words, register-port reset and hand-off constraints
============================================================

Release 2.2 mends three faults of the RTL and one of the hand-off
constraints, and lays both products out again in both steppings. This record
gives the faults as they were seen, the runs that showed them and the runs of
the new layouts. The rules that the design now meets are in the specification
(*Holdover and slot arbiter*, *Register-port reset alone*) and the
integration notes (*Hand-off views*).

The faults
----------

Each RTL fault has a phase of its own in an existing run of the testbench.
Every phase was run on the RTL of release 2.1 (``rtl/`` of commit
``110c50a``) with the new testbench, and fails there. The first error of
each, at 48 flows and 9.009 ns unless stated:

.. code-block:: text

   holdover, stale word (case A):
   ERROR at 143858000 ps, core cycle 15967: flow 47 fallback word 3ffff980, expected 40001ac0 (history 2)
   holdover, word formed without history (case B), cycle 16179:
   flow 47 fallback word 00000000, expected 40001c00
   holdover, flow 47 stopping among busy flows, cycle 31411:
   flow 47 got no fallback word within 5001 cycles of its last packet among busy flows
   csr_reset, rst_csr_n falling over the core's restart of a held GAIN write:
   ERROR at 170627000 ps, core cycle 18938: NOMINAL reads f55b5c37 after a register-port
   reset 20.2 ns after the core release, expected 0: the new request was taken

At 64 flows the same phases fail at cycles 16,895, 17,111 and 37,121, and
csr_reset at cycle 19,848; at 8.695 ns at cycles 16,184, 16,403, 31,777
and 19,654. In the register-port phase the fall of ``rst_csr_n`` sweeps 0.2
to 80.2 ns after the rise of ``rst_core_n`` in 1 ns steps. Rounds 20.2 to 26.2
fail at 9.009 ns and 19.2 to 29.2 (except 28.2) at 8.695 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Cause
     - Mend
   * - A fallback formed for a holdover that has ended is sent in a later
       one, and a word formed without history leaves as 0
     - The flow table kept a fallback whenever ``HOLDOVER`` was set, and the
       holdover unit went on with a flow after its holdover ended.
       ``decision_nominal`` came from the history count at the slot.
     - Every accepted packet and disable is registered at edge 1 with its
       flow. The unit drops its flow at the next edge and masks its slot
       request in that cycle. A take from a one-cycle-old offer whose
       holdover ended is dropped. The unit passes "no history" with the word.
   * - A flow in holdover waits for ever behind lower flows
     - Fixed priority, lowest waiting flow first
     - Round robin after the flow taken last. Longest wait
       ``FLOWS x (FLOWS + 56) + 7`` cycles
   * - A register-port reset loads a request offered during it into the
       holding registers, under a core that is copying them
     - ``accept`` had no term for the ``clk_csr`` reset
     - ``accept`` also needs the synchronized ``csr_rst_n``
   * - The delivered SDCs of both products and steppings leave ``scan_en``
       free
     - The closure and ECO round script freed ``scan_en`` for its repairs and
       wrote the SDCs without holding it again, and the views copied them
     - Every stage frees it only around its repair commands and writes SDCs
       through one procedure that stops if it is free. The views check each
       SDC's case analysis against the mode's constraints

With the mended RTL the three phases pass on both products at both periods.
The flow that stops among busy flows got its word 165 cycles after its last
packet at 48 flows and 151 at 64, against bounds of 5,001 and 7,689. The held
GAIN write was performed in 61 of the 81 register-port rounds and dropped in
the rest, and ``NOMINAL`` never changed.

The views check, ``scripts/check_case_analysis.py``, run on the views of
release 2.1's 48-flow block rebuilt from ``110c50a`` (run ``base``):

.. code-block:: text

   case analysis: build/views/111/damodar_acr_func.sdc differs from constraints/damodar_acr.func.sdc, ...
     missing: port scan_en held at 0 (constraints/damodar_acr.func.sdc:19)
   case analysis: build/views/111/damodar_acr_shift.sdc differs from constraints/damodar_acr.shift.sdc, ...
     missing: port scan_en held at 1 (constraints/damodar_acr.shift.sdc:14)

The 115 MHz SDCs failed the same way. The check passes on copies with the
line put back and fails on one with ``scan_en`` at the wrong value. One round
of the mended round script on that database at 8.695 ns made the same 82 cell
changes as the old one. Its worst setup and total negative slack moved by
1 ps, because the kit's scan flop has no conditions on its timing checks, so
in the layout's timer the case analysis changes only the written files.

Synthesis
---------

The mended RTL synthesizes to 55,318 cells at 48 flows (55,553 before) with
10,903 flops (10,900) and 943,282 um2 of cells (947,822), and the layout
estimate meets 9.009 ns with 0.03 ns to spare (0.14 ns before). The new
paths are not among the 5,000 worst endpoints. A first version registered
the history count with the round-robin offer, and that path was 1.44 ns short
before layout. The count is now read at the take from the registered flow.
The derivative synthesizes to 68,400 cells (67,968) and 1.143 mm2 as before.

Layouts
-------

All runs are ``make`` with ``THREADS=8`` from the flow of their commit. Slacks
are the flow's own, at slow with sign-off's parasitics, after the closure
rounds (111 MHz) or the ECO rounds (115 MHz).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - 48 flows, 111 / 115 MHz (ns)
     - Derivative, 111 / 115 MHz (ns)
   * - ``lay2``
     - New RTL, ``scan_en`` held outside the repairs
     - -0.063 / -0.377, the ECO rounds change no cell
     - +0.059 / +0.059
   * - ``lay3``
     - Holdover sum register held beside the read flops
     - +0.157 / +0.051
     - +0.108 / +0.056
   * - ``lay4``
     - Antenna repair with a 10% ratio margin in every round
     - +0.157 / +0.051
     - +0.108 / not run
   * - ``lay5``
     - A diode beside every gate pin within 10% of a cumulative antenna
       limit in every round
     - +0.120 / +0.040
     - +0.105 / +0.062

In ``lay2`` the 48-flow block missed on one group at both periods:

.. code-block:: text

   group               worst_ns  ends  fail  data_ns  levels  path_um  hop_um   skew
   u_holdover.sum[*]     -0.377    44     6    6.754      35     1983     848  -0.389
       from u_holdover.read_word[4]$_DFF_P_/Q

The 35-bit add runs from the history SRAM's read flops, held at its pins
(y 257 to 268 um), to the sum register, which the placer put beside the
ingress (y 1,527 to 1,588 um). The read flop's Q drove 0.34 pF (1.09 ns) and
a buffer another 0.36 pF before the adder, and the read flops' late clock
branch cost 0.389 ns of skew. In release 2.1's layout the skew went the other
way (+0.07 ns) and the path passed. The ECO rounds' repair found no step
worth its area and changed nothing. In ``lay3`` each sum flop
is held two rows beyond the read flop of its bit through global placement,
and the group leaves the 20 worst.

Sign-off of ``lay3`` (``signoff run`` on each first stepping, outside
``make signoff``) passed every check of the 48-flow block except ``frozen``,
whose start DEF had not been built yet, and ``record``, whose figures were
release 2.1's. The derivative's failed ``antenna`` as well:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net12401 on Metal3 at
           u_acr.u_jbuf.bank_gen[2].u_sram.u_macro/A_ADDR[8] (ratio 201.93, at most 200.00)

The router's own check counts 198.89 for that net on the same database, and
the rounds repaired only what it found. The sign-off command counts 12.78 of
Metal2 area ratio where the router counts 1.82, since the wire ends in the
SRAM pin's Metal2 patch. In ``lay4`` every round first ran the antenna repair
with a 10% ratio margin. It added 56 diodes in the 48-flow block's first
closure round and 66 in the derivative's (251 at a 30% margin), none of them
on that net, whose limit is the cumulative one, and ``signoff run --only
antenna`` failed on it again at 201.93. In ``lay5`` every round reads the
router's ratios of every net and places a diode beside each gate pin whose
cumulative ratio lies within 10% of its limit: 100 pins in the first closure
round of each product and none in later rounds. The antenna check then
passes on the derivative's first stepping, and the slacks move by at most
0.037 ns.

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Product
     - Release 2.1
     - ``lay3``
     - Release 2.2 (``lay5``, ``rel22``), 111 MHz
   * - 48 flows
     - 52.98% (1,249,806 um2 of cells)
     - 53.02% (1,252,288 um2)
     - 53.03% (1,252,943 um2), 1,608 um2 over 53%
   * - Derivative
     - 52.95% (1,558,316 um2)
     - 53.25% (1,578,943 um2)
     - 53.26% (1,579,523 um2), 17,894 um2 over 53%

The sign-off command reports the same utilization. A rebuild of release
2.1's derivative on this machine (run ``base``) gives 52.95% again, so the
growth comes from the new netlist and placement, not from the machine. It
arises at placement and in the clock-tree stage's repairs and does not follow
any one change: the derivative's placed area rose by 6,300 um2 with the new
RTL alone (``lay2``, 53.38% at the end) and by 23,600 um2 with the sum
register held (``lay3``), whose routed total is 8,000 um2 lower than
``lay2``'s. The antenna diodes of ``lay5`` add about 600 um2. Both products stay within
the floorplan check's band of 51% to 55%, and both stand in
``signoff/pending`` above the specification's 53%. The second steppings are
within 0.002 points of the first.

Mutants
-------

The mutation runs of ``lay3``'s sign-off with the bench of that time left
four new survivors in the fallback offer, two on each product (48 flows:
``waiting_after`` stuck at 1, and one flow's waiting flag dropped at its next
gated edge; derivative: one flow never chosen on a wrap, and bit 2 of the
chosen flow inverted). Three phases now check the order of the words, and
copies of the RTL with each mutation fail them. In run ``rel22`` the mutants
caught were 100% of all and 90% of control logic on the derivative
(survivors 107 and 108, as in release 2.0) and 90% and 90% on the 48-flow
block (survivors 9, 14, 15 and 95, as in revision B, and 109, new). Mutant
109 sets a flow's waiting flag on a clean start and changes the order of
words after a re-enable. A phase added after ``rel22`` re-enables each flow
between two waiting flows; a copy of the RTL with that mutation fails it
("fallback word of flow 47 where flow 1 was due, after flow 27 was
restarted", cycle 38,695). ``signoff run --only bench,coverage,mutants,gatesim``
on both first steppings with that bench passed, with 90% of all and 95% of
control mutants caught on the 48-flow block and 100% and 90% on the
derivative.

Sign-off
--------

The release run ``rel22`` and CI are recorded in ``runs/release.rst``,
*Release 2.2*. Every sign-off configuration passed. The 48-flow block's own
clock report fails at one tree buffer's input after the first closure round
(0.390 ns at slow against 0.35 ns), and it stands in ``signoff/pending`` with
the utilization of both products.
