Design review
=============

The plan was reviewed before design work, against the requirements alone, by
working concrete cases through it. A second review of the plan added three
cases. Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Events of one flow 8 cycles apart meet on one row at edge 9, where the
       2P read is undefined, and the older event has left the pipeline when
       the younger one merges. At distance 7 the row is stale.
     - high
     - One forwarding rule, with the write register and a two-entry write
       history feeding the merge.
     - ``model/murphi/event_pipeline.m``, ``+test=distance``
   * - 2
     - Two events of one flow 1 cycle apart. The younger computes its transit
       delay against a phase reference that the older has not yet produced,
       and is flagged an outlier. Two cycles apart it is accepted.
     - high
     - No field is consumed at an earlier edge than it is produced. The merge
       fields are produced and used at edge 3, the accumulator at edge 4.
     - ``model/murphi/event_pipeline.m``, ``+test=distance``
   * - 3
     - With eight-word slots a flow of one-word packets holds 250 us, not
       2 ms, and with three-word packets the play point reads a word that was
       never written.
     - high
     - One transfer is one packet of one word, with 64 one-word slots per
       flow.
     - ``+test=sequence``
   * - 4
     - A multi-word packet completes after the play point has passed its
       slot, so the slot turns valid behind the play point and is played a
       lap later.
     - high
     - One-word packets. The flow table alone owns slot bits and play point,
       and the play goes first when both touch one slot at one edge.
     - ``model/murphi/jbuf_sequence.m``, ``+test=sequence``
   * - 5
     - A flow with two history entries goes silent, and the fallback averages
       eight entries, six of them never written.
     - high
     - Per-flow history count. Only written entries are used, and
       ``NOMINAL`` when there are none.
     - ``+test=holdover``, four-state reset simulation
   * - 6
     - Packet 8 has transit 100, packets 9 to 16 have 150, threshold 30.
       Packet 17 with 175 is rejected against an aligned-group floor of 100.
     - medium
     - Exact floor over the previous eight packets from pair and four-packet
       minima rings, one read per macro.
     - ``+test=floor``, ``+test=random``
   * - 7
     - At 128 flows the holdover needs 1,024 rows. At 48 flows the slots per
       flow are not a power of two and rows run past 511.
     - medium
     - ``SLOTS`` is the largest power of two at most ``4096 / FLOWS``, and
       ``FLOWS`` is limited to 48 to 64.
     - Elaboration at 48 and 64 flows in CI
   * - 8
     - SRAM input hold is about 1 ns at slow, so about 950 pins miss hold by
       0.75 ns with balanced clocks, and the early-clock limit had the wrong
       sign.
     - medium
     - SRAM clock pins about 0.8 ns early at slow, bounded by ``MEN`` and
       ``WEN`` setup.
     - Post-route timing at slow and fast
   * - 9
     - ``rst_csr_n`` asserts while a request is in the core's synchronizer,
       and the core writes 0 to address 0.
     - medium
     - The ``clk_csr`` holding registers have no reset.
     - ``+test=csr_reset``
   * - 10a
     - A registered ``map_req_ready`` cannot refuse a request in the cycle a
       conflict is found.
     - low
     - Two-entry request skid.
     - ``+test=conflict``
   * - 10b
     - The forced idle cycle caps the event rate at 16/17 under register
       traffic.
     - low
     - Stated. Rates are measured with the register port and holdover idle.
     - ``+test=workload``
   * - 10c
     - The die estimate gave 50.2% over the die, not 53% over the core.
     - low
     - Core derived from 53%, ring added for the die.
     - Floorplan check in CI
   * - 10d
     - A mapper port has 2.74 ns inside at 115 MHz, not 2.8 ns, and the 2P
       512x32 clock-to-output is up to 6.9 ns.
     - low
     - Both figures corrected in the budget.
     - Post-route timing at slow and fast
   * - 10e
     - The 64-bit descriptor could not hold its 68 bits of fields.
     - low
     - Descriptors removed with the one-word packets.
     - None needed, the descriptor no longer exists
   * - 10f
     - Halos were to come from a congestion map that needs them first.
     - low
     - Start values of 20 to 40 um, then adjusted.
     - CI flow through global placement
   * - 10g
     - An event held in a skid could miss the 9-cycle bound.
     - low
     - The event pipeline never stalls, only the payload write waits.
     - RTL assertion of the 9-cycle write-back bound, ``+test=conflict``
   * - 10h
     - The four-packet minimum is a one-cycle loop that the plan did not
       name.
     - low
     - Listed with the phase accumulate.
     - ``model/murphi/event_pipeline.m``, post-route timing at slow and fast

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A flow's packets stop while the mapper plays at a fallback frequency
       20 ppm high. After 60 s the play point is 38 slots ahead, every
       returning packet is late, and the flow plays all ones for good. A
       sender that restarts at another sequence number is locked out the
       same way.
     - high
     - After ``RESYNC`` consecutive late or overrun packets, and on the first
       packet after enable, the flow's slots are cleared and ``PLAY`` is set
       to the packet's sequence number minus ``TARGET``.
     - ``+test=resync``, ``model/murphi/jbuf_sequence.m``
   * - 2
     - All traffic in bank 0. Two reads and four writes meet within four
       cycles, the one-entry hold is full, and a fourth payload whose slot
       bit is already set has nowhere to go. The mapper later gets the
       slot's old data as valid.
     - high
     - A four-entry write queue that holds every transfer accepted before
       ``cls_ready`` falls, and reads that never pass a pending write to
       their own slot.
     - ``+test=conflict``
   * - 3
     - A row write waits for a pipeline slot under full traffic while
       ``clk_csr`` is reset. The host then writes another flow, the holding
       registers load the new values, and the old operation runs with them
       and acknowledges the new request.
     - medium
     - The core copies address and data when it sees the request. The
       holding registers load only outside a ``clk_csr`` reset, and after the
       reset no request is taken until the synchronized core busy is low.
     - ``+test=csr_reset``

Faults found during design
--------------------------

These faults were found after the reviews, by the protocol models, the
testbench or by working cases through the specification. The fixes change the
plan, so they are kept here in the same form. They were not put through a
separate review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The slot at the play point is played while a packet one lap ahead is
       accepted for the same row. Under the plan's plain write-first rule its
       write lands before the delayed read, and the mapper gets the new
       payload (found by the message model).
     - high
     - The age rule: a younger write to the row of a pending read waits for
       that read, and a read takes an older queued write's data.
     - ``model/murphi/jbuf_sequence.m``, ``+test=sequence``,
       ``+test=conflict``
   * - 2
     - A sender restarts at another sequence number. The resync keeps the
       old phase reference, so the phase error stays at the sequence step
       times 65,536 ticks and the integrator runs away.
     - high
     - A resync starts the loop state afresh like a start, keeping the
       history.
     - ``+test=resync``, ``+test=distance``,
       ``model/murphi/event_pipeline.m``
   * - 3
     - A core reset just after the core acknowledges a register access cuts
       the synchronized acknowledge short. ``csr_ack`` followed it down, the
       host started its next request, and the repeated old access answered
       it (found by the testbench).
     - high
     - ``csr_ack`` falls only after the request level has been low for three
       ``clk_csr`` edges with busy and acknowledge low.
     - ``+test=core_reset``
   * - 4
     - After reset in functional mode, ``scan_out`` followed the last flop of
       three chains, which have no reset, so the outputs were unknown where
       the RTL ties them low (found by the four-state reset check).
     - medium
     - Each chain ends in an AND gate with ``test_mode`` in place of the port
       buffer, so ``scan_out`` is low whenever ``test_mode`` is low.
     - ``make xcheck``
   * - 5
     - The top nets of the subtrees behind the per-flow clock gates cross the
       macro rows and route 2.2 times their bounding box, so clock edges
       reached 0.8 to 1.3 ns at gate and buffer pins (found by the clock
       report).
     - medium
     - A clock-path transition limit of 0.35 ns in the constraints, a tree
       builder held to clock wires of 800 um, and a repeater halfway along
       each routed crossing whose edge is still over 0.3 ns.
     - ``make clock-report``, ``runs/clock_tree.rst``
   * - 6
     - The plan's east column for the flow table. Held there, 16,842 nets
       must cross into the column against 9,970 tracks, and global routing
       fails. Held in the west column, the tree starts 6.8 ns short.
     - medium
     - The flow table is placed freely along spine 2 and both columns,
       between its two consumers. Revision B places at a target density of
       0.65, because at 0.45 its larger netlist spread the flow table into
       spine 3 as well, across the jitter-buffer rows.
     - ``runs/flow_table_placement.rst``, ``runs/revision_b.rst``
   * - 7
     - Equal registers in the loop filter: ``select_acc_bypass`` and
       ``select_row[1]``, ``history_address[8:3]`` and ``stage_flow[7]``,
       ``history_time`` and the low half of ``stage_transit[7]``,
       ``map_freq_flow`` and ``stage_flow[8]`` load the same values (29
       flops; synthesis keeps both of each pair on one net).
     - low
     - None. The RTL is frozen and the copies cost 29 of 9,800 flops.
     - ``runs/rtl_equivalence.rst``

Review of revision B
--------------------

Revision B makes each flow's reference advance with the recovered frequency
(specification, *Control law*). It was reviewed against the requirements and
the released specification before the law was written, and the revised
specification was then read by a reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A flow's packets come about 3,500 cycles apart, so the previous ``F``
       has left the pipeline and the row is full. Back to back, ``F`` is
       registered at edge 7 and the reference is needed at edge 3. Using
       ``F`` when it is ready and an older one otherwise makes the reference
       depend on spacing, and five stored steps per flow take utilization
       past 55%.
     - high
     - The step comes from the integrator and the packet's own error
       through fixed shifts, so it is ready at edge 4, and it moves the
       reference one packet later at every spacing. One pending step of 17
       bits per flow is kept in flip-flops (816 at 48 flows). At distance 1
       the merge forms the reference from the previous packet's registers.
     - ``model/murphi/event_pipeline.m`` at distances 1 to 10,
       ``+test=distance``
   * - B2
     - At +50 ppm ``t`` falls while the fill rises. Release 1.0 added
       ``pe = t - ref`` and the fill term under one gain, so the two pulled
       ``F`` in opposite directions.
     - high
     - ``pe = R - t`` and ``fe = (s - PLAY) - TARGET`` both rise for a fast
       sender and both raise ``F``.
     - tracking cases at +50 and -50 ppm (``make tracking``),
       ``+test=tracking``
   * - B3
     - A flow settled at +50 ppm resynchronizes, release 1.0 clears the
       integrator, ``F`` drops by 50 ppm and the fill drifts while the loop
       reacquires.
     - medium
     - A resync restarts the reference, ``n`` and the rings and keeps the
       integrator. With ``KP = KI`` and the distance-based fill error the
       next word stays at the settled mean.
     - resync case (next word -0.014 ppm), ``+test=resync``
   * - B4
     - A reference moved by the sequence step times the correction applies
       65,535 corrections to a reorder read as unsigned, and a step of
       -17,536 after a 1.5 s silence.
     - medium
     - The reference moves once per accepted packet, and the packet that
       ends holdover restarts the reference and drops the pending step.
     - reorder and loss in every tracking case, holdover case at +50 ppm,
       ``+test=holdover``
   * - B5
     - With the reset gains and ``NOMINAL`` at 0 the targets cannot be met,
       and no traffic profile, settling rule or step offset was given.
     - medium
     - The specification names the operating gains (``KP = KI = 0x0010``),
       and the tracking cases fix the traffic, the settling rule and the
       step.
     - ``model/tracking/cases.txt``, ``make tracking``
   * - B6
     - Whole ticks move the reference in steps of 15.3 ppm.
     - low
     - The reference has 8 fraction bits, and a step unit is 0.06 ppm.
     - worst window -0.233 ppm in the tracking cases
   * - B7
     - A new one-cycle loop could exceed the accumulate loop, which has
       0.30 ns of slack at 8.695 ns.
     - low
     - The reference loop at edge 3 is one 32-bit subtract with a flow
       compare and a 2:1 select. The step and the next reference at edge 4
       add one adder after the bypass, outside any loop.
     - post-route timing of the revision-B database
   * - B8
     - Run past the cases' 2,000,000 packets, the fill of a 0 ppm flow leaves
       ``TARGET`` +- 8 after 20,000,000 packets and the flow resynchronizes
       after 33,000,000 (+50 ppm: 26,600,000). The reference and the play
       point integrate the same frequency separately, and loss, the window
       bias and rounding ramp the fill between them.
     - high
     - The reference also moves by ``pe >>> 10``, which ``F`` does not
       carry, so it is pulled onto the arrivals and the fill error has to
       average 0.
     - cases of 60,000,000 packets at 0 and +50 ppm (``make tracking``)
   * - B9
     - A reference restarts on packet 0, which no outlier test covers. When
       it is one of the 1% that come 8 intervals late, the fill settles
       about 7.5 slots low and stays there (fill 17 to 24 after a start).
     - medium
     - The pull above removes the offset within about a million packets.
     - a case whose first packet is 8 intervals late (``make tracking``)
   * - B10
     - ``F = NOMINAL + (c << 6)`` is right only for ``NOMINAL = 2^30``. At
       ``0x3000_0000`` and +50 ppm the flow runs dry and resynchronizes.
     - medium
     - ``F = NOMINAL + ((c * NOMINAL) >>> 24)``, a multiply at edges 5 and 6
       in place of release 1.0's gain multiplies.
     - a case at ``NOMINAL = 0x3000_0000`` (``make tracking``)
   * - B11
     - The interface's sequence rules still said that a resync starts the
       loop state afresh, which would clear the integrator, against the
       specification.
     - medium
     - The interface now says that a resync keeps row word 0.
     - ``+test=resync``
   * - B12
     - At edge 3 the reference at distance 1 passes a 2:1 select of the
       pending step, a 32-bit subtract, the phase-error subtract and the
       ``e + KI * fe`` add, three carry chains in one cycle.
     - low
     - The phase error is one three-input adder on the previous reference,
       the pending step and the transit delay, with the select one cycle
       ahead, so two carry chains remain. Judged by timing at 115 MHz.
     - post-route timing of the revision-B database

Review of the 64-flow derivative
--------------------------------

The derivative ``damodar_acr_f64`` sets 64 flows on the revision-B RTL
(specification, *Products*). Its plan was read against the requirements by
a reviewer who had no part in it, with the released specification, floorplan
and run records as facts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The only 64-flow layout on record read -2.31 ns and -7,660 ns TNS at
       global route after repair, against -0.36 ns at 48 flows on the same
       flow, failing on the flow table's play decision into every flow's
       fill. The flow-table flops grow by a third while each die side grows
       about 4%.
     - high
     - The 64-flow netlist goes through the released flow before the outline
       is fixed, judged at placement and global route (within 5% of the
       period) and on the routed database at 8.695 ns with sign-off's
       parasitics (no worse than -0.26 ns). A miss is mended in the RTL.
     - the gate runs in ``runs/derivative.rst``, and the derivative's
       sign-off at both steppings
   * - D2
     - Spare scan flops left off the chains make the chained-flop count
       differ from the scan-flop count, which the floorplan and scan check
       rejects, and a fix that used one would leave it out of scan. Hanging
       its clock on a full leaf breaks the tree's fanout rule and the second
       stepping's frozen clock tree.
     - high
     - Spare flops are stitched into the chains and clocked from the tree as
       ordinary leaf sinks before the tree is built, D tied and Q feeding only
       the chain.
     - the scan shift simulation through every chain and the floorplan and
       scan check on both derivative databases
   * - D3
     - A cluster with its ties is about 250 um2, so covering every cell within
       150 um takes 100 to 200 clusters, 2 to 3% of the cell area, and a
       two-leg detour costs 0.2 to 0.5 ns at slow on drive-1 gates.
     - medium
     - Gates at drive 2, the area counted in the outline, and the grid pitch
       derived from the detour cost with the slack that a fix needs.
     - the floorplan document (*Spare cells*) and the floorplan check's count
       of clusters and their spacing
   * - D4
     - Rows 384 to 511 of every macro belong to flows 48 to 63, which no
       48-flow traffic reaches, and bank 7 is never filled at 64 flows.
     - medium
     - The derivative's traffic covers flows 48 to 63, and one run fills bank
       7 through flows 7, 15, ... 63 at 64 slots each.
     - the derivative's bench runs against the reference model
   * - D5
     - The event-pipeline protocol model already takes 256 to 260 s of its
       300 s at two flows, CI would grow to 25 to 30 minutes with a second
       product, and the bench top instantiates the 48-flow block.
     - low
     - The model does not depend on the flow count and runs unchanged, CI
       carries the derivative's flow and the 48-flow product's function
       checks, and the derivative has a bench top of its own.
     - ``make model`` (last run on release 1.1's RTL, which the derivative
       keeps), the CI run time in ``runs/README.rst``
