=====================================
Top clock tree within the own limits
=====================================

The clean rebuild of 2d930af failed the project's clock tree check at the slow corner. The top's registers came up to 3.021 ns after the clock pad's output (limit 3.000 ns), and their mean at the lane boundary lay 0.325 ns after the lanes' port registers (limit 0.261 ns). Flat timing across the boundary still met, with 0.073 ns of setup and 0.025 ns of hold.

Cause
=====

The database of that rebuild could no longer be read after the place-and-route tool's database format changed, so both levels were rebuilt from commit 3e53223 in the working build folder, with the same results at the clock tree stage. A script read the latency of every top register at the slow corner, with the placement estimate, together with its location and the buffers on its clock path.

* The builder's reserve for legalizing and routing took the whole skew limit of 0.2 ns, which left it no room within the limit. The tree had 16 levels, 655 buffers and 129 mm of wire, and the top registers spread over 0.60 ns (3.063 to 3.664 ns).
* The latest registers were the gated sample slots. Each slot's 192 registers reach from the south to the north end of the west column (2.2 mm), and slot 3 of both banks also holds registers in the east column. The branch behind such a gate crossed the core twice.
* The lanes' clk pins sit on a short branch, so the top registers that are balanced against the lanes' insertion delay came out late.

Fix
===

The skew limit of the top's tree is now 0.37 ns (flow/top/cts.tcl), the limit that the builder itself gave as leaving room beside its reserve. The tree then has 14 levels, 566 buffers and 122 mm of wire. No other setting changed.

Results
=======

Figures before come from the whole sign-off and ``make checks`` of the clean rebuild of 2d930af. Figures after come from the layout of commit c09e0ff in the working build folder: ``signoff run --only slack``, ``--only clocks,electrical`` (both passed), and ``make check-clock-tree`` and ``make check-flat-timing`` on the parasitics of those runs.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless noted
     - Before (2d930af)
     - After (c09e0ff)
   * - top registers, latency
     - 3.025 to 3.564 ns
     - 2.664 to 3.047 ns
   * - top insertion delay after the pad (limit 3.000 ns)
     - 3.021 ns
     - 2.529 ns
   * - top registers at the lanes, farthest from their mean (limit 0.261 ns)
     - 0.263 ns
     - 0.171 ns
   * - lanes' port registers against the top's (limit 0.261 ns)
     - -0.325 ns
     - -0.179 ns
   * - the same at the fast corner
     - -0.223 ns
     - -0.112 ns
   * - sign-off setup and hold, top
     - 0.095 ns, 0.040 ns
     - 0.201 ns, 0.085 ns
   * - flat setup and hold
     - 0.073 ns, 0.025 ns
     - 0.178 ns, 0.066 ns

The clock tree check passed at both corners and all three levels::

   top registers: insertion delay 2.529 ns (limit 3.000 ns)
   boundary offset -0.179 ns (limit 0.261 ns)
   clock tree check passed

Not done here: the gated slots' registers were left where placement put them. Keeping each slot in one part of the column would shorten the gated branches further.
