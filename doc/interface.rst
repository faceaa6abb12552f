Interface
=========

This chapter specifies what is seen at the ports and registers of
``damodar_acr``. The value of every frequency word follows the control law in
:doc:`spec`.

Conventions
-----------

Edges are rising edges of the port's clock. A transfer takes place at an edge
at which the valid (or request) and the ready are both high, and that edge is
edge 0 of the transfer. An output with a latency of ``n`` cycles is driven
from a register loaded at edge ``n``, so the receiver samples it at edge
``n + 1``. Every output is driven from a flop. Data outputs are undefined
while their valid is low. Flow IDs are ``FLOW_BITS`` (6) wide.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 12 53

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 111 MHz (115 MHz in the second stepping)
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``clk_csr``
     - in
     - 1
     -
     - Register-port clock, 25 MHz, asynchronous to ``clk_core``
   * - ``rst_csr_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. Low whenever ``test_mode`` is low, in every
       state and through any reset. With ``test_mode`` high each shows the
       last flop of its chain (chains are stitched after placement)
   * - ``cls_valid``
     - in
     - 1
     - ``clk_core``
     - Classifier transfer valid
   * - ``cls_ready``
     - out
     - 1
     - ``clk_core``
     - Block can take a transfer
   * - ``cls_flow``
     - in
     - 6
     - ``clk_core``
     - Flow ID
   * - ``cls_seq``
     - in
     - 16
     - ``clk_core``
     - Pseudowire sequence number
   * - ``cls_time``
     - in
     - 32
     - ``clk_core``
     - Arrival time in units of 1/65536 of the nominal packet interval
   * - ``cls_data``
     - in
     - 64
     - ``clk_core``
     - One packet of E1 payload (31.25 us)
   * - ``map_req_valid``
     - in
     - 1
     - ``clk_core``
     - Mapper play request
   * - ``map_req_ready``
     - out
     - 1
     - ``clk_core``
     - Block can take a request
   * - ``map_req_flow``
     - in
     - 6
     - ``clk_core``
     - Flow to play
   * - ``map_rsp_valid``
     - out
     - 1
     - ``clk_core``
     - One response per accepted request, in request order
   * - ``map_rsp_flow``
     - out
     - 6
     - ``clk_core``
     - Flow of the response
   * - ``map_rsp_data``
     - out
     - 64
     - ``clk_core``
     - Payload, or all ones for an empty slot
   * - ``map_freq_valid``
     - out
     - 1
     - ``clk_core``
     - Frequency word valid, at most one per cycle
   * - ``map_freq_flow``
     - out
     - 6
     - ``clk_core``
     - Flow of the frequency word
   * - ``map_freq_word``
     - out
     - 32
     - ``clk_core``
     - Frequency word
   * - ``csr_req``
     - in
     - 1
     - ``clk_csr``
     - Four-phase request
   * - ``csr_ack``
     - out
     - 1
     - ``clk_csr``
     - Four-phase acknowledge
   * - ``csr_we``
     - in
     - 1
     - ``clk_csr``
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 16
     - ``clk_csr``
     - Byte address of a 32-bit register (bits 1:0 are ignored)
   * - ``csr_wdata``
     - in
     - 32
     - ``clk_csr``
     - Write data
   * - ``csr_rdata``
     - out
     - 32
     - ``clk_csr``
     - Read data, valid while ``csr_ack`` is high

Classifier port
---------------

A transfer is one packet. ``cls_ready`` is registered and is high except in
these cases:

* while the core logic is in reset,
* for one cycle after a register access or fallback word has waited behind
  transfers for 16 cycles in a row,
* while the jitter buffer's write queue holds a payload after a bank
  conflict.

With the register port and holdover idle and no bank conflict, the block takes
a transfer at every edge, including back-to-back packets of one flow. The
block does not require ``cls_valid`` to stay high while ``cls_ready`` is low.
Every transfer is decided by the sequence rules below and counted in exactly
one of ``ACCEPT_COUNT``, ``LATE_COUNT``, ``DUP_COUNT``, ``OVERRUN_COUNT`` and
``DISABLED_COUNT``. For an accepted transfer at edge 0, the frequency word
is driven on ``map_freq_*`` from edge 8.

Mapper port
-----------

A request names a flow and is answered by exactly one response with that flow
in ``map_rsp_flow``. Responses keep request order. A request taken at edge 0 is
answered from edge 5 when it meets no bank conflict. Each cycle that a bank
conflict holds a read adds one cycle to its response and to the responses
behind it. ``map_req_ready`` is registered and is low only while the core logic
is in reset and while the playout holds requests after a bank conflict. With no
conflict the block takes a request at every edge. The block does not require
``map_req_valid`` to stay high while ``map_req_ready`` is low. The mapper must
take every response and every frequency word, as neither has a ready.

``map_freq_*`` carries one word per accepted packet and one per fallback, in
the order of their pipeline slots, each driven from edge 8 of its slot. For a
classifier transfer the slot's edge 0 is the handshake.

Register port
-------------

The register port is a four-phase request and acknowledge in ``clk_csr``.
The host raises ``csr_req`` with ``csr_we``, ``csr_addr`` and ``csr_wdata``
stable and holds all of them until it sees ``csr_ack`` high. It then drops
``csr_req``, and the block drops ``csr_ack``. A new request may start only
after ``csr_ack`` has been seen low. The timing below holds with ``clk_core``
at 111 or 115 MHz.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Timing in ``clk_csr`` cycles
   * - ``csr_ack`` rises, ``csr_rdata`` valid from the same edge
     - 4 to 9 after the edge that first samples ``csr_req`` high. At most 6
       when the access finds a free pipeline edge at once.
   * - ``csr_ack`` falls
     - 3 or 4 after the edge that first samples ``csr_req`` low
   * - Next ``csr_req`` may rise
     - In the cycle after ``csr_ack`` is seen low

The range comes from the two synchronizers (two or three edges each way), the
wait for a pipeline slot (1 to 17 ``clk_core`` edges) and the five edges from
slot to acknowledge. ``csr_rdata`` is loaded at every acknowledge, with the
read data for a read and 0 for a write, and holds between accesses. It is 0
after ``rst_csr_n``.

Every access, read or write, takes one slot of the event pipeline, so its
order against classifier events and fallback words is that slot's. Once
``csr_ack`` has risen, every later classifier transfer sees a write. Reads
have no side effects, so any access can be repeated with the same result.

Register map
------------

Unmapped addresses read 0, and writes to them or to read-only registers are
ignored. Unused bits read 0. Counters wrap at 2^32 and are cleared only by
``rst_core_n``. Per-flow registers of a flow ``f >= FLOWS`` read 0. Reset
values are given at ``FLOWS`` = 64.

.. list-table::
   :header-rows: 1
   :widths: 16 16 7 13 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x41435231
     - Block identifier
   * - 0x0004
     - ``PARAMS``
     - RO
     - 0x00004040
     - [7:0] ``FLOWS``, [15:8] ``SLOTS``
   * - 0x0010
     - ``GAIN``
     - RW
     - 0x00000000
     - [15:0] ``KP`` signed, [31:16] ``KI`` signed, the fill error's proportional
       and integral weights
   * - 0x0014
     - ``OUTLIER``
     - RW
     - 0x00040000
     - Outlier threshold, unsigned time units (4 packet intervals)
   * - 0x0018
     - ``NOMINAL``
     - RW
     - 0x00000000
     - Nominal frequency word
   * - 0x001C
     - ``FILL``
     - RW
     - 0x00400820
     - [5:0] ``TARGET`` fill in slots (32), [15:8] ``RESYNC`` limit of
       consecutive late or overrun packets (8, 0 disables), [23:16]
       ``SILENCE`` limit in silence ticks (64; 0 stops flows from entering
       holdover, and a flow already in holdover stays in it)
   * - 0x0020
     - ``TICK``
     - RW
     - 0x00000FFF
     - [15:0] one silence tick every ``TICK + 1`` core cycles. After a
       write, the next tick comes within the new ``TICK`` + 1 cycles of the
       write's edge 1.
   * - 0x0040
     - ``ACCEPT_COUNT``
     - RO
     - 0
     - Accepted packets, resynchronizing packets included
   * - 0x0044
     - ``LATE_COUNT``
     - RO
     - 0
     - Packets dropped as late
   * - 0x0048
     - ``DUP_COUNT``
     - RO
     - 0
     - Packets dropped as duplicates
   * - 0x004C
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - Packets dropped as overrun
   * - 0x0050
     - ``OUTLIER_COUNT``
     - RO
     - 0
     - Accepted packets marked as outliers
   * - 0x0054
     - ``DISABLED_COUNT``
     - RO
     - 0
     - Packets of disabled flows or of flows ``f >= FLOWS``
   * - 0x0058
     - ``RESYNC_COUNT``
     - RO
     - 0
     - Resynchronizations
   * - 0x1000 + 16f
     - ``FLOW_CTRL(f)``
     - RW
     - 0
     - [0] ``ENABLE``
   * - 0x1004 + 16f
     - ``FLOW_STATUS(f)``
     - RO
     - 0
     - [0] ``ENABLE``, [1] ``STARTED``, [2] ``HOLDOVER``, [14:8] ``FILL``
       (valid slots), [19:16] ``HISTORY`` entries written since enable (0 to
       8), [26:24] packets accepted mod 8 and [27] eight or more packets
       accepted, both counted since the flow started or last resynchronized
   * - 0x1008 + 16f
     - ``FLOW_PLAY(f)``
     - RO
     - 0
     - [15:0] ``PLAY``, the sequence number of the next slot to play
   * - 0x2000 + 16f + 4w
     - ``ROW(f, w)``
     - RO
     - 0
     - Row word ``w``: 0 integrator, 1 reference for the next packet, 2 last
       transit delay, 3 last four-packet minimum

Writing ``ENABLE`` = 1 to a disabled flow starts it clean: slots cleared,
``FILL`` 0, arrival and history counts 0, miss count 0, not started, not in
holdover, no row state. ``PLAY`` keeps its old value until the first packet
sets it. Writing ``ENABLE`` = 0 to an enabled flow disables it and ends its
holdover. Later packets of the flow are dropped and its requests play all ones,
and the rest of its state stays readable until the next enable. Writing the
value a flow already has changes nothing.

``ROW(f, w)`` is read through the event pipeline with the same forwarding as
an event, so it reflects every accepted packet in an older slot. It reads 0
until the flow has accepted a packet since its enable. A counter read counts
every event in an older slot and none in a younger one. Reads of
``FLOW_STATUS`` and ``FLOW_PLAY`` also reflect every play committed at or
before edge 1 of the read's slot.

Sequence rules
--------------

The flow table decides each classifier transfer of flow ``f`` with sequence
number ``s`` at edge 1, in this order:

#. ``f >= FLOWS`` or ``ENABLE`` is 0: dropped as disabled.
#. ``STARTED`` is 0: the flow starts. Slots are cleared, ``FILL`` is 0,
   ``PLAY = s - TARGET`` (mod 2^16), ``STARTED`` is set, and the packet is
   accepted.
#. Otherwise ``d = s - PLAY`` (mod 2^16) is read as a signed 16-bit value.
   ``d < 0`` is late, ``d >= SLOTS`` is overrun, and a set bit at slot ``s mod
   SLOTS`` is a duplicate. Anything else is accepted.
#. A late or overrun packet increments the flow's 8-bit miss count, which
   saturates at 255. When the count, including this packet, is at least
   ``RESYNC`` and ``RESYNC`` is not 0, the flow resynchronizes instead.
   Slots are cleared, ``FILL`` is 0, ``PLAY = s - TARGET``, the packet is
   accepted and ``RESYNC_COUNT`` increments. The packet is not counted as
   late or overrun. The packet is packet 0 of the flow: the reference
   restarts on it, the floor and rings start afresh and the arrival count is
   1 after it. The integrator (row word 0) is kept, so the flow keeps its
   frequency. The history entries and their count are kept as well, because
   the frequency words in them stay valid. A duplicate leaves the
   miss count unchanged.
#. An accepted packet sets its slot bit, increments ``FILL`` and the arrival
   count, and clears the miss count, the silence timer and ``HOLDOVER``. Its
   payload goes to bank ``f mod 8``, row ``{f / 8, s mod SLOTS}``.

For example, with ``PLAY`` = 100 a packet with ``s`` = 99 is late, 163 is
accepted if slot 35 is empty, and 164 is overrun. With ``RESYNC`` = 8 the
first seven consecutive late packets are dropped and the eighth restarts the
play point.

A mapper request for flow ``f`` is decided at edge 1 of the request:

#. ``f >= FLOWS``, ``ENABLE`` 0 or ``STARTED`` 0: all ones, and nothing
   changes.
#. Otherwise the slot ``PLAY mod SLOTS`` is played. If its bit is set, the
   payload is returned, the bit is cleared and ``FILL`` decrements. If it is
   clear, all ones are returned. ``PLAY`` increments in both cases.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Accept and play of one slot decided at one edge
     - The play goes first and the packet, whose sequence number is now
       behind ``PLAY``, is late. If the slot was empty the play returns all
       ones.
   * - Play of a slot and, at the same edge, a packet for the same slot one
       lap ahead (``s = PLAY + SLOTS``)
     - The play goes first, so the packet has ``d = SLOTS - 1`` and is
       accepted. The play returns the old payload, never the new one.
   * - Any other event and play of one flow at one edge
     - The play is applied first, and the event sees the new ``PLAY`` and
       ``FILL``.
   * - Write and read on one bank at one edge
     - The write goes first and the read waits one cycle, unless the read has
       already waited or the write is to the read's row and its packet was
       accepted at or after the edge of the read's play (the next lap of the
       slot). No payload is lost, a read returns the payload whose slot bit
       its play consumed, and responses keep request order.
   * - Same-flow events at any distance, back to back included
     - The results are those of the events taken one at a time in slot order
       and do not depend on their spacing.
   * - Register access against events and fallback words
     - Ordered by the access's pipeline slot.
   * - Register access against a play at the same edge
     - The play is applied first.
   * - Register access and fallback word both waiting for a slot
     - The register access goes first, and the fallback takes a later free
       edge. The bounds on the wait are derived with the slot arbiter in
       :doc:`spec`.
   * - Flow enable or disable against events in flight
     - Ordered by slot. Events in older slots complete, including their
       frequency words and row writes. Events in younger slots see the new
       state. After an enable, no state of an older event is used.
   * - Gain and other configuration writes against events in flight
     - Ordered by slot. Events in older slots use the old value, events in
       younger slots the new one.
   * - Holdover word against event word on ``map_freq``
     - Both use pipeline slots, so they leave in slot order and never in one
       cycle.
   * - Fallback word against a packet of its own flow
     - A fallback in a slot younger than an accepted packet of its flow, or
       of a flow disabled in an older slot, is dropped and sends no word. A
       word is sent only in the holdover that it was formed for, and a later
       holdover of the flow gets a word of its own.
   * - Two requests for one flow at consecutive edges
     - They play consecutive slots in order.
   * - Register access across ``rst_core_n``
     - The access may or may not take effect before the reset, and the reset
       then returns every register to its reset value. If the host still
       holds the request when the reset ends, the core performs the access
       again, and ``csr_ack`` falls only after that access has finished. A
       read returns either the value from before the reset or the
       value after it, never a mixture. Software configures the block again
       after a core reset.
   * - Register access across ``rst_csr_n``
     - The transfer is abandoned and ``csr_ack`` stays low. If the core had
       seen the request, the access is performed once. Otherwise it is never
       performed. A request after the reset is taken only after any access
       in the core has finished, and it is never merged with the old one.
   * - Classifier and mapper transfers across ``rst_core_n``
     - Packets, responses and frequency words in flight are lost, and the
       mapper must drop its outstanding requests. After the reset every flow
       is disabled.

Resets at the ports
-------------------

While the core logic is in reset, ``cls_ready``, ``map_req_ready``,
``map_rsp_valid`` and ``map_freq_valid`` are low and the core does not
acknowledge. While the ``clk_csr`` side is in reset, ``csr_ack`` and
``csr_rdata`` are 0 and ``csr_req`` is ignored. These levels hold as soon as a
reset is low, at power-up too, whatever state the flops and SRAMs came up in
(specification, *Power-up*). The minimum lengths, 160 ns for each reset with its
clock running, and the release timing are derived in :doc:`spec`.
``cls_ready`` and ``map_req_ready`` first rise after the third or fourth
``clk_core`` edge following the rise of ``rst_core_n``. A request raised in
the first cycle after ``rst_csr_n`` rises is sampled from the third or fourth
``clk_csr`` edge on.
