First placement at 48 flows
===========================

The 48-flow netlist of the trial synthesis went through floorplan, scan
insertion, power grid, placement, clock tree and global route with the
layout scripts as they stood (``make build/pnr48/6_groute.odb``, 4 threads),
on the outline estimated for 64 flows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold worst (ns)
     - Utilization
   * - Placement (ideal clocks)
     - 0.00
     - 0.00
     - -0.65
     - 49%
   * - Clock tree, repaired
     - -1.16
     - -2.93
     - 0.10
     - 50%
   * - Global route, before repair
     - -3.79
     - -280.45
     - -0.17
     - 50%
   * - Global route, repaired
     - -0.36
     - -1.84
     - 0.10
     - 50%

Timing at global route after repair is within 5% of the period (-0.45 ns),
with scan flops, clock gates, OCV and uncertainty in. Global routing still
left an overflow of 8,049 tracks, so this database was not taken to detailed
routing. Utilization is 50% because the outline was sized for 64 flows; it is
fixed at RTL freeze from the measured area.

The same flow at 64 flows had reached -2.31 ns after repair at global route,
with its worst paths inside the flow table (a play decision through the fill
update of every flow), where 2 to 5 ns of each path was wire across the
flow-table region.
