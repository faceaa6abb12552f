Release 1.0
===========

Release 1.0 is commit ``32b8dfe``. Its figures come from one ``make signoff``
on a fresh clone of that commit with an empty ``build/`` (38 minutes on 8
threads, the two sign-off runs side by side on 7 each), and from
``signoff run --release`` on both configurations in the same clone. The
layouts it built are byte-identical to those of runs ``closure5`` and
``eco115_2`` (DEF sha256 starting ``1452c3c9`` and ``bf05d319``).

make signoff
------------

The target rebuilt synthesis, the 111 MHz layout to GDS and its views, the
ECO round with its count and equivalence proof, and the 115 MHz views, then
ran both sign-offs and the own checks on both databases:

.. code-block:: text

   SIGNOFF PASS damodar_acr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_115: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN SHIFT PASS: 8 chains, 1311 shift edges          (both databases)
   CLOCK REPORT PASS (slow), (typ), (fast)               (both databases)
   own-checks: PASS                                      (both databases)
   signoff: PASS

The lock check is not applicable in a clone outside the project folder,
because the locked limits are not beside it. It passed in the working
checkout (runs ``closure5`` and ``eco115_2``) and runs in CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - 111 MHz
     - 115 MHz
   * - Period (ns)
     - 9.009
     - 8.695
   * - Setup WNS at slow (ns)
     - +0.167
     - +0.067
   * - Hold WNS at fast (ns)
     - +0.077
     - +0.084
   * - Cell area (um2)
     - 1,248,900
     - 1,249,500
   * - Wire length (um)
     - 8,645,600
     - 8,641,200
   * - Power on the workload, typical (mW)
     - 36.9
     - 38.1
   * - Worst clock-tree edge at slow, own clock report (ns)
     - 0.318 (``wire35768/X``)
     - 0.312 (the ECO made ``wire35768`` a ``buf_4``)

Release runs
------------

``signoff run --release`` on each configuration, in the clone after
``make signoff``, side by side on 7 cores each (about 25 minutes):

.. code-block:: text

   PASS  record       19 of 19 items passed
   PASS  goals        6 of 6 items passed               (115 MHz: period_ns at most 8.695)
   PASS  frozen       6 of 6 items passed               (115 MHz)
           note: clock_tree: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS damodar_acr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS damodar_acr_115: 30 passed; not applicable: lock, rebuilt, levels, faults

Not run in this release: the kit's extra DRC rules (over an hour on this
die, and left out of a release above 10,000 cells), the protocol models
(``make model``, outside CI, last passed before RTL freeze), and the typical
and fast timing models against the layout of the frozen databases.
