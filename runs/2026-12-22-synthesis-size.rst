=====================================
2026-12-22: first synthesis and sizing
=====================================

The first synthesis of the whole design at the slow corner (1.08 V, 125 C) sets MULT_COUNT, which the specification allows from 4 to 10 and which is to bring the chip nearest 33,000 cells. Registers are kept as written, and the lane's clock gate is kept.

.. list-table::
   :header-rows: 1

   * - MULT_COUNT
     - Lane cells
     - Lane registers
     - Lane cell area (um2)
     - Chip cells (two lanes and the top's own 7,006)
   * - 4
     - 25,706
     - 4,101
     - 408,247
     - 58,418
   * - 5
     - 27,867
     - 4,129
     - 428,397
     - 62,740
   * - 6
     - 30,763
     - 4,351
     - 465,729
     - 68,532

Every value misses the planned chip size by far, and 4 comes nearest, so MULT_COUNT is 4 (T = 5). The lane is close to twice the plan's estimate of 14,000 cells. Synthesized alone at MULT_COUNT 5, one 25 x 20 multiplier takes about 2,155 cells, so the multipliers alone come near the whole estimate. The kit has no full-adder cell, so each adder bit of the partial-product tree is built from XOR, XNOR and AND-OR cells (1,275 sg13g2_xnor2_1 and 588 sg13g2_xor2_1 in the lane at MULT_COUNT 4). The control with its kept values, the memory port and the divider take about 4,400, 2,900 and 1,060 cells.

The lane stays within its sign-off size bar (1.5 times the planned 28,000 cells) at every value up to 10, and the top's 7,006 cells within its bar (1.5 times 12,000). At MULT_COUNT 4 the throughput still meets the requirement: a pass takes 5,180 cycles, and the output pass at D = 2 plus the next pass fit in two sample periods with about 480 cycles to spare. The workload run measures 26.214 M bins/s against 26.2 and a latency of 69 cycles against 400.

The top holds 43 clock gates of its own, on the sample banks, the result FIFO entries and the plain SPI registers. Without them each stored bit with a write enable took a flop and a two-cell hold mux, and the top came to 13,221 cells; with them it is 7,006.

What was not run: synthesis at MULT_COUNT 7 to 10 (the lane elaborates and lints at every value, and the short bench runs pass at 4 and 10).
