Protocol models
===============

Two small Murphi models check the parts of the block where requests meet on
one slot, one bank or one state row. They follow the rules of the
specification (sequence rules, bank order rules and forwarding), and they are
the reason for some of those rules. ``make model`` builds both with rumur,
compiles the verifiers with ``cc -O2 -mcx16 -pthread`` and runs them with four
threads into ``build/model/``. It fails on an error trace, on a cover that is
never hit and on a run longer than five minutes. It is not part of CI.

Both models are cycle based. One rule firing is one ``clk_core`` edge together
with whatever the ports offer in that cycle, so every spacing and every
collision of inputs is explored. Fields that nothing may read (bubbles, free
slots, played rows, consumed operands) are undefined. This keeps the state
space small and turns any read of stale data into an error.

Jitter buffer model
-------------------

``model/murphi/jbuf_sequence.m`` contains the flow table sequence rules
(start, accept, late, duplicate, overrun, resync, play, all-ones), the
``FLOW_CTRL`` enable and disable writes, the write path from the ingress
through the write queue, the bank arbitration, the two-entry read stage with
``rd_full``, and the playout request register and skid with the registered
``map_req_ready``. Arrivals carry any sequence number in any cycle, so
duplicates, reordering, loss and late packets are all covered.

Within one edge the model applies, in this order: the bank accesses, the play
decision, the arrival decision against the play point left by that play, a
granted register write, and the registered handshakes (``wr_stop``,
``cls_ready``, ``rd_full``, ``map_req_ready``).

.. list-table:: Size
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - Flows
     - 2, in one bank or in two (both are explored)
     - 64 in 8 banks
   * - Slots per flow
     - 2
     - 64
   * - Sequence numbers
     - modulo 8
     - modulo 65536
   * - Target fill, resync limit
     - 1, 2
     - 32, 8
   * - Write queue, request skid
     - 3, 1
     - 4, 2

Two slots with sequence numbers modulo 8 is the smallest size that still has
all four outcomes (late, accept, duplicate, overrun) and a slot that is reused
every lap. With 4 slots modulo 8 no packet can be an overrun, and 4 slots
modulo 16 did not finish within 20 minutes. Payloads are the sequence numbers
they carry. Because the rules use only differences of sequence numbers and
their slot index, each flow is renumbered by whole laps after every edge, so
counterexample traces show sequence numbers shifted by multiples of 2. The
queue and skid are the smallest that pass (see below), so that an overflow
would show.

The model checks:

* ownership: a slot is accepted into only while it is free, a valid slot holds
  a sequence number inside the window at its own index, and ``FILL`` equals
  the number of valid slots;
* data: a play that finds its slot valid returns exactly that sequence
  number's payload, never a stale row or a later lap, and no accepted payload
  is lost in the write queue (overflow is an error);
* order: responses leave in request order, and plays follow the play point;
* progress: a read waits at most one cycle, a write is held at most two edges
  in a row, ``rd_full`` is never high two cycles in a row, and the read stage
  and skid never overflow. Together these bound every wait, so the block
  cannot stall.

Event pipeline model
--------------------

``model/murphi/event_pipeline.m`` contains edges 0 to 10 of the event
pipeline: the row macros (LF0 to LF3 as one row per flow), the pending-step
register, the two ring macros (AT1 pair minima, AT0 four-packet minima, eight
entries per flow), the write register and the two-entry write history, the
merge at edge 3 with its forwarding and the reference formed at distance 1,
and the integrator accumulate and step at edge 4 with their bypass. The
pipeline never stalls. In each cycle an arrival of either flow, a resync, a
packet that ends holdover, or a bubble enters, so every same-flow distance
from 1 to 10 occurs, and covers confirm each one.

A stored value is represented by the arrival index, modulo 16, of the event
that produced it. The merge and the accumulate are fixed functions of their
inputs, so an event that takes every input from the producer named by the
sequential model gets the same values. For the n-th packet of a flow these
producers are:

.. list-table::
   :header-rows: 1

   * - Field
     - Stored in
     - Producer
     - Restarted by
   * - ``t[n-1]``, ``quad[n-1]``
     - row words 2 and 3
     - packet n-1
     - start, resync
   * - ``A[n-1]``
     - row word 0
     - packet n-1
     - start
   * - ``R[n]``
     - row word 1
     - packet n-1
     - start, resync, end of holdover
   * - ``c_prev``
     - pending-step register
     - packet n-1
     - start, resync, end of holdover
   * - ``pair[n-2]``
     - AT1
     - packet n-2
     - start, resync
   * - ``quad[n-5]``
     - AT0
     - packet n-5
     - start, resync

A field that its restart or a negative index makes absent is not read. At
distance 1 the merge forms ``R[n]`` from the edge-3 register of packet n-1
and the pending step that packet inherited. The model counts the result as
the value of packet n-1 when that register holds the right ``R[n-1]`` and the
step comes from packet n-2, or is 0 because packet n-1 restarted the
reference. Once a ring entry can no longer be read by a later packet (after
3 arrivals for AT1 and 6 for AT0) it is made undefined, which keeps older laps
out of the state. With real transit values, even of a few bits, the rings
alone would hold eight values per flow in any combination, far more states
than a run of minutes can visit. A read of an address that the same macro
writes in the same cycle returns an undefined value, and consuming it is an
error. The pending-step register is made of flip-flops, so such a read
returns the value before the write.

Packets of a flow that are still in flight at a restart keep only the fields
that the restart leaves alone. After a resync they still produce the
integrator, which the resync packet takes from them, and after the end of
holdover they still produce every field but the reference and the pending
step.

The model checks that every field above reaches its consumer from the right
producer and is never undefined (the row and ring words at edge 3, the
reference at edge 3, the integrator and the pending step at edge 4), and that
once the youngest event of a flow has passed edge 9 the row, the pending-step
register and both ring entries hold its write.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``jbuf_sequence``
     - 3,799,224
     - 81,520,464
     - 203 s
     - no error, all covers hit
   * - ``event_pipeline``
     - 7,612,723
     - 28,340,489
     - 260 s
     - no error, distances 1 to 10 and restarts hit

Run times are with four threads on the development machine.

Each check was seen to fail on an altered copy of the model:

.. list-table::
   :header-rows: 1

   * - Alteration
     - Failure
   * - Write first even over a younger write to the read's own row
     - play returned the wrong payload
   * - No hold of a younger write to the row of the second read
     - play returned the wrong payload (two banks)
   * - Forwarding from any queued write, not only older ones
     - play returned the wrong payload
   * - No forwarding from the write queue
     - play read a row with no current payload
   * - Write queue of two entries
     - write queue overflow
   * - Write always before a read
     - read held twice
   * - No write history at edge 10
     - undefined read value consumed (distance 8)
   * - No write history at all
     - undefined read value consumed
   * - No bypass into the phase accumulate
     - undefined read value consumed (distance 1)
   * - Ring forwarding compared on the flow only
     - value from the wrong event
   * - Row and ring write captured at edge 10
     - undefined read value consumed (distance 9)
   * - Arrival count not cleared by a restart
     - undefined read value consumed
   * - Reference taken from the row read at distance 1
     - undefined read value consumed (distance 1)
   * - Reference taken from the edge-3 register at distance 1, without the step
     - value from the wrong event (distance 1)

What the models show
--------------------

Next lap of a slot
   The case that drives the bank order rules is a packet for the next lap of
   the slot being played. With 64 slots and ``PLAY`` at s, the arrival of
   s + 64 at the edge that plays s is accepted, because the play goes first
   and leaves ``d = 63``. Its write is presented at the next edge, which is
   also the bank edge of the read of s. If the write won, as a plain "write
   first" rule says, the read would return the payload of s + 64. The same
   happens when a resync packet lands in the slot just played. The rule that
   a read goes first over a younger write to its own row removes this case.
   With two banks a second form appears: the read of s waits in the second
   entry of the read stage while the read ahead of it uses another bank, and
   the write of s + 64 reaches the bank of s first. This is why a younger
   write to the row of the second read waits as well.

Older and younger writes
   A write is older than a read if it has landed or waits in the queue at the
   edge at which the play enters the read stage. This includes the write
   captured into the queue at that same edge. A read forwards only from older
   queue entries, the youngest matching one. Forwarding from any queued write
   returns a later lap.

Queue and skid depth
   With ``wr_stop`` high while any entry is occupied, three queue entries are
   enough. Three writes can still arrive after ``wr_stop`` rises, but the bank
   takes a waiting write at least every third edge. Two entries overflow. The
   design keeps four. With the ready rule of the playout the skid never holds
   more than one request, and the design keeps two.

Waits
   A read waits at most one cycle, because a read that lost the bank goes
   first at the next edge. A write can be held two edges in a row, once by the
   hold for the second read and once by a read that waited.

Simpler rule sets
   Two simpler rule sets were also checked, each with a plain "write first"
   bank rule, a single read register that holds one cycle, a two-entry queue
   and a one-entry skid: deciding the arrival before the play, and dropping
   as an overrun an arrival for the slot being played in the same cycle. Both
   were free of data errors. Both change what is seen at the ports, so the
   specification keeps play first with the full window, which needs the bank
   order rules above.

Pipeline forwarding
   The forwarding rule of the specification holds at every distance. A row
   word or the pending step comes from the youngest older event of the flow
   that has produced it, searched over the registers after edges 3 to 8 and
   the write history after edges 9 and 10, and otherwise from the macro or
   the pending-step register. A ring value comes from the youngest older
   event whose ring write address (flow and entry) equals the read address.
   At distance 1 the integrator and the pending step come from the register
   after edge 4 through the edge-4 bypass, and the reference is formed at the
   merge. The step that this needs is the one that the merge finds from
   distance 2 on, which is the same search that feeds the edge-4 operand when
   there is no bypass, so no extra path is needed. No other bypass and no
   stall are needed. After a restart, packets of the old run in flight are
   never used for a restarted field, because every such field that a new
   packet reads has a younger producer among the new packets. The resync
   packet takes the integrator from the packet before it at any distance,
   through the same bypass and forwarding as any other packet.

What the models leave out
-------------------------

* A third flow, and banks shared by some flows but not others. One shared
  bank and two separate banks are the two cases that the bank rules
  distinguish.
* The playout stages after the bank capture, which are a fixed delay, and the
  latency bounds of the specification.
* The slot arbiter, holdover fallback words and register reads of ``ROW``.
  They enter the event pipeline as cycles without an arrival, which the
  pipeline model covers as bubbles.
* A resync or end of holdover of a flow with fewer than five earlier packets
  since its start or last resync. It leaves fewer packets of the old run in
  flight, which the restart after five or more already contains.
* A second restart while packets from before an earlier restart, of either
  flow, are still in flight. Each kind of restart is checked with old packets
  at every distance, but their overlaps did not fit in five minutes.
* A start with packets of the flow in flight. A start is the first packet
  after an enable, and the disable before it is a register access more than
  ten cycles earlier, so the flow is idle as after reset. The first packet of
  each flow in the model is its start.
* The arithmetic of the control law, word widths and counters, which the
  reference model and the testbench check.
