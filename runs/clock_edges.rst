Clock-tree edges after routing
==============================

Release 2.2's 48-flow block failed its own clock report at one tree
buffer's input, in both steppings:

.. code-block:: text

   rel22, damodar_acr_b and damodar_acr_b_115, own clock report
   FAIL: 1 buffer in pins of clk_core over 350 ps in func_slow, worst 390 ps at clkbuf_13_7__f_clk_core/A
   CLOCK REPORT FAIL (slow)        (also typ, 364 ps, and fast, 350 ps)

This record gives the runs that found the cause and the new layouts of both
products. The rule that the flow now follows is in the floorplan document
(*Clock tree*) and the ECO document (*A round*).

The net
-------

``clknet_leaf_1_clk_core`` is driven by an ``sg13g2_buf_16`` at
(2093, 714) um and feeds two tree buffers and a clock gate, the farthest
buffer, ``clkbuf_13_7__f_clk_core``, at (2302, 268) um; its wire runs about
1,100 um. Read on the layouts of ``rel22`` (run ``probe48``, the layout tool
with the flow's own views and constraints, the layout's nominal extraction and its
copy scaled by 1.12 at slow):

.. code-block:: text

   database                      nominal   scaled at slow
   routed stage (9_finish)       0.340     0.378
   closure round 1 to the end    0.390     0.434

Where it moved
--------------

The routed stage's long-wire search had found no tree input over 0.3 ns
before its timing repair, and the net's cells did not change after it, so
the repair's incremental routes had taken its wires off and routed it anew.
Closure round 1 was run again on ``rel22``'s routed database with the wires
of every clock net compared before and after each route (runs ``dt0`` to
``dt3``, 4 threads, about one minute each):

.. code-block:: text

   dt0, the round as released
     after the main route:   clknet_leaf_146_clk_core clknet_leaf_322_clk_core
     after the near-limit diodes' route: + clknet_leaf_1_clk_core and five more
   dt1, set_dont_touch on every clock net: the same eight nets moved
   dt2, every clock net's wires FIXED
     after the main route:   none
     at the end:             the two nets that got near-limit diodes
   dt3, as dt2, with the diodes' nets kept whole: GR takes them off all the same

None of the cells on ``clknet_leaf_1_clk_core``, ``clknet_leaf_146`` or
``clknet_leaf_322`` changed: the detailed router had moved their wires to
make way for two gated tree nets that got near-limit antenna diodes and were
routed again whole. Marked FIXED, wires are left by both routers. The
round's slew step could only give the driver the next size, and it was
already the largest tree buffer.

The mend
--------

- ``flow/common.tcl``: clock nets' wires are marked FIXED while a later step
  routes, and a net is freed only where the step changes it (a pin on a
  changed cell, or a new diode). ``check_clock_edges`` stops a step if a pin
  on a clock net is over its slew limit in any scene.
- ``flow/droute.tcl``: the long-clock-input search runs again after the
  timing repair. A slow input whose net is driven by a tree buffer below
  ``buf_16`` has that driver resized one step a pass; others get a
  ``buf_16`` halfway along their wire. A search that still finds one after
  five passes stops the step.
- ``flow/fill.tcl`` and ``eco/round.tcl`` hold the clock wires through their
  routes, and ``flow/finish.tcl`` and every round check the clock edges on
  the parasitics scaled per corner. A round that fails deletes its database.

The check was seen to fail: the new round on ``rel22``'s 48-flow routed
database (run ``new_r1``) stopped with

.. code-block:: text

   clock edge over the limit after round 1: 0.383 ns against 0.350 ns at clkbuf_13_7__f_clk_core/A in func_slow
   clock edges: 2 clock-tree pins over the clock-path slew limit after round 1

and wrote no database. On ``rel22``'s derivative routed database (run
``new64_r1``) the round resized ``clkbuf_14_24__f_clk_core`` from ``buf_2``
to ``buf_4``, routed 7 clock nets again and passed the check.

The first layout with the mend stopped in the derivative's routed stage
(run ``lay6a``): a ``buf_2`` drove five leaf buffers whose inputs were over
0.3 ns on 112 to 284 um of wire, each got a ``buf_16``, their inputs loaded
the ``buf_2`` further, and three passes left chains of 15 ``buf_16`` cells
with five inputs still over. Release 2.2's layout carries those chains; its
first closure round then gave the ``buf_2`` the next size. The routed stage
now resizes such a driver itself.

New layouts
-----------

Run ``lay6`` (working checkout at ``e6403dd``, 8 threads, both products side
by side, 812 s) and run ``rel23`` (fresh clone of ``8a8e0b0``, the same
DEFs byte for byte):

.. code-block:: text

   routed stage, long clock inputs over 0.3 ns
     48 flows:    before the repair 4 (4 repeaters), then 0; after the repair 0
     derivative:  before the repair 9 (1 buffer resized, 4 repeaters), then 3 (3 repeaters), then 0;
                  after the repair 0
   clock edges checked at the finish step and after every round: all pass
   clock nets routed again by the rounds: closure round 1 only, 48 flows 2 (the two gated tree nets
     that got near-limit diodes), derivative 5; none in any later closure round or any ECO round

   own clock report, worst pin at slow (nominal extraction)
     48 flows:    0.295 ns at clkbuf_13_7__f_clk_core/A, both steppings (0.271 typ, 0.257 fast)
     derivative:  0.268 ns at clkbuf_leaf_57_clk_core/A, both steppings

   routed DEFs, sha256
     48 flows   111 MHz 069f1d73...   115 MHz 8b38dbff...
     derivative 111 MHz 28368275...   115 MHz e804fcd0...

The closure and ECO rounds (instances changed, share of the frozen
database):

.. code-block:: text

   48 flows    closure 232 0.33%, 39 0.06%, 19 0.03%, 5 0.01%; round 4 kept, +0.148 ns
               ECO     15 0.02%, 11 0.02%; round 2 kept, +0.051 ns
   derivative  closure 136 0.15%, 24 0.03%, 5 0.01%, 2 0.00%; round 4 kept, +0.340 ns
               ECO     2 0.00%, then none; round 4 kept, +0.059 ns

(slack: the round's own worst setup at slow on its scaled extraction.)
Sign-off of these layouts is in the release record (*Release 2.3*).
