Trial synthesis and the choice of FLOWS
=======================================

The first synthesis took the full RTL at 9.009 ns with the functional
constraints, the slow corner of the cells and SRAMs, and the technology LEF in
place of a wire-load model (``make synth``, 8 threads). We then ran the same
RTL with the top's parameter set to 48.

.. list-table::
   :header-rows: 1

   * - Figure
     - FLOWS = 64
     - FLOWS = 48
   * - All cells, SRAMs included
     - 63,617
     - 51,648
   * - Cells without buffers, ties and SRAMs
     - 59,997
     - 48,774
   * - Flip-flops
     - 11,592
     - 9,768
   * - Clock gates
     - 76
     - 60
   * - Standard-cell area (um2)
     - 1,043,458
     - 862,985
   * - Worst slack, unrepaired, ideal clocks (ns)
     - -1.459
     - -1.749

With hierarchy kept at 64 flows the flow table alone was 49,493 cells and
7,408 flops, the loop filter 7,126 cells and the jitter buffer 3,259. The flow
table holds every flow's state and the 64-slot bitmap in flip-flops, read and
written through flow-wide multiplexers.

The specification lets trial synthesis pick the value of ``FLOWS`` within 48
to 64 that comes nearest the estimate of 32,000 cells. That is 48, so the top's
default is now 48. The count is still about 1.6 times the estimate, because
the estimate did not foresee the cost of the bitmap's update logic. Nothing
was padded or cut to move it, and the sign-off bar on size (1.5 times 64,000
cells) is far off.

The unrepaired worst paths at 64 flows were the holdover's 35-bit history sum
(-1.46 ns), the two 16 x 16 multiplies in edge 5 (-1.41 ns) and the flow
table's per-flow update from the issued flow ID (-0.69 ns). Synthesis's own
estimate after sizing met the clock at both sizes, so these were left to
placement to judge (see ``place_48.rst``).
