Specification
=============

Damodar-ACR takes pseudowire packets from the packet classifier on the west
edge, keeps each flow's payload in a jitter buffer and plays it to the SONET
mapper on the east edge. From the arrival times it recovers each flow's clock
and sends the mapper one 32-bit frequency word per accepted packet. A register
port on the south edge, in its own clock, configures the block.

One classifier transfer is one packet of one 64-bit word (31.25 us of E1),
with its flow ID, 16-bit sequence number and 32-bit arrival time. Every
transfer enters the event pipeline. The flow table decides whether the packet
is accepted or dropped as late, duplicate, overrun or disabled, and a dropped
packet continues as a bubble. An accepted packet's payload is written into the
jitter buffer, and its transit delay drives a per-flow proportional-integral
loop whose output is the frequency word. When a flow's packets stop, the
holdover unit sends a word averaged from the flow's history instead.

The ports, the register map, the sequence rules and the order of requests
that meet are specified in :doc:`interface`. The timing budget, floorplan,
power grid, clock tree and scan are in :doc:`floorplan`.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Name
     - Value
     - Meaning
   * - ``FLOWS``
     - 48 to 64
     - Number of flows, the one parameter of the top module
       ``damodar_acr`` (48 by default). Every unit takes ``FLOWS`` and
       derives the rest.
   * - ``FLOW_BITS``
     - 6
     - ``$clog2(FLOWS)``, the width of every flow ID.
   * - ``SLOTS``
     - 64
     - One-packet slots per flow, the largest power of two at most
       ``4096 / FLOWS``.
   * - ``SLOT_BITS``
     - 6
     - ``$clog2(SLOTS)``.

``FLOWS`` is 64 because the chip carries up to 63 E1 tributaries of an STM-1.
The requirements accept 48 to 128 flows after trial synthesis, and we support
48 to 64. The upper limit comes from the arrival tracker. The exact floor
needs eight ring entries per flow, and a 512-row tracker macro holds eight
entries for at most 64 flows. The lower limit is the requirements' own.
Across this range ``SLOTS`` stays 64 (``4096 / 48`` is 85), so every flow keeps
64 slots, 512 bytes or 2 ms of E1, and ``seq mod SLOTS`` wraps cleanly with
the 16-bit sequence number. The per-flow control state is in flip-flops, so
the cell count follows ``FLOWS``. Trial synthesis picks the value in 48 to 64
that comes nearest 32,000 cells, and the run records hold the measured counts
and the choice. Figures in these documents are given at 64 flows.

Products
--------

Two blocks are built from the same RTL. They have the same pins, memories,
units, pipeline, latencies and register map, and differ only in the number
of flows and in what that changes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``damodar_acr``
     - ``damodar_acr_f64``
   * - Flows
     - 48, the lowest count that the requirements accept, chosen at trial
       synthesis
     - 64, a whole STM-1 (63 E1 tributaries) in one block
   * - Top
     - ``damodar_acr`` with its default ``FLOWS``
     - ``damodar_acr_f64``, a wrapper that instantiates ``damodar_acr`` with
       ``FLOWS = 64`` as ``u_acr``, so every flat name starts with ``u_acr.``
   * - Memory use
     - 3,072 of 4,096 jitter-buffer words, 384 of 512 ring and history rows
     - every word and row
   * - ``PARAMS`` register
     - ``FLOWS`` reads 48
     - ``FLOWS`` reads 64
   * - Layout
     - release 1.0's outline and pins, no spare cells
     - its own outline, release 1.0's pin sides and order, spare cells (see
       :doc:`floorplan`)

Flow IDs are 6 bits wide in both, so no port changes width. At 64 flows the
rows that are new are 384 to 511 of every macro, and they belong to flows 48
to 63. Software tells the two apart by the ``FLOWS`` field of ``PARAMS``.

Units and memories
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Unit
     - Memories
     - Job
   * - ``acr_ingress``
     - none
     - Input register, slot arbiter, payload write path to the banks
   * - ``acr_flowtable``
     - none
     - Per-flow flip-flops (slot bitmap, play point, fill, arrival and
       history counts, miss count, silence timer, ``ENABLE`` and
       ``HOLDOVER``), the silence tick divider and the offer of flows that
       need a fallback word. The only place where accept, drop, play and
       holdover entry are decided
   * - ``acr_jbuf``
     - 8 x RM_IHPSG13_1P_512x64 (JB0 to JB7)
     - Jitter buffer banks, the four-entry write queue and the two-entry
       read stage
   * - ``acr_playout``
     - none
     - Mapper requests, two-entry skid, read multiplexer, all-ones for an
       empty slot
   * - ``acr_tracker``
     - 2 x RM_IHPSG13_2P_512x32 (AT0, AT1)
     - Transit delay, exact floor, outlier test. AT0 holds four-packet
       minima, AT1 pair minima
   * - ``acr_loopfilter``
     - 4 x RM_IHPSG13_2P_256x32 (LF0 to LF3)
     - Shared PI pipeline. One 128-bit row per flow
   * - ``acr_holdover``
     - 1 x RM_IHPSG13_1P_512x64 (HO)
     - Frequency history, average of a silent flow's history
   * - ``acr_csr``
     - none
     - Register port in ``clk_csr``, handshake into ``clk_core``,
       configuration and counters

All macros are the kit's ``_c2_bm_bist`` variants and run on ``clk_core``.
They sit behind ``acr_sram_1p_512x64``, ``acr_sram_2p_512x32`` and
``acr_sram_2p_256x32``. Each wrapper ties ``*_DLY`` to 1, ties the BIST port
off, drives the bit masks to all ones and uses the read enable for reads. Read
data is valid in the cycle after the address edge and goes straight into a
flop beside the macro. A read and a write of one address of a 2P macro at one
edge give undefined read data, and the design never uses such data. Clock
gates sit behind ``acr_clock_gate`` (``sg13g2_slgcp_1``, test enable on
``scan_en``). Data synchronizers sit behind ``acr_sync`` and reset
synchronizers behind ``acr_reset_sync``.

SRAM contents are never reset. A flow counts as started once its arrival
count is non-zero or its eight-or-more flag is set, and only a started flow
has state in its row and rings. The first event after an enable therefore
starts from a defined state without reading them, and no separate row-valid
flop is needed.

Clock gates are placed on register groups that share one enable: each flow's
state in the flow table, each flow's pending step in the loop filter, each
write-queue entry and the read-data flops beside each bank. The configuration registers use load enables instead. They reset
asynchronously, and a flop behind a gate that stays closed would miss a reset
that is already low when simulation starts.

Memory maps
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 26 30

   * - Macros
     - Address
     - Data
     - Rows used at 64 (48) flows
   * - JB0 to JB7
     - bank ``f mod 8``, row ``{f / 8, s mod SLOTS}``
     - payload ``cls_data``
     - 512 (384) in every bank
   * - AT0
     - ``{f, n mod 8}``
     - ``quad[n]``
     - 512 (384)
   * - AT1
     - ``{f, n mod 8}``
     - ``pair[n]``
     - 512 (384)
   * - LF0 to LF3
     - ``f``
     - row word 0 to 3
     - 64 (48) of 256
   * - HO
     - ``{f, k mod 8}``
     - ``{cls_time, F}`` (bits 63:32 time, 31:0 word)
     - 512 (384)

Here ``f`` is the flow, ``s`` the sequence number, ``n`` the index of the
accepted packet since the flow started or last resynchronized and ``k`` the
number of history writes since the flow was enabled. The loop-filter row holds
word 0, the integrator, word 1, the reference for the flow's next packet, word
2, the last transit delay, and word 3, the last four-packet minimum. The
pending step of each flow (17 bits) is kept in flip-flops beside the loop
filter, since the row is full and the SRAM ports are busy every cycle. Assertions in the RTL
check that every macro access belongs to a flow below ``FLOWS``, which keeps
every address within the macro depth at 48 and at 64 flows.

Event pipeline
--------------

The pipeline carries one operation per cycle and never stalls. An operation
is a classifier event, a register access or a fallback word. Every edge of the
input register opens one pipeline slot, and edge 0 of an operation is the
edge of its slot. For an event this is the classifier handshake. A register
access or fallback takes the slot of an edge without a transfer.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Stage
   * - 0
     - Input register at the west edge. Row address ``f`` goes to LF0 to LF3,
       ring addresses ``{f, (n-2) mod 8}`` to AT1 and ``{f, (n-5) mod 8}`` to
       AT0, and the event goes to the flow table.
   * - 1
     - Macros capture the read addresses. The flow table decides the event
       and updates its bitmap, fill, counts and play point. Fill error is
       formed. The flow table also applies ``FLOW_CTRL`` writes, samples
       per-flow register reads and keeps or drops fallbacks at this edge.
   * - 2
     - Row and ring data registered beside the macros. The payload write is
       captured by its bank or by the write queue. Transit delay formed.
       Fill products ``KI * fe`` and ``KP * fe``.
   * - 3
     - Merge with forwarding, pair and four-packet minima, floor, outlier
       test. Reference ``R[n]``, phase error and the two error words
       ``e + KI * fe`` and ``e + KP * fe``. Event counter strobes registered.
   * - 4
     - Integrator accumulate with its bypass from distance 1, step ``c[n]``,
       next reference ``R[n+1]``. Event counters updated.
   * - 5
     - Partial products of ``c[n] * NOMINAL``.
   * - 6
     - Product ``(c[n] * NOMINAL) >>> 24``.
   * - 7
     - Frequency word ``F``. History write data formed.
   * - 8
     - Frequency word registered at the east edge and driven on
       ``map_freq_*``. Row, ring and history write data registered beside
       their macros.
   * - 9
     - LF0 to LF3, AT0, AT1 and HO capture the writes. This is the 9-cycle
       write-back bound.
   * - 10
     - The write history keeps the writes of edges 9 and 10 for the merge.

A dropped event and an empty slot write nothing.

The ring addresses take ``n`` straight from the flow table's arrival count,
without a bypass. An older event's count is committed at its edge 1, which
is the edge at which the next operation enters the input register, so the
count is already up to date when the younger event forms its addresses.

The fields of the row and rings are produced and consumed at these edges.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 16 18

   * - Field
     - Stored in
     - Produced at edge
     - Consumed at edge
     - Producer at least
   * - ``t[n-1]``
     - row word 2
     - 3
     - 3
     - 1 event back
   * - ``quad[n-1]``
     - row word 3
     - 3
     - 3
     - 1 event back
   * - ``R[n]``
     - row word 1
     - 4
     - 3
     - 2 events back, or 1 with the step below
   * - ``A[n-1]``
     - row word 0
     - 4
     - 4
     - 1 event back
   * - ``c_prev``
     - pending-step register
     - 4
     - 3 and 4
     - 1 event back at edge 4, 2 at edge 3
   * - ``pair[n-2]``
     - AT1 entry ``{f, (n-2) mod 8}``
     - 3
     - 3
     - 2 events back
   * - ``quad[n-5]``
     - AT0 entry ``{f, (n-5) mod 8}``
     - 3
     - 3
     - 5 events back

No field is consumed by a younger operation at an earlier edge than an older
one produces it, so results never depend on the spacing of events. The
reference is the one field that a packet one event back produces too late:
``R[n]`` leaves the previous packet at edge 4, and the phase error needs it at
edge 3. At distance 1 the merge therefore forms ``R[n] = R[n-1] - c_prev``
itself, from the previous packet's edge-3 register (its own ``R[n-1]``) and
the pending step that packet inherited, which comes from the packet before it
at distance 2 or more. This is the same value that the previous packet
writes, so the result does not depend on spacing. A previous packet that
restarted the reference passes a pending step of 0.

The one-cycle loops are the four-packet minimum and the reference at edge 3
(a 32-bit subtract, a flow compare and a 2:1 select), and the integrator
accumulate at edge 4. The step ``c[n]`` and ``R[n+1]`` at edge 4 take the
bypassed ``A[n-1]`` and ``c_prev`` through one adder each and feed no loop of
their own within the cycle.

Forwarding
~~~~~~~~~~

A younger event reads the row and rings at its edge 1, before older events of
its flow have written back. The rule is that a field comes from the youngest
older operation of the same flow that has produced it, until the younger
event's read is captured after the older event's write. For a row field the
producer is the youngest older accepted event of the flow. For a ring entry
it is the youngest older accepted event that wrote the same entry
``{f, n mod 8}``.

At distance ``d`` (the younger event enters ``d`` cycles after its producer)
the merge finds the producer's copy here:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Distance
     - Source at the younger event's merge
   * - 1
     - The producer's edge-3 register. The integrator and the pending step
       come one cycle later through the edge-4 bypass (a 32-bit add, a flow
       compare and a 2:1 select). The reference is formed as above.
   * - 2 to 5
     - The producer's pipeline register of edge ``d + 2``.
   * - 6
     - The write-data register (edge 8).
   * - 7, 8
     - The write history (edges 9 and 10). At distance 8 the read and the
       write meet at edge 9, so the macro data is undefined and is not used.
   * - 9 or more
     - The macro read data, and for the pending step the flow's register,
       read at edge 1 like the row and written at edge 9 with it.

A register write of ``FLOW_CTRL`` that enables a flow counts as the youngest
producer of all of that flow's fields, with every field absent. A packet that
starts its flow counts the same way, and then produces its own fields as
packet 0. A resync does the same except for the integrator ``A``, which it
takes from older events like any other packet, and the packet that ends
holdover restarts only the reference and the pending step. So an event after an enable or a resync never takes
state from an event that entered before it, even if that event is still in
flight. Terms with a negative index are absent as well (see the floor below).

Exact floor
~~~~~~~~~~~

The floor of the n-th accepted packet is the minimum transit delay over the
flow's previous eight accepted packets, ``t[n-8]`` to ``t[n-1]``. It is formed
with one ring read per tracker macro:

* ``pair[n] = min(t[n-1], t[n])``
* ``quad[n] = min(pair[n-2], pair[n])``, which is ``min(t[n-3] .. t[n])``
* ``floor[n] = min(quad[n-1], quad[n-5])``, which is ``min(t[n-8] .. t[n-1])``

The row carries ``t[n-1]`` and ``quad[n-1]``, AT1 returns ``pair[n-2]`` and
AT0 returns ``quad[n-5]``. A term whose index is negative is absent, and the
minimum of the present terms is used, so until a flow has eight accepted
packets its floor covers the packets it has. For example ``floor[1] = t[0]``
and ``floor[5] = min(t[0] .. t[4])``. The flow table's arrival count (``n mod
8`` and a flag for eight or more) tells which terms are present.

As an example, let packet 8 of a flow have transit delay 100, packets 9 to 16
have 150, and the threshold be 30. Packet 17 arrives with 175. Its floor is
the minimum of packets 9 to 16, which is 150, and 175 exceeds it by 25, so
packet 17 is not an outlier.

Control law
~~~~~~~~~~~

Each flow's loop is a digital phase-locked loop. A reference ``R`` runs at the
recovered frequency, the phase error is the packet's arrival against ``R``,
and a proportional-integral filter sets the step by which ``R`` advances. The
frequency word sent to the mapper is that same step, so the mapper plays
exactly as fast as the reference advances, and ``F`` settles at the sender's
frequency. This is revision B of the law. How release 1.0 differs is given at
the end of this section.

Times are in ticks, 1/65536 of the nominal packet interval. All arithmetic is
modulo 2^32 unless stated, ``>>>`` is an arithmetic shift and ``min(a, b)`` is
``a`` when ``$signed(a - b) < 0`` and ``b`` otherwise. ``R`` is a 32-bit word
in units of 1/256 tick, so bits 31:8 are the reference's phase in ticks modulo
2^24 and bits 7:0 its fraction. The step ``c`` is a signed 16-bit word in the
same unit. One unit of ``c`` is 2^-24 of the nominal frequency (0.0596 ppm).

For the n-th accepted packet of flow ``f`` (``n`` counts from 0 since the flow
started or last resynchronized):

#. Transit delay ``t = cls_time - {cls_seq, 16'h0000}``.
#. ``pair[n]``, ``quad[n]`` and ``floor[n]`` as above.
#. Outlier: ``n >= 1`` and the 33-bit signed value of ``$signed(t -
   floor[n])`` is greater than ``{1'b0, OUTLIER}``. An outlier still enters
   the rings and the row's ``t`` and ``quad``, and it still advances ``R``.
#. Reference restart: at a start, at a resync and at the packet that ends
   holdover, ``R[n] = {t[23:0], 8'h00}`` and the pending step ``c_prev`` is
   taken as 0. Otherwise ``R[n]`` and ``c_prev`` are the values that the
   flow's previous accepted packet left.
#. Phase error ``pe = outlier ? 0 : sext24(R[n][31:8] - t[23:0])``. It is
   positive when the packet arrives earlier than the reference expects,
   which is what a sender that runs fast does.
#. Fill error ``fe = (s - PLAY) - TARGET``, signed, where ``s - PLAY`` is the
   packet's 16-bit distance from the play point at its decision, after any
   play committed at the same edge. It is positive when the buffer holds
   more than ``TARGET`` packets ahead of this one. For a start or a resync it
   is 0, because ``PLAY`` is set to ``s - TARGET``.
#. ``e = pe >>> 8``, a signed 16-bit value in units of 256 ticks.
#. Integrator ``A[n] = A[n-1] + e + KI * fe``. ``KI * fe`` is the signed 16 x
   8 product, sign-extended. ``A[-1]`` is 0 for a flow that starts. A
   resync and the end of holdover keep ``A``.
#. Step ``c[n] = sat16((A[n-1] >>> 16) + e + KP * fe)``.
#. Frequency word ``F = NOMINAL + ((sext(c[n]) * NOMINAL) >>> 24)``, the
   signed 16 x unsigned 32 product taken to 48 bits, so that ``F / NOMINAL =
   1 + c[n] / 2^24`` whatever ``NOMINAL`` is. It leaves on ``map_freq_*`` with
   the flow ID once per accepted event.
#. Reference for the next packet ``R[n+1] = R[n] - sext32(c_prev)``, and the
   pending step becomes ``c[n] + (pe >>> 10)``, a signed 17-bit value. So a
   step moves the reference one packet after the packet that formed it, at
   every spacing of the flow's packets.
#. Write-back: row word 0 ``A[n]``, word 1 ``R[n+1]``, word 2 ``t[n]``, word
   3 ``quad[n]``, and the flow's pending-step register. AT1 ``{f, n
   mod 8}`` gets ``pair[n]`` and AT0 ``{f, n mod 8}`` gets ``quad[n]``.
#. History: when ``n mod 8 = 7``, HO entry ``{f, k mod 8}`` gets ``{cls_time,
   F}``, where ``k`` is the number of history writes since the flow was
   enabled. The per-flow history count saturates at 8, and a separate 3-bit
   write index wraps.

Both error terms raise ``F`` for a sender that runs fast: its packets arrive
earlier and earlier against ``R``, so ``pe`` grows, and they fill the buffer,
so ``fe`` grows. The reference moves once per accepted packet, never by the
sequence step, so a wrap of the sequence number, a reorder or a lost packet
costs at most one step of phase. A lost packet leaves ``R`` one step behind,
and 0.1% loss biases ``F`` by 0.1% of the offset (0.05 ppm at 50 ppm).

Loop design
^^^^^^^^^^^

In ticks, the proportional gain on the phase error is 2^-16 and the integral
gain 2^-32 per packet. Closed through ``R``, the loop is a type-2 loop with

* natural frequency ``wn = sqrt(2^-32) = 2^-16`` per packet,
* damping ``zeta = 2^-16 / (2 wn) = 0.5``,
* a time constant ``1 / (zeta wn)`` of 131,072 packets, 4.1 s of E1 at
  32,000 packets a second.

The reference also moves by ``pe >>> 10``, 2^-18 of the phase error, which
``F`` does not carry. Without it the reference and the play point would be
two separate integrals of the same frequency, and anything that moves one and
not the other (a lost packet, the window bias below, rounding) would ramp the
fill for ever: the model's fill at 0 ppm leaves ``TARGET`` +- 8 after
20,000,000 packets and resynchronizes after 33,000,000. With the pull the
reference stays on the arrivals, the integrator has to hold ``mean(e)`` at 0,
and so the fill error goes to 0 on average. The pull also removes, within
about a million packets, the offset of a reference restarted on a packet that
came 8 intervals late, which no outlier test can catch at ``n = 0``.

The gains are fixed powers of two because the reference closes its loop
within one packet of a flow, and back-to-back packets of a flow are one cycle
apart. A multiplier takes two cycles in this pipeline, so a programmable gain
on the phase error would either delay the step by four packets, which needs
four pending steps per flow (about 2,300 more flip-flops at 48 flows and
3,100 at 64), or break the rule that results never depend on event spacing.

``KP`` and ``KI`` weight the fill error. A slot of fill stands for 65,536
ticks of phase, which is 256 units of ``e``, so ``KP`` and ``KI`` add
``KP / 256`` and ``KI / 256`` to the phase path's proportional and integral
gains. The fill term centres the buffer, which the phase path alone cannot
do because the reference's starting phase is that of one jittered packet. In
the steady state the integrator holds ``e + KI * fe`` at 0 on average, so the
mean step carries ``mean(e) + KP * mean(fe) = (KP - KI) * mean(fe)`` besides
the integral. A resync restarts ``R`` (so ``e`` starts at 0) and gives
``fe = 0``, so it moves ``F`` by ``64 (KP - KI) mean(fe)``. With ``KP = KI``
a resync leaves ``F`` where it was.

The operating gains are ``KP = KI = 0x0010``. A reset value of 0 leaves the
fill path off. The loop is stable for ``KP`` and ``KI`` above -256, where the
fill path would cancel the phase path. The tracking target limits the useful
range: the mean of ``F`` over a window of packets is lower than its mean over
time, because a packet that arrives early raises ``F`` and is followed by a
longer gap, and this bias grows with the gains. The reference model measures
about -0.4 ppm at the operating gains (run record *Tracking of the control
law*), and with the gains at ``0x0100`` and above the bias passes 1 ppm.

As an example, take a sender 50 ppm fast. Its transit delay falls by ``65536 *
50e-6 = 3.28`` ticks a packet. The loop settles with ``c = 3.28 * 256 = 839``
units, so ``A`` holds about ``839 * 2^16 = 5.5e7`` and ``F = 0x4000_0000 + 839
* 64 = 0x4000_D1C0``, which is 50.0 ppm above ``NOMINAL``. ``R`` then falls by
839/256 ticks a packet with the transit delay, and ``pe`` only carries the
delay variation.

``sext24`` makes the phase error wrap-safe while the packet is within 2^23
ticks (128 packet intervals) of the reference. ``c`` saturates at -32768 and 32767
units, +-1,953 ppm of ``NOMINAL``. ``A`` is 32 bits, enough for ``A >>> 16`` to
reach the saturation of ``c``. The pending step is ``c`` plus at most +-2^13,
so 17 bits hold it.

Release 1.0
^^^^^^^^^^^

Release 1.0 used ``ref = t[0]``, kept for ever, with ``pe = t - ref``, the fill
error ``FILL - TARGET`` with ``FILL`` the count of valid slots, ``err = pe +
(fe << 12)``, ``acc[n] = acc[n-1] + err``, ``F = NOMINAL + KP * sat16(err >>>
8) + KI * sat16(acc >>> 16)`` and a resync that cleared ``acc``. Its
reference never moves, so against a sender whose clock differs from the local
one ``pe`` ramps, the integrator grows with the square of the packet count,
and the buffer overruns. The reference model's run of that law with the bench
gains overruns after 257,000 packets at +50 ppm and 565,000 packets at +5 ppm
(run record *Tracking of the control law*). Release 1.0 is still built from its release commit.

A written configuration register takes its new value at the edge of the
write's slot at which the pipeline uses it:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Register
     - Edge
     - Used by
   * - ``FILL``, ``TICK``
     - 1
     - Flow table decision, silence timers and tick divider
   * - ``OUTLIER``
     - 3
     - Outlier test
   * - ``GAIN``
     - 2
     - Fill products
   * - ``NOMINAL``
     - 5
     - Frequency word, and the fallback word of a flow without history

Every operation in an older slot therefore uses the old value and every
operation in a younger slot the new one. The core keeps its copy of the access
until edge 7 of the slot, so register accesses never overlap. In the same way
a register read samples the flow table at edge 1 of its slot and the global
registers and event counters at edge 4. The counter strobes of an event are
registered at its edge 3 and the counters count at its edge 4, so a read sees
exactly the events in older slots.

Playout and bank conflicts
--------------------------

A mapper request passes these edges:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Stage
   * - 0
     - Request registered at the east edge.
   * - 1
     - The flow table commits the play. The slot's valid bit and the play
       point are read, the bit is cleared and ``PLAY`` advances. The play
       enters the read stage of the jitter buffer, which sends the bank
       address west.
   * - 2
     - The bank captures the address.
   * - 3
     - Read data registered beside the bank.
   * - 4
     - Spine read multiplexer, data registered at the east end.
   * - 5
     - Response register drives ``map_rsp_*``, all-ones if the slot was
       empty.

The flow table owns the slot bits and the play point, so accept and play for
a flow are decided in one place. When a play and an event of one flow commit
at the same edge, the play is applied first.

Every decided play, hit or miss, enters a two-entry read stage in
``acr_jbuf`` and leaves it in order. A miss takes no bank cycle and travels
alongside the hits, so responses keep request order. A hit leaves at its bank
edge. When a read is held at its bank, the play decided in that cycle waits in
the second entry, and the registered ``rd_full`` stops the flow table's play
decisions for the next cycle. The held read goes at the next edge, so the
second entry is never needed for more than one cycle. Requests that arrive
meanwhile wait in the playout's two-entry skid, which covers the registered
``map_req_ready``.

The banks are single-port. Writes arrive in accept order, at most one per
cycle, each presented for capture at the edge after its decision. A write is
older than a read if its packet was accepted before the read's play was
committed. These are exactly the writes that have landed or wait in the write
queue at the edge at which the play enters the read stage, and each entry of
the read stage carries that set of queue entries with it. At each edge a bank
takes one access, by these rules:

#. A read that lost the bank at the previous edge goes first.
#. A read goes first over a younger write to its own row. That write belongs
   to the packet that will next use the slot, one lap later.
#. Otherwise the write goes first and the read holds one cycle.
#. A write that cannot be captured waits in the write queue, which drains in
   order, one write per edge. A younger write to the row of a read in either
   entry of the read stage waits until that read has taken its bank cycle.
#. A read whose row still has an older write in the queue takes the data of
   the youngest such write from the queue. It still takes its bank cycle, so
   the timing of the response does not change.

Together these rules give the order seen at the ports. A read returns the
payload of the packet whose slot bit its play consumed, never older data and
never a later packet's.

The queue has four entries. ``wr_stop`` is a register that is high while any
entry is occupied, and the ingress drives ``cls_ready`` low from the next
edge. Say ``wr_stop`` rises at edge ``N``. The transfers taken at edges
``N - 1``, ``N`` and ``N + 1`` are still decided and write at edges
``N + 1`` to ``N + 3``, so at most three writes follow the one that occupied
the first entry. The queue never overflows and no accepted payload is lost.

Without conflicts nothing waits, so events and requests run at one per cycle
and a response leaves 5 cycles after its request. A read held by a conflict
costs its response one cycle, and the requests behind it wait as well.

Holdover and slot arbiter
-------------------------

Silence is detected in the flow table. A tick divider gives one silence tick
every ``TICK + 1`` core cycles. Each enabled, started flow that is not in
holdover has an 8-bit timer. It is cleared by every accepted packet, counts
ticks and saturates at 255. The tick that brings the timer to ``SILENCE`` or
above (when ``SILENCE`` is not 0) sets the flow's ``HOLDOVER`` flag and marks
the flow as waiting for one fallback word. A packet decided at the edge of a
tick sees the timer and ``HOLDOVER`` as they were before that edge, and a tick
at the edge that accepts a packet is not counted. The next accepted packet ends
holdover, and so does a ``FLOW_CTRL`` write that disables the flow.

The holdover unit forms the words one flow at a time. Every cycle the flow
table registers one waiting flow as its offer to the unit. It is the first
waiting flow after the flow that the unit took last, in flow order, wrapping
from flow ``FLOWS - 1`` to flow 0. An idle unit takes the offered flow at the next edge
and reads the flow's history count ``h`` there. The offer is one cycle old, so
the flow's holdover may have ended at the edge before. The unit still takes
it, so that the order moves on, and drops it at the next edge.

The unit captures its first history read at least 8 edges after the flow
entered holdover, so every history entry counted by the flow table has been
written. It reads HO only at edges where the pipeline does not write it. With
``h`` history entries written since enable, it averages the most recent ``k``
entries, ``k`` being the largest power of two at most ``h`` (1, 2, 4 or 8).
Each entry's ``F`` is sign-extended to 35 bits, the sum is shifted right
arithmetically by ``log2(k)``, and bits 31:0 are the fallback word. With
``h = 0`` the word is ``NOMINAL``, taken at edge 5 of the fallback's slot. The
unit passes ``h = 0`` along with the word, so the slot takes ``NOMINAL`` only
for a word formed without history.

A word is formed for one holdover. When a packet or a disable of the flow is
decided while the unit works on the flow, the unit drops the word at the next
edge, at whichever step it has reached, and requests no slot for it. A later
holdover of the flow is offered again and gets a word of its own.

The fallback then enters the pipeline through the slot arbiter. At its edge 1
the flow table checks that the flow is still enabled and in holdover. If a
packet of the flow has been accepted in an older slot, or the flow has been
disabled, the fallback is dropped. Otherwise the word leaves on
``map_freq_*`` at the slot's edge 8. It writes no row, ring or history. Since
the unit requests no slot once the holdover has ended, and a new holdover
starts at the earliest one edge after the end, a fallback that passes this
check belongs to the holdover that is still running.

The unit's time for one flow, from its take to the edge at which it can take
the next, is bounded as follows. A flow with ``h = 0`` asks for a slot at once.
Otherwise the unit waits 8 edges, issues ``k`` reads and captures the last
one 3 edges after its issue. A flow writes at most one history entry in 8 of
its accepted packets, so at most ``(W + 7 FLOWS) / 8`` of any ``W`` cycles
carry a history write, and the ``k`` reads are issued within ``FLOWS + 10``
cycles. The slot request then waits at most 34 edges (below). One flow
therefore takes at most ``FLOWS + 56`` edges, and a dropped one 2. The order
never passes over a waiting flow, so at most ``FLOWS - 1`` flows are taken
ahead of it, the one in progress included. A flow that enters holdover gets its
fallback word on ``map_freq_*`` at most ``FLOWS x (FLOWS + 56) + 7`` core
cycles later, 4,999 cycles at 48 flows and 7,687 at 64, unless a packet or a
disable ends the holdover first.

Register accesses and fallbacks are non-arrival operations. Each needs an edge
without a classifier transfer, and takes the empty slot behind the input
register. Register accesses go before fallbacks. The arbiter counts the
cycles in which a non-arrival operation waits behind a transfer. After 16
such cycles in a row it holds ``cls_ready`` low for one cycle, which frees
the next edge, and the count starts again. So a register access enters no
later than the 17th edge after it started to wait. A fallback that waits
together with a register access can lose that freed edge to it and then
waits for the next one, so it enters no later than the 34th edge. A second
register access cannot come within that time, because the handshake of the
first one alone takes longer. At most one cycle in 17 is forced idle, and the
event rate is 100% only while the register port and holdover are idle.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 9.009 ns (111 MHz), 8.695 ns (115 MHz) after ECO
     - Whole datapath, all SRAMs, core side of the register port
   * - ``clk_csr``
     - 40 ns (25 MHz), asynchronous to ``clk_core``
     - Register port only

The two clocks meet only in ``acr_csr``, through a four-phase handshake.
On the ``clk_csr`` side, address, write flag and write data are held in
registers without reset. The request level crosses into ``clk_core`` through
a two-flop synchronizer, and the core's busy and acknowledge levels cross back
through two-flop synchronizers. The core copies address, write flag and write
data into its own registers when it starts an access, so a later change of the
holding registers never reaches the operation. Read data waits in a
``clk_core`` register without reset while the acknowledge is high and is
captured into ``clk_csr`` when the synchronized acknowledge is seen.

The ``clk_csr`` side accepts a request only when its request level and
``csr_ack`` are low and the synchronized busy and acknowledge are both low.
The core starts an access when it is idle and sees the synchronized request
high. It performs the access in a pipeline slot, raises acknowledge at the
slot's edge 5, and drops acknowledge and busy once the synchronized request
is low and the slot has reached edge 7.

``csr_ack`` rises when the synchronized acknowledge is seen while the request
level is high. The request level falls at the first edge that samples
``csr_req`` low while ``csr_ack`` is high. ``csr_ack`` falls once the request
level has been low for three ``clk_csr`` edges and the synchronized busy and
acknowledge are both low. It never follows the synchronized acknowledge down
by itself, because a core reset can cut that acknowledge short while the host
still holds its request. The three edges cover a core that leaves reset just
as the request level falls. Such a core can still start the access from the
old level, and its busy reaches the ``clk_csr`` side within three edges
because three ``clk_core`` cycles are shorter than one ``clk_csr`` cycle.

The read data register is cleared at the grant, edge 0 of the slot, so a write
returns 0. For a global register or counter it is loaded at edge 4. Reads of
``0x1000`` to ``0x2FFF`` are answered by the event path. The flow table
answers the per-flow registers and the loop filter answers ``ROW``, each in
the cycle after edge 4. The ingress merges the two answers, and the read data
register is loaded at edge 5 together with the acknowledge. An address that
nothing answers reads 0.

Resets
------

``rst_core_n`` and ``rst_csr_n`` assert asynchronously and release through
``acr_reset_sync`` (two flops) in their own clock. ``test_mode`` bypasses the
reset synchronizers. No port accepts a transfer while the logic behind it is
in reset. ``cls_ready`` and ``map_req_ready`` are low while the core logic is
in reset, and ``csr_ack`` is low while the ``clk_csr`` side is in reset. A
core reset does not lower an acknowledge that the ``clk_csr`` side has
already raised (see the register port above).

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` clears every pipeline valid bit, the flow table (all flows
disabled, not started, slots empty, counts zero), the configuration registers
and counters to their reset values, the write queue and read stage, the playout
pipeline and skid, the holdover unit, the slot arbiter, the tick divider and
the core side of the handshake (busy and acknowledge low). The request
synchronizer into ``clk_core`` is reset with them. SRAM contents, data
registers that travel with a valid bit, and the core read-data register keep
their values. Packets in flight, stored payload, responses and frequency words
in flight are lost. Every flow is disabled afterwards, so a packet arriving
after the reset is counted in ``DISABLED_COUNT`` until its flow is enabled.

The ``clk_csr`` side sees the reset only through the handshake. If an access
was pending in the core, it may or may not have taken effect. If the core's
acknowledge reached the ``clk_csr`` side, ``csr_ack`` stays high until the
host drops ``csr_req``. If the host still holds the request when the core
leaves reset, the core performs the access again, and ``csr_ack`` falls only
after that access has finished. So no access runs after the host has started
the next one, and no acknowledge answers a later request. Every register
access can be repeated without changing its result, since no read has a side
effect.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_csr_n`` clears the request level, ``csr_ack``, ``csr_rdata`` and the
``clk_csr`` control state. The holding registers and the two ``clk_csr``
synchronizers of busy and acknowledge have no reset, so the synchronizers keep
showing the core's true levels. The holding registers load only while the
reset is released, so a request offered during the reset cannot change them
under a core that is just copying them for the old request. The core is not
reset. An access that the core has already seen completes once, on the core's
copies. A request whose level fell before the core saw it is never executed.
After the reset the ``clk_csr`` side accepts a new request only when it sees
busy low, so a new request can never be taken as the old one or change its
values.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held low for its minimum length with its own clock running.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Reset
     - Minimum
     - Derivation
   * - ``rst_csr_n``
     - 4 ``clk_csr`` cycles, 160 ns
     - A request level seen by the core just before the reset makes it busy
       within 4 ``clk_core`` cycles (36 ns, under one ``clk_csr`` cycle). The
       busy synchronizer needs two ``clk_csr`` cycles to show it, and one
       cycle is margin. The core needs only three of its cycles to see the
       request level low.
   * - ``rst_core_n``
     - 160 ns, that is 18 ``clk_core`` cycles at 111 MHz and 19 at 115 MHz
     - The release synchronizer alone needs two cycles, and the pipeline needs
       none because its valid bits clear asynchronously. The handshake sets
       the length. An acknowledge raised just before the reset can still be
       captured with its read data up to three ``clk_csr`` cycles later, and
       the repeated access must not reload the read-data register before
       that. Three ``clk_csr`` cycles and one of margin give 160 ns.

Both resets can be asserted together, each for its own minimum, and released
in either order. At power-up both are held low until the clocks run and the
minimum lengths have passed. ``cls_ready`` and ``map_req_ready`` first go high
after the third or fourth ``clk_core`` edge following the rise of
``rst_core_n``. The ``clk_csr`` side first samples ``csr_req`` at the third or
fourth ``clk_csr`` edge following the rise of ``rst_csr_n``.

Power-up
~~~~~~~~

Flops and SRAMs come up in arbitrary states. Every flop that a reset clears
takes its reset value from the reset's level, so it is cleared whether the
reset was asserted after power-up or was already low inside the block from
the start, as when a reset synchronizer comes up holding 0. From the moment
both resets are low, ``cls_ready``, ``map_req_ready``, ``map_rsp_valid``,
``map_freq_valid``, ``csr_ack`` and ``csr_rdata`` are 0. No flop without a
reset carries its start value past the reset. Data that travels with a valid
bit, the holding registers and the core read-data register are loaded before
they are used, and the two ``clk_csr`` synchronizers of busy and acknowledge
show the core's levels two ``clk_csr`` edges into the reset. SRAM contents
are read only for a started flow. So after both resets of the minimum length
the block behaves as from any other start.

In RTL simulation a process with an asynchronous clear waits for the falling
edge of its reset, which a reset net that starts low never gives. A two-state
random start therefore needs one event on each internal reset net at time
zero (``core_rst_n`` and ``csr_rst_n``, the outputs of the two reset
synchronizers) to behave as the cells do. A four-state start needs none.

Modes
-----

The block has two timing modes. In ``func`` both clocks run at their
functional periods, and ``scan_en`` and ``test_mode`` are 0. In ``shift`` both
clocks run at 50 ns (20 MHz) in phase, and ``scan_en`` and ``test_mode`` are
1. Capture runs at 20 MHz with ``scan_en`` at 0 and ``test_mode`` at 1, and
its paths are the functional paths at a longer period.

Verification plan
-----------------

The reference model (``model/acr_model.sv``) executes operations one at a
time in slot order. It holds the sequence rules, the control law, the
holdover, the counters and the bank order rules, and it predicts every
response, frequency word and register read.

Two Murphi models come before the RTL and are run by ``make model`` outside
CI:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Model
     - Scope
   * - ``model/murphi/jbuf_sequence.m``
     - Messages of the jitter buffer (accept, late, duplicate, overrun,
       resync, play, all-ones, bank write and read), with an error for any
       message that a state does not expect.
   * - ``model/murphi/event_pipeline.m``
     - The event pipeline cycle by cycle with its tables, forwarding and the
       undefined same-address read and write of the 2P macros, at same-flow
       distances 1 to 10.

Both check ownership, data, order and deadlock, and both pass (``make
model``). Their size, run times, the decisions taken while writing them and
what they leave out are in :doc:`models`. The message model showed that the
plan's plain write-first rule returns the wrong payload when a packet one lap
ahead is accepted in the cycle its slot is played. The age rule of the bank
order above came from that case, and the case is a directed test in the
``sequence`` and ``conflict`` runs.

A long-run model of one flow (``model/tracking/tracking.c``) closes the
control law through the jitter buffer's sequence rules and a mapper that
plays ``F / NOMINAL`` words per nominal interval, and ``make tracking`` runs the
tracking cases over their full length outside CI (run record *Tracking of the
control law*).

The self-checking testbench is written from this specification by someone
other than the RTL's author. Its body (``tb/acr_tb_body.svh``) is shared by
two tops, ``tb/acr_tb.sv`` for ``damodar_acr`` and ``tb/acr_f64_tb.sv`` for
``damodar_acr_f64``, and it takes the number of flows from ``PARAMS``. Each
run compares the block against the reference model and ends with
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=workload``
     - One arrival and one mapper read per cycle, no bank conflict, register
       port and holdover idle. Prints ``FIGURE event_rate_pct``,
       ``FIGURE read_rate_pct`` and ``FIGURE read_latency_cycles``, and gives
       the activity for power.
   * - ``+test=sequence``
     - Accept, late, duplicate, overrun, play, all-ones. One flow filled to 64
       slots with the 65th an overrun, then all 64 played in order. An arrival
       one cycle before, in and after the cycle in which the play point
       reaches its slot. Then bank 7 filled through flows 7, 15 and so on to
       the last flow at 64 slots each, one transfer every cycle, and every
       payload played back (``+test=bank_fill`` runs this part alone). At 64
       flows this fills rows 384 to 511, which only flows 48 to 63 use.
   * - ``+test=distance``
     - Same-flow events at every distance 1 to 10, with transit delays that
       put each phase error on a 256-tick edge so that a reference one tick
       off changes the word, and packets at distance 1 against the same
       packets at distance 12 with identical words and row words.
   * - ``+test=floor``
     - The floor example above, a route change down and up, the first eight
       packets. Then the tracking stretches: six flows at 0, +5, -5, +50 and
       -50 ppm and one that steps from -50 to +50 ppm, 4,000 packets each,
       with the tracking cases' delay variation, late, lost and swapped
       packets and a mapper that reads each flow at ``F / NOMINAL`` words an
       interval, every word compared with the reference model, and a flow
       that resynchronizes with ``KP = KI`` and keeps its word within 1 ppm.
   * - ``+test=holdover``
     - Two history entries then silence, a flow enabled with no packets,
       fallback words against event words on ``map_freq``, a fallback and a
       register access waiting together under a transfer every cycle, and the
       packet that ends holdover (integrator kept, reference restarted).
       With ``SILENCE`` 1 and ``TICK`` 0, holdovers that end while the
       holdover unit works on the flow, with and without history, where only
       the word of the running holdover may leave. Then every flow entering
       holdover after each of its packets, round the flows, while the last
       flow falls silent and must get its word within the longest wait. Then
       the order of the words: a wrap to a lower flow while flow 0 holds its
       word, every flow waiting at once while the mapper plays it, a wrap
       to each flow in turn, and two flows waiting on either side of each
       flow just enabled again. Every silent flow in every run is held to
       the longest wait.
   * - ``+test=conflict``
     - Bank conflicts with a request every cycle, all traffic in one bank,
       and a packet for the slot one lap ahead of a play at the same edge.
   * - ``+test=resync``
     - Play point drifting out of the window during silence, a sender
       restarting at another sequence number, packets of the flow at
       distances 1 to 9 before and after the resynchronizing packet, and the
       integrator kept and the reference restarted across the resync.
   * - ``+test=core_reset``
     - ``rst_core_n`` alone, mid-traffic, at its minimum length, in each cycle
       of a register transfer, and an access in the first cycle after it.
   * - ``+test=csr_reset``
     - ``rst_csr_n`` alone at its minimum length in each cycle of a register
       transfer, a waiting access across the reset, and an access in the
       first cycle after it. Then ``rst_csr_n`` falling 0 to 80 ns after the
       rise of ``rst_core_n``, in 1 ns steps, over the core's restart of a
       held write, while the host offers another write during the reset.
   * - ``+test=both_resets``
     - Both resets together at their minimum length from a random state in
       mid-traffic.
   * - ``+test=registers``
     - Register map, reset values, read-only and unmapped addresses,
       accesses interleaved with events.
   * - ``+test=random +seed=1``
     - Random traffic on all ports.

The workload figures are counted as follows. The event rate is the share of
cycles with a classifier transfer while the classifier offers one every
cycle, the read rate is the same for mapper requests, and the read latency is
the largest number of edges from a request handshake to the edge that
launches its response (5 without conflict, bound 6).

The reset runs also start from random design states. ``make random-start``
runs ``core_reset``, ``csr_reset`` and ``both_resets`` with every register and
SRAM word of the design drawn from seeds 1 to 4, through the harness
``tests/random_start_tb.sv``, which gives the internal reset nets the
time-zero event described under power-up and leaves the bench unchanged. The
same runs on a copy of the RTL without the clear of ``csr_rdata`` must all
fail (``make random-start-cut``). Both run in CI.

The RTL asserts that every accepted event's row and ring writes are captured
exactly 9 edges after its handshake, that the write queue never overflows,
and that macro read data captured at the same edge as a write of the same
address is never used. CI elaborates the design at 48 and at 64 flows with
the address-range assertions. A four-state simulation checks that no control
output is unknown after reset, a scan shift simulation runs through every
chain, and post-route timing is checked at the slow and fast corners.
