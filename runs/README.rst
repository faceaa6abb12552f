Runs
====

One row per run that decided something. Slack is at the slow corner in
functional mode unless stated, hold at the worst corner. Each run with a record
has its own page here; sign-off figures are also in ``runs/signoff.csv`` once a
run is recorded.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - Trial synthesis, 64 flows
     - synthesis
     - -1.459 (unrepaired)
     - -467.6
     - not timed
     - not routed
     - not run
     - 1.043 mm2 cells
     - ``trial_synthesis.rst``
   * - Trial synthesis, 48 flows
     - synthesis
     - -1.749 (unrepaired)
     - -107.2
     - not timed
     - not routed
     - not run
     - 0.863 mm2 cells
     - ``trial_synthesis.rst``
   * - First layout, 64 flows
     - global route, repaired
     - -2.31
     - -7,659.8
     - +0.07
     - not read
     - not run
     - 54% utilization
     - ``place_48.rst``
   * - First layout, 48 flows
     - global route, repaired
     - -0.36
     - -1.84
     - +0.10
     - 8,049 tracks
     - not run
     - 50% utilization
     - ``place_48.rst``
   * - Refitted outline, 48 flows (release2)
     - GDS, SIGNOFF PASS
     - +0.364
     - 0
     - +0.083 (fast)
     - 0 router markers
     - 0
     - 1.242 mm2 cells, 52.9%
     - ``first_signoff.rst``
