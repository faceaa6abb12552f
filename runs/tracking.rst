Tracking of the control law
===========================

These runs close the control law of one flow through a mapper that plays
``F / NOMINAL`` words per nominal interval, with the jitter buffer's sequence
rules, over the full length of each tracking case. The model is
``model/tracking/tracking.c``, and ``make tracking`` runs every case of
``model/tracking/cases.txt`` in about 15 seconds on twelve cores
(``TRACKING_LAW=1.0`` selects the law of release 1.0). It is not part of CI.

Traffic in every case: transit is 10 packet intervals plus a uniform variation
of 0 to 2 intervals, 1% of packets arrive 8 intervals late, 0.1% are lost and
one in 10,000 swaps with its neighbour, from seed 1. ``NOMINAL`` is
``0x4000_0000``, ``TARGET`` 32, ``OUTLIER`` its reset value and ``RESYNC`` 8.
The cases run 2,000,000 packets. The step case runs 3,000,000 so that a
million packets follow its settling limit, and the holdover case stops the
sender for 48,000 packets (1.5 s) at packet 1,000,000, during which the mapper
keeps playing at the last word.

A case passes when no flow resynchronizes, overruns or plays an empty buffer
(except during the silence), and when from 1,000,000 packets after its start,
step or silence the fill stays within ``TARGET`` +- 8 at every packet and the
mean of ``F`` over every window of 100,000 words is within 1 ppm of
``NOMINAL * (1 + d)``. The resync case makes the sender jump 1,000 sequence
numbers at packet 1,500,000 and passes when the next word is within 1 ppm of
the mean of the 100,000 words before the jump.

Release 1.0 law (failed run)
----------------------------

``make tracking TRACKING_LAW=1.0 TRACKING_SETTINGS="kp=0x40 ki=0x10"``, the
gains of the release 1.0 bench. All eight cases fail, the sender at the
local rate included. The reference ``t[0]`` never moves, so ``pe`` ramps
by ``65536 d`` ticks a packet and the buffer runs over or dry.

.. list-table::
   :header-rows: 1

   * - Case
     - First overrun
     - First resync
     - Resyncs
     - Late packets
   * - 0 ppm
     - none
     - none
     - 0
     - 2,055 (the fill drifts to the window's edge)
   * - +5 ppm
     - 565,426
     - 568,360
     - 4
     - 0
   * - -5 ppm
     - none
     - 761,979 (underrun, then late)
     - 3
     - 8,711
   * - +50 ppm
     - 256,869
     - 263,098
     - 8
     - 0
   * - -50 ppm
     - none
     - 214,900
     - 8
     - 7,413
   * - -50 to +50 ppm
     - 1,332,573
     - 214,900
     - 11
     - 3,397

With ``KP = 0x400`` and ``KI = 0x4`` the first overrun at +50 ppm comes after
100,878 packets. At 32,000 one-word packets a second these are 3 to 24 s of
E1. This defect stays listed for release 1.0.

Revision B law
--------------

``make tracking``, operating gains ``KP = KI = 0x0010``. All twelve cases
pass, and they pass again with seeds 2 and 3.

.. list-table::
   :header-rows: 1

   * - Case
     - Fill settled at packet
     - Mean settled at packet
     - Fill after settling
     - Worst window after settling
   * - 0 ppm
     - 24
     - 225,917
     - 26 to 32
     - -0.416 ppm
   * - +5 ppm
     - 24
     - 248,614
     - 26 to 32
     - -0.412 ppm
   * - -5 ppm
     - 24
     - 123,874
     - 26 to 32
     - -0.420 ppm
   * - +50 ppm
     - 24
     - 286,597
     - 27 to 33
     - -0.355 ppm
   * - -50 ppm
     - 24
     - 260,605
     - 26 to 32
     - -0.462 ppm
   * - -50 to +50 ppm at 1,000,000
     - 24
     - 1,453,152
     - 26 to 32
     - -0.374 ppm
   * - +50 ppm, first packet 8 intervals late
     - 24
     - 249,613
     - 27 to 33
     - -0.355 ppm
   * - +50 ppm, ``NOMINAL = 0x3000_0000``
     - 24
     - 286,597
     - 27 to 33
     - -0.355 ppm
   * - 0 ppm, 60,000,000 packets
     - 24
     - 225,882
     - 26 to 32
     - -0.441 ppm
   * - +50 ppm, 60,000,000 packets
     - 24
     - 286,593
     - 26 to 33
     - -0.393 ppm
   * - Holdover at +50 ppm
     - 1,048,024 (end of silence)
     - 1,293,856
     - 0 to 34 (refill after the silence)
     - -9.6 ppm (within a million packets of the silence)
   * - Resync at +50 ppm
     - not a target
     - not a target
     - not a target
     - next word -0.006 ppm from the settled mean

The first version of the law, without the reference's pull onto the arrivals
and with ``F = NOMINAL + (c << 6)``, passed the first eight cases (worst
window -0.233 ppm) but failed when run longer or set differently: at 0 ppm
the fill left ``TARGET`` +- 8 after 20,000,000 packets and the flow
resynchronized after 33,000,000, a first packet 8 intervals late left the fill
at 17 to 24, and ``NOMINAL = 0x3000_0000`` ran the flow dry. The pull (``pe >>>
10``) and the product with ``NOMINAL`` fixed all three, and the four cases were
added to ``model/tracking/cases.txt``. The pull raises the window bias from
about -0.2 to about -0.4 ppm.

The fill sits about 3 slots below ``TARGET`` because the fill counts valid
slots, while the loop centres the packets' distance from the play point, and
the two differ by the packets still in flight and the lost ones.

The window mean of ``F`` is a little below its mean over time because a
packet that arrives early raises ``F`` and is followed by a longer gap. The
bias grows with the gains: with ``KP = KI`` at ``0x0100`` the worst window at
+50 ppm was -3.3 ppm in the first version of the law, at ``0x1000`` -58 ppm,
while the fill stayed in range, and at ``-0x00F0`` the fill path nearly
cancels the phase path and the fill reached 55. These gains were run once
each over 1,500,000 packets to find the useful range that the specification
states.

What these runs leave out: the holdover unit's fallback word (the mapper
keeps the last word during the silence), the flow table's silence timer, and
the pipeline; the RTL bench compares every word of the block against the
reference model over shorter stretches of the same cases.
