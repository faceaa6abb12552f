Surviving mutants of the release run
====================================

The mutant check of the release run caught 28 of 30 mutants drawn over all
modules and 19 of 20 in control logic, so both bars were met. Three mutants
survived, and the check's own equivalence proof decided none of them within
its time limit. We looked at what each one changes at the ports, added a directed step
to the ``holdover`` run, and checked each mutant on a mutated copy of the RTL
with the bench. None of the three can be caught by a test that the interface
allows. Two are equivalent to the design, and the third needs more than 2^26
duplicate packets.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Place and change
     - Effect at the ports
     - Verdict and evidence
   * - 9, all
     - ``acr_playout.v:106``, bit 0 of the 3-bit sum
       ``skid_count_next + map_req_ready`` inverted before the compare
       ``<= 1``
     - None. The compare depends on bits 2:1 of the sum only.
     - Equivalent. Proved on ``acr_playout`` alone, with every input free.
   * - 15, all
     - ``acr_flowtable.v:315``, ``cleaned`` stuck at 0 for
       ``flow_gen[15].holdover`` only
     - None. ``HOLDOVER`` is already 0 whenever a clean start can occur.
     - Equivalent. Proved on ``acr_flowtable`` alone. The new step in
       ``+test=holdover`` checks the same clean start and passes on the
       mutated copy.
   * - 95, control
     - ``acr_csr.v:298``, bit 26 of ``count_dup`` stuck at 0 at the adder
       input
     - ``DUP_COUNT`` falls by 2^26 once it reaches 0x04000000.
     - Not reachable. It takes at least 67,108,864 core cycles and no
       register write can preset the counter.

Mutant 9
--------

``map_req_ready`` is loaded with ``({1'b0, skid_count_next} + {2'd0,
map_req_ready}) <= 3'd1``. A 3-bit value is at most 1 exactly when bits 2 and
1 are 0, so inverting bit 0 never changes the result. For example, a sum of 1
becomes 0 and a sum of 2 becomes 3, and the ready bit comes out the same in
both cases. We read the original and the mutated copy of ``acr_playout`` with
the same reader as the mutant check and proved them equal at every output:

.. code-block:: text

   Found 126 $equiv cells in equiv:
     Of those cells 126 are proven and 0 are unproven.
     Equivalence successfully proven!

As a control, the same script with bit 1 inverted instead fails on
``map_req_ready``. No test is added for this mutant.

Mutant 15
---------

The mutant leaves ``HOLDOVER`` of flow 15 unchanged at a clean start, which is
a write of ``ENABLE`` = 1 to a disabled flow (Interface, section Register
map). The flag never needs clearing there. ``HOLDOVER`` is set only by a
silence expiry, which needs an enabled and started flow. ``ENABLE`` falls only
through a write of ``ENABLE`` = 0, and that write clears ``HOLDOVER`` at the
same edge. A core reset clears both. So ``HOLDOVER`` implies ``ENABLE``. At a
clean start the flow is disabled, so the mutant's path, which takes the
accept, disable and expiry terms, also gives 0.

We checked this with a k-induction proof on a copy of ``acr_flowtable`` at
64 flows, with every input free and the clock gate of each flow modelled as
its enable. The proof asserts, for flow 15, that ``HOLDOVER`` implies
``ENABLE`` and that no clean start meets a term that the mutant would act on.
It passes with both yices and z3 at depth 3:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.

A control copy, in which a disable does not clear ``HOLDOVER``, fails both
assertions at step 4.

The ``holdover`` run now ends with a directed step on flow 15. The flow takes
seven more packets, which write one history entry, and falls silent. It
then gives its second fallback word and is in holdover with ``HISTORY`` = 1.
After that it is disabled and enabled again. ``FLOW_STATUS(15)`` is compared
with the model after each write and must read clean after the enable. No
fallback word may come for four silence periods, because the flow has not
started again. After one packet restarts it, the next fallback must be
``NOMINAL``, which was changed to 0x0BADF00D just before the packet, because
no history entry has been written since the enable. The step adds 14 us of
simulated time to the run. It passes on the real RTL and on the mutated copy.
It does fail on a wider fault of the same branch, with the whole clean start
of flow 15 removed:

.. code-block:: text

   BENCH FAIL: holdover: unexpected frequency word 123133a8 for flow 15

Mutant 95
---------

``DUP_COUNT`` is read-only, wraps at 2^32 and is cleared only by
``rst_core_n``. Writes to it are ignored (Interface, section Register map),
and the ``registers`` run already checks that. The mutant matters only once
the counter has bit 26 set, after 2^26 = 67,108,864 duplicates. It then reads
0x04000000 for one cycle and continues from 0. At most one packet is decided
per core cycle, so a run would need at least 67.1 million core cycles. The
bench simulates about 0.25 million core cycles per second on the RTL (2.3 ms
of simulated time per second), so such a run alone would take more than 260 s.
That is far beyond the 40 s that all runs may take together, and the netlist
and mutant checks repeat every run. No test is added. The same holds for the
upper bits of every other event counter.

Bench and coverage
------------------

``signoff run signoff/damodar_acr.toml --only bench,coverage -j 4`` passed
with the new step:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - With the new step
   * - Runs passing
     - 12 of 12
     - 12 of 12
   * - ``holdover`` run, simulated
     - 233 us
     - 247 us
   * - All runs, wall time
     - 2.0 s
     - 1.7 s
   * - Line coverage
     - 98.974 % (772 of 780)
     - 98.974 % (772 of 780)
   * - Branch coverage
     - 98.134 % (263 of 268)
     - 98.134 % (263 of 268)

On each mutated copy all twelve runs were built with Verilator from the same
files and plusargs as the bench, and all of them passed. The full mutant check
was not run, so the verdicts above come from the proofs and runs in this
record. Because the check cannot finish those proofs, mutants 9 and 15 are
likely to stay survivors of the draw. Gate-level runs were not repeated.

Surviving mutants of revision B
-------------------------------

The mutant check on the revision-B RTL left two new survivors. Neither can
change a port or a register read, so no test was added for them. Both
verdicts rest on the arguments and runs below.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Place and change
     - Effect at the ports
     - Verdict and evidence
   * - 15
     - ``acr_flowtable.v:423``, ``decision_restart`` loses its
       asynchronous reset
     - None. The stale bit reaches only the data registers of an empty
       pipeline slot.
     - Not observable. Argument below, and all twelve runs pass on the
       mutated copy.
   * - 16
     - ``acr_flowtable.v:317``, ``cleaned`` stuck at 0 for
       ``flow_gen[15].holdover`` only
     - None. ``HOLDOVER`` is 0 whenever a clean start can occur.
     - Equivalent. The same mutant as 1.0's mutant 15, proved again by
       k-induction on the revision-B flow table.

Revision B mutant 15
~~~~~~~~~~~~~~~~~~~~

In revision B the packet that ends holdover restarts the reference, so
``decision_restart`` is ``accept & (restart | HOLDOVER)``. Without its reset
the flop keeps whatever it held when ``rst_core_n`` fell, or is unknown after
power-up. The bit is used only in ``acr_loopfilter``. There,
``reference_keep`` is ANDed with ``decision_older1``, and ``step_keep`` and
``select_step_bypass`` with ``decision_accept``. Both of those are held at 0
by the reset, so only ``select_ref_restart`` can take the stale value. This
happens at the first ``clk_core`` edge after the release. At that same edge
``decision_restart`` loads ``reference_restart``, which is 0 because the input
register is still empty (``issue_event`` is 0 from reset). From then on the
mutant and the design match.

For that one cycle ``reference_other`` carries ``{transit[23:0], 8'h00}``
while stage 2 holds no slot (``stage_event``, ``stage_fallback`` and
``stage_row_read`` are all 0). The value reaches ``stage3_ref``, the step and
pending-step inputs, and then ``stage_ref``, ``stage_step`` and
``stage4_step`` of that empty slot. None of them is ever selected. Row, ring
and pending-step writes need ``stage_event[8]``, forwarding needs a
``match``, which needs ``stage_event``, and ``row_rsp_data`` is gated by
``stage_row_read[4]``. The frequency word of the slot leaves with
``map_freq_valid`` low, where the interface leaves data undefined. It is even
the same word, because a core reset clears ``NOMINAL`` to 0 and no register
write can land before ``stage5_partial`` is loaded 4 edges after the release.
This holds in functional mode. With ``scan_en`` high every clock gate is open
and the RTL model of the pending-step file is not meaningful anyway.

We checked this with a copy of the testbench (not committed) that traces
``map_freq_*`` and ``select_ref_restart`` every cycle. It pulses the core
reset while ``decision_restart`` is 1 for the first packet of a flow just
enabled, and then runs random traffic again. On the mutated copy,
``select_ref_restart`` is unknown one cycle after power-up and 1 one cycle
after that reset, and every valid frequency word is the same as on the real
RTL:

.. code-block:: text

   PROBE reset at 1147 with decision_restart 1
   < RAW 1169 valid 0 flow 0 word 00000000 sel 0
   > RAW 1169 valid 0 flow 0 word 00000000 sel 1
   valid words identical: 313

We tried the mutant against the design with the equivalence checker in its
mode for states after reset, but it accepts only a gate netlist as the second
design, and the raw ports can in principle differ while the valid is low. A
proof would need the mutated RTL synthesized with its registers kept and the
frequency word compared only under its valid, so we did not pursue it.

Revision B mutant 16
~~~~~~~~~~~~~~~~~~~~

This is 1.0's mutant 15, two lines further down. Revision B did not change
how ``HOLDOVER`` is set or cleared. It is set only by a silence expiry,
which needs ``counting`` and so ``ENABLE`` = 1, and every write that clears
``ENABLE`` is a disable that clears ``HOLDOVER`` at the same edge, with
priority over an expiry. So ``HOLDOVER`` implies ``ENABLE``. A clean start
needs ``ENABLE`` = 0, so the flag is already 0, and on the mutant's path
``accepted``, ``disabled`` and ``expired`` are all 0 and the flag stays 0. The
new use of ``HOLDOVER`` in ``reference_restart`` does not matter, because the
flag is the same in both designs.

We repeated the k-induction proof on the revision-B flow table at 48 flows,
with every input free and each flow's clock gate replaced by its enable. It
asserts for flow 15 that ``HOLDOVER`` implies ``ENABLE`` and that no clean
start finds ``HOLDOVER`` set:

.. code-block:: text

   summary: engine_0 (smtbmc z3) returned pass for induction
   summary: successful proof by k-induction.

A control copy, in which a disable does not clear ``HOLDOVER``, fails both
assertions at step 5 in a bounded check at 16 flows. The ``holdover`` run already has 1.0's directed step for the
clean start of flow 15. It passes on the mutated copy as expected.

Revision B runs
~~~~~~~~~~~~~~~

Every run of ``design.json`` was simulated with the kit's cell and SRAM
models, ``+period_ns=9.009`` and seed 1, on the RTL and on each mutated copy.
For mutant 15 we tried both readings of a lost reset. In one the flop holds
its value through the reset, and in the other it is a plain clocked flop.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passing
   * - Revision B as is
     - 12 of 12
   * - Mutant 15, value held through the reset
     - 12 of 12
   * - Mutant 15, plain clocked flop
     - 12 of 12
   * - Mutant 16
     - 12 of 12

The testbench is unchanged. The sign-off command's mutant check, Verilator
and the gate-level runs were not repeated.

Survivors on the 64-flow derivative
-----------------------------------

The derivative's configuration draws its own mutants. The first pass of the
derivative's bench caught 26 of 30 over all modules and 17 of 20 in control
logic, with seven survivors (0, 24, 27, 29, 100, 107 and 108). The holdover
run now ends with every flow disabled and read back, with late packets and
eight misses ending in a resync, kept silent with ``SILENCE`` at 0 and then
required to fall back once at 200; the distance run adds a back-to-back
resync case, disabled flows get packets with odd time stamps, and the resync
case covers three bypass depths. Hand-made copies of survivors 0, 24, 27, 29
and 100 fail these runs, and the sign-off command then caught 30 of 30 over
all modules and 18 of 20 in control logic (lines 99.5%, branches 98.9%). Two
stay:

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Place and change
     - Effect at the ports
     - Verdict and evidence
   * - 107, control
     - ``acr_jbuf.v:103``, ``first_valid`` stuck at 1 in
       ``first_valid && first_hit``
     - None. ``first_hit`` resets to 0 and is loaded from the play decision's
       hit, which needs a valid read, so it is 1 only while ``first_valid``
       is 1.
     - Equivalent by that argument. The sign-off command's proof did not
       finish on the whole design, and no proof of our own was run.
   * - 108, control
     - ``acr_loopfilter.v:553``, ``stage_event`` never reset
     - None after a reset of the specified length. The flop shifts
       ``decision_accept``, which is 0 in reset, every cycle, so eight cycles
       of a running clock clear it, and the minimum ``rst_core_n`` is 160 ns
       (18 cycles) with the clock running.
     - Out of reach of any test that keeps to the interface.

Survivors of release 2.2
------------------------

The mutation runs of release 2.2's RTL with the bench of that time left two
new survivors on the 48-flow block (28 and 98) and two on the derivative (16
and 19), all in the fallback offer. Each only changed which flow the holdover
unit takes when, so every word stayed right and the longest wait held. The
holdover run now checks the order of the words, and copies of the RTL with
each mutation fail it (release 2.2's run record and the commit that added
the phases). In run ``rel22`` the derivative keeps 107 and 108 (above) and
the 48-flow block keeps 9, 14 (revision B's 15), 15 (revision B's 16), 95
and one new survivor:

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - Mutant
     - Place and change
     - Effect at the ports
     - Verdict and evidence
   * - 109, control
     - ``acr_flowtable.v:319``, in the clean-start branch of
       ``flow_gen[27]``, ``pending`` set to 1 instead of 0
     - No word: the holdover unit takes flow 27, which is not in holdover,
       and its fallback is dropped at edge 1. But the round robin then
       counts flow 27 as taken last, so after a re-enable of flow 27 two
       flows waiting on either side of it get their words in the wrong
       order.
     - Observable. The bench of run ``rel22`` re-enabled no flow between
       the words whose order it checks. A holdover phase added after that run
       re-enables each flow in turn between two waiting flows, and the
       sign-off command's mutation check with it caught 109 (90% of all and
       95% of control, survivors 9, 14, 15 and 95).
