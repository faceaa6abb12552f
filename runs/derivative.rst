Derivative at 64 flows
======================

The derivative ``damodar_acr_f64`` is the revision-B RTL at 64 flows, under a
wrapper top. Every figure here is from ``make PRODUCT=damodar_acr_f64`` at 8
threads unless a row names another run.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - 48 flows (release 1.3)
     - 64 flows
   * - Cells
     - 55,553
     - 67,968 (+22%)
   * - Flip-flops
     - 10,900
     - 12,996 (+19%)
   * - Clock gates
     - 108
     - 140
   * - Cell area
     - 0.948 mm2
     - 1.143 mm2
   * - Layout estimate of synthesis at 9.009 ns
     - +0.14 ns
     - +0.14 ns

The worst unrepaired groups are those of the 48-flow block (the loop
filter's stage-5 products, the holdover sum, the loop filter's stage-6 word)
and not the flow table.

Timing gate (run ``f64gate``)
-----------------------------

Before the outline was fixed, the 64-flow netlist went through release 1.3's
flow unchanged on a trial outline scaled for 64 flows at 53%: a core height
of 2,043 um target (540 rows, 2,041.2 um) and width 1.6 times the die height,
3,362.88 x 2,101.68 um, with all of the extra height in spine 2 (470 um
against 385 um) and the extra width in the east column. The gate asks for
placed and globally routed timing at slow within 5% of the period (-0.45 ns
at 9.009 ns), and for the routed figure at 8.695 ns with sign-off's
parasitics no worse than about -0.26 ns.

.. list-table::
   :header-rows: 1

   * - Point
     - 48 flows (``rel17``)
     - 64 flows (``f64gate``)
     - Gate
   * - Placement, flow estimate
     - +1.45 ns
     - +0.96 ns
     - met
   * - Global route, before repair
     - -1.74 ns, TNS -242.5 ns
     - -0.88 ns, TNS -26.6 ns
     -
   * - Global route, after repair
     - -0.81 ns, TNS -8.1 ns
     - +0.08 ns, TNS 0
     - met
   * - Global-route overflow (total congestion)
     - 12,176
     - 11,601
     -
   * - Routed, flow's nominal extraction at 9.009 ns
     - +0.09 ns
     - +0.12 ns
     -
   * - Routed, sign-off's parasitics at 9.009 ns
     - -0.338 ns
     - -0.587 ns, TNS -6.70 ns, 20 endpoints
     -
   * - Closure round 1 at 9.009 ns (309 cells, 0.36%)
     - +0.056 ns
     - +0.089 ns
     -
   * - Closed database at 8.695 ns, sign-off's parasitics
     - -0.258 ns, 114 endpoints
     - -0.225 ns, TNS -6.30 ns, 98 endpoints
     - met
   * - After two ECO rounds at 8.695 ns (117 and 29 cells)
     - +0.061 ns
     - +0.051 ns
     -

Both figures of the gate were met on the first attempt, so the RTL was not
changed and the 48-flow block keeps its netlist. The release-1.0 layout that
read -2.31 ns was made by release 1.0's first flow, before the SRAM read
flops were held at their pins, the tree was built for the clock-path slew
limit and the chains were stitched by location.

The worst endpoint groups at 8.695 ns on the closed database, from the ECO
diagnosis script:

.. code-block:: text

   group                                            worst_ns  ends  fail data_ns levels path_um  cause
   u_acr.u_flowtable.flow_gen[*].slots[*]             -0.225  4709    52   6.859     22    3991  wire length
       from u_acr.u_ingress.issue_seq[2]
   u_acr.u_holdover.sum[*]                            -0.213    41     3   7.645     39    1796  wire length
   u_acr.u_flowtable.response_data[*]                 -0.147    38     3   7.485     15    4475  wire length
   u_acr.u_flowtable.flow_gen[*].u_clock_gate.u_cell  -0.101    43     3   6.430      6    3541  wire length
   u_acr.u_flowtable.flow_gen[*].miss[*]              -0.101   922     8   6.715     24    3862  wire length

The flow table's decision paths (issue sequence into every flow's slot
bitmap) are again the worst, as the design review expected (finding D1), but at 0.2 ns rather
than 2 ns. The congestion map of the global routes
(``runs/images/f64gate_congestion.png``) shows the overflow in spine 2 and the
east column, where the placer put the flow table, and in the 30 um channels
between the jitter-buffer macros. No region is blocked: 0.7% of the die is
above the router's capacity, against 0.9% at 48 flows.

.. image:: images/f64gate_congestion.png
   :width: 100%

Placed on the trial outline, the cells take 52.6% of the core after closure,
without spare cells.

Spare cells and the tree (run ``f64spare``)
-------------------------------------------

Run ``f64spare`` is the same netlist on the trial outline with the spare
clusters of the floorplan document (159 clusters, 318 spare flops, 42,985 um2,
2.9% of the cell area) and with the routed repair on sign-off's parasitics
described below.

.. list-table::
   :header-rows: 1

   * - Point
     - ``f64gate``, no spares
     - ``f64spare``
   * - Placement, flow estimate
     - +0.96 ns
     - +1.14 ns
   * - Clock tree stage
     - +0.61 ns
     - +0.37 ns
   * - Clock-tree buffers
     - 3,738
     - 3,997
   * - Global route, before repair
     - -0.88 ns, TNS -26.6 ns
     - -3.83 ns, TNS -553.4 ns
   * - Global route, after repair
     - +0.08 ns
     - -0.81 ns, TNS -9.99 ns
   * - Routed, sign-off's parasitics at 9.009 ns, before the routed repair on
       them
     - -0.587 ns
     - -0.276 ns, 12 endpoints
   * - Routed, after that repair
     - 
     - +0.021 ns (68 cells)
   * - Closure rounds at 9.009 ns
     - 309, 43, 23, 0 cells
     - 46, 14, 5, 0 cells, +0.054 ns

Most spare flops lie where the flops around them are behind clock gates, so
163 of the ungated tree's leaf nets hold spare flops alone (137 of them one
flop), which accounts for most of the 259 extra tree buffers. The global
route then read 0.9 ns worse after repair. Its worst path ends at the clock
gate of flow 62: the tree stage had moved that gate 1,110 um (Manhattan)
from its placed position, against 420 um in the run without spares, and the
enable from the
flow table's decision logic reached it through a drive-2 NAND on 0.42 pF with
a 2.05 ns edge. This is the flow table's wire-bound decision path, not a
spare-cell path, and its place depends on the tree. The routed repair and the
closure rounds mended it: the routed database of ``f64spare`` read -0.276 ns
with sign-off's parasitics, against -0.587 ns without spares, and closed at
+0.054 ns. The global-route figure with spares is outside the gate's 5% of the
period; the gate itself was judged without spares, on release 1.3's flow, and
the routed figure with spares is the one that the rest of the flow works
from.

Routed repair on sign-off's parasitics
--------------------------------------

Sign-off scales the capacitance of its extraction by 1.12 at slow and 0.88 at
fast, and release 1.3's flow timed its routed repair on the nominal
extraction, so its closure rounds mended the difference afterwards. The
derivative's routing stage now writes its extraction after the nominal
repair, reads copies scaled per corner as the ECO rounds do, and repairs the
failing paths a few cells at a time, legalizing and rerouting only the
changed cells. The flow's figure and the ECO diagnosis with sign-off's
parasitics (both at 9.009 ns, slow and fast, functional mode):

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow, nominal, slow
     - Sign-off's parasitics, slow
     - Sign-off's parasitics, fast
     - Closure rounds
   * - ``f64gate``, without the step
     - +0.12 ns
     - -0.587 ns
     - +1.739 ns setup, +0.063 ns hold
     - 309, 43, 23, 0 cells
   * - trial outline, no spares, with the step
     - +0.32 ns (finish stage)
     - +0.084 ns
     - +1.738 ns setup, +0.096 ns hold
     - not run
   * - ``f64spare``, with the step
     - 
     - -0.276 ns before, +0.021 ns after (68 cells)
     - +1.923 ns setup, +0.100 ns hold after
     - 46, 14, 5, 0 cells

The sign-off command's own timing run on the ``f64gate`` database after its
closure rounds passed (``signoff run --only timing``, 39 of 39 slack items).
The 48-flow block keeps release 1.3's flow without this step, so its layouts
are unchanged.

Outline and first passes on it (runs ``f64full1`` and ``f64full2``)
--------------------------------------------------------------------

The outline was fixed from the measured area of run ``f64spare`` (floorplan
document, *Derivative outline*): 542 rows, a die of 3,374.88 x 2,109.24 um,
with spine 2 at 478 um. Run ``f64full1`` is the first pass on it.

.. list-table::
   :header-rows: 1

   * - Point
     - ``f64full1``
     - ``f64full2``
   * - Placement, flow estimate
     - +1.00 ns
     - same placement
   * - Clock tree stage
     - +0.40 ns
     - same tree
   * - Global route, before and after repair
     - -4.54 ns, then -2.61 ns (TNS -423.6 ns, 3,611 endpoints before)
     - same
   * - Routed, flow's nominal extraction
     - +0.02 ns
     - +0.18 ns
   * - Routed, sign-off's parasitics at 9.009 ns, before the repair on them
     - -0.470 ns, 161 endpoints
     - +0.099 ns
   * - After that repair
     - -0.125 ns, 27 endpoints (444 cells)
     - +0.098 ns (397 cells, hold at fast +0.070 to +0.093 ns)
   * - Closure rounds at 9.009 ns
     - 140, 10, 11, 1 cells, stopped at -0.138 ns (30 endpoints)
     - 127, 4, 7, 2 cells, +0.083 ns
   * - 8.695 ns, before the ECO rounds
     - -0.451 ns, 1,285 endpoints after two rounds
     - -0.212 ns, TNS -27.9 ns, 448 endpoints
   * - ECO rounds at 8.695 ns
     - 2 rounds, no gain
     - 51, 213, 47, 1 cells (0.06%, 0.24%, 0.05%, 0.00%), each proved
       equal: -0.139, -0.093, -0.087, -0.087 ns
   * - Cell area, utilization
     - 
     - 1,566,805 um2 at 111 MHz (53.08%), 1,567,848 um2 at 115 MHz (53.09%)

In ``f64full1`` the flow's nominal routed repair left the layout at +0.02 ns
on its own extraction, but -0.470 ns on sign-off's, and the wire-bound
flow-table paths that remained (clock-gate enables with 2 ns of clock skew
against their launching flops) were beyond the few-cell rounds. Run
``f64full2`` gives the routed repair a fill share of 0.012, so that it times
the wires of paths near the target with 12% more capacitance and keeps
0.11 ns in hand; the layout then reads +0.099 ns with sign-off's parasitics
before any further repair, and the first stepping closes in the flow.

The second stepping of ``f64full2`` stops 0.087 ns short on one endpoint,
``u_acr.u_holdover.sum[34]``. Its path is 40 levels from a holdover read flop
and has 1.16 ns of clock skew against it: the read flop's clock arrives at
4.30 ns and the sum register's at 3.14 ns. The same late branch of the tree
fails sign-off's skew check at the ports (below).

Clock skew at the port registers
--------------------------------

Sign-off holds every register on a port path within 500 ps of the mean
clock arrival of those registers (with macros in the block). The 48-flow
block meets it; the derivative does not:

.. code-block:: text

   f64gate (trial outline, closure rounds), signoff run --only timing:
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.62511 ns (at most 0.5),
        u_acr.u_playout.map_rsp_data[26]$_DFFE_PP0P_/CLK at 4.242, mean 3.617; 27 of 290 port registers over
   f64full1 (final outline), signoff run --only clocks:
   fail port_skew/func/slow_1p08V_125C/clk_core: 0.76729 ns (at most 0.5),
        u_acr.u_playout.port_flow[4]$_DFF_PP0_/CLK at 4.136, mean 3.369; 79 of 293 port registers over
   fail port_skew/func/typ_1p20V_25C/clk_core: 0.56396 ns (at most 0.5), ...; 78 of 293 port registers over

On the ``f64full2`` database the classifier's 168 port registers arrive at
3.09 to 3.61 ns (mean 3.23) at slow and the mapper's 118 at 3.08 to 3.91 ns
(mean 3.66), with the playout's ``map_rsp_data`` and ``port_flow`` registers
in spine 3 the latest. Their clock comes from the root at the south edge up
into spine 2 and back down into spine 3 round the jitter-buffer rows: the
branch from ``clkbuf_11_4__f_clk_core`` at (1,383, 707) um to
``clkbuf_leaf_21_clk_core`` at (1,650, 261) um carries three of the routing
stage's long-wire repeaters and 1.15 ns (2.32 ns at the branch's driver,
3.47 ns at the leaf buffer's output). The tree builder takes no account of the macro
rows, and the derivative's taller spine 2 makes the detour longer.

A first attempt drove each tree buffer whose driver lies across a macro row
from the nearest earlier net of the free-running tree on its own side (within
600 um, 0.3 to 1.0 ns earlier, with room for a load). It re-drove six buffers
but found no such net for ``clkbuf_leaf_21_clk_core``: the only nets near it
on its side are the first levels of the tree at the root, over 1.5 ns
earlier. It was not kept.

The tree stage now drives each branch whose driver lies above the lowest
macro row and whose load lies below it (spine 3, where the clock pin is) from
the root net through a chain of ``buf_4`` cells on the south side, stopped
when the chain's arrival reaches the one that the tree builder planned for
that load at its placement estimate. The detour round the rows is what the
estimate does not see, so the chain gives the subtree the arrival that the
tree builder meant it to have. On the final outline four branches moved:

.. code-block:: text

   tree branch clknet_11_4__f_clk_core: 2 loads below the macro rows, planned 2.081 ns, now 2.112 ns through 16 buffers
   tree branch clknet_12_0__f_clk_core: 1 loads below the macro rows, planned 2.094 ns, now 2.201 ns through 16 buffers
   tree branch clknet_13_0__f_clk_core: 1 loads below the macro rows, planned 2.216 ns, now 2.267 ns through 16 buffers
   tree branch clknet_16_2_0_clk_core: 1 loads below the macro rows, planned 2.619 ns, now 2.656 ns through 20 buffers

Run ``f64full3`` is the final outline with this step (the same netlist,
placement and spares as ``f64full2``):

.. list-table::
   :header-rows: 1

   * - Point
     - ``f64full2``
     - ``f64full3``
   * - Port registers at slow, routed (classifier; mapper)
     - 3.09 to 3.61 ns; 3.08 to 3.91 ns
     - 3.04 to 3.33 ns; 2.96 to 3.29 ns
   * - Global route, before and after repair
     - -4.54 ns, -2.61 ns (TNS -423.6 ns)
     - -2.62 ns, -1.73 ns (TNS -9.2 ns)
   * - Routed, sign-off's parasitics at 9.009 ns
     - +0.098 ns
     - +0.135 ns, hold +0.095 ns at fast
   * - Closure rounds at 9.009 ns
     - 127, 4, 7, 2 cells
     - 55, 1, 1, 0 cells (0.06% at most), +0.135 ns
   * - 8.695 ns before the ECO rounds
     - -0.212 ns, 448 endpoints
     - -0.179 ns, TNS -0.30 ns, 5 endpoints
   * - ECO rounds at 8.695 ns
     - 51, 213, 47, 1 cells, -0.087 ns
     - 23, 3, 4, 3 cells (0.03% at most), +0.042 ns after round 1, +0.052 ns
       after rounds 2 to 4
   * - Cell area, utilization (111 MHz)
     - 1,566,805 um2, 53.08%
     - 1,558,316 um2, 52.95%

The holdover's read flops, which launched the last miss of ``f64full2``,
now arrive with the rest of the tree, and the hold cells fell from 1,129 to
475. The chains' buffers and nets are named
``clkbuf_clk_core_root_chain_N_I`` and ``clknet_clk_core_root_chain_N_I``;
the first build named a buffer and its net alike, which the sign-off
command's netlist reader refused (``Cannot add cell ... because a signal with
the same name was already created``), and the layout rebuilt with the new
names (run ``f64full4``) gives the same figures at every stage.
