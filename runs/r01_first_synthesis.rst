r01: first synthesis and the choice of LANES
============================================

The whole RTL at ``LANES`` = 16 gave 85,303 cells (31,849 registers) and
30,889 um2 with the SRAMs. The filter kernels are about 29,000 of those
cells, so 8 lanes would halve them to roughly 70,000 to 72,000 cells. 16 is
nearer the planned 80,000 and meets the throughput without time
multiplexing, so ``LANES`` stays 16. The pipeline accepts only 16 today;
8 and 4 are not built.

The worst paths were the row-port inputs (-117 ps at the 430 ps budget,
logic before the first register) and a reset-gated ``row<n>_ready``. Both
were moved into plain pin registers (commit 3b0ba74). The cell area is
about 14,400 um2, a third over the plan's 11,000 um2 estimate, so the
outline grew from 262 x 219 um to 283 x 235 um at 60% utilization.
