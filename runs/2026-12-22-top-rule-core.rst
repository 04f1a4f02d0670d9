=============================================
Top core from the utilization rule, reset tree
=============================================

The top's core had been derived from 53% utilization of the free area (1,835.35 um wide) and then widened to 1,969.12 um, which the specification does not allow. The floorplan stage now computes the core from the rule on the synthesized netlist with its scan flops, and shares the columns' rows by the logic that each column holds. Three more changes went into the same layout: the lane's die width rounded down to the site grid (1,628.64 um, so that its area stays under the die-area goal), the lane's LEF read as written with TopMetal1 open, and the synchronized reset built as a buffer tree. Every layout below was judged by ``signoff run --only slack,electrical`` on its routed database before the next.

Column sizes
============

The logic once scanned is 179,680 um2 in the west column's units and 52,527 um2 in the result port. The rule gives a core of 4,115,529 um2, 1,823.22 um wide at the fixed height of 2,257.28 um, so the columns have 194.58 um between them. Shared in proportion to the logic over the whole column width, the east column came out at 44.16 um, or 34 um of rows beside the lane halo. Shared over the rows outside the halos, it is 49.92 um and the west column 144.96 um.

At placement the columns hold 57.5% (west) and 58.9% (east) of their area including the halo strip, and after routing 63.1% and 73.4%. The channel and the margin above ``u_lane0`` hold almost no cells. The global router left 80 gcell edges over their adjusted capacity by 96 tracks in all, each with free tracks left, in the west column at the channel's height (the SPI registers) and a few in the east column. Detailed routing ended with no violation.

Attempts
========

Full tree kept from repair (44.16 um east column)
   The tree's buffers and nets were all kept from repair. After the clock tree, hold repair reached -1.888 ns from -1.922 ns on 709 endpoints, most of them result FIFO entries whose gated clocks arrive at 2.66 ns at the fast corner against 1.40 ns for the lane outputs that feed them. It stopped because hold cells displaced others and cost setup (RSZ-9492). The diode insertion of the route stage then failed on a net kept from repair.

Rows shared outside the halos, lanes in the tree
   With the east column at 49.92 um and the nets of the tree open to hold repair, hold after the clock tree met at 0.100 ns. The tree still took in the lanes' ``rst_n`` pins, which then missed their port budget by 2.529 ns at the slow corner.

First routed layout
   With the lanes' pins on the synchronizer's net, the sign-off found the result pins 1.035 ns outside their window against ``res_clk`` at the slow corner. Repair had sized the result paths for area, since the flow leaves their window to sign-off, and ``res_clk`` reached its pad 2.7 ns after ``res_valid`` through two ``sg13g2_inv_1`` and a delay cell. One scan hold path missed by 0.033 ns.

Result pins through buffers
   Each result pin got a ``sg13g2_buf_8`` beside its pad, kept from repair. Recovery then missed by 0.675 ns at 28 result port registers and a clock-gate enable by 1.022 ns, because the eco stage's design repair had put a chain of 14 buffers into the tree, and the clock-gate enable gates sat at the tree's leaves.

Tree on the register pins
   The tree now serves the 3,033 register reset pins and is kept from repair; the lanes' pins and the 24 gates get a branch buffer on the synchronizer's net. A result multiplexer path missed setup by 0.265 ns on the extracted wires of the east column, which the eco stage's setup repair did not reach because its two-corner session shows the forwarded clock paths far behind. The route stage now repairs setup with a 0.3 ns margin. The ``res_clk`` flop drove 172 fF through a buffer on the generated clock's source path, which cannot be removed, so that buffer and the flop are sized up. The window then passed with 0.013 ns.

Result cells beside their pads
   After global placement, each result pin's last cell and its buffer are moved to the core's east edge level with the pad. The window is 0.186 ns (``res_valid``, early side) and 0.407 ns (``res_data[14]``, late side) inside its bounds.

Rebuild after the lane fix
   The fix of review row P6 changed the lane's netlist and views, and the clean rebuild of the top then missed the result window by 0.250 ns (``res_data[15]``, late side). Legalization after the clock tree and after repair had moved the pads' drive buffers up to 450 um from their flops in the east column, whose rows were 92% full once routed, and each result flop also drove its enable multiplexer and the next flop of its chain. The drive buffers and their drivers are now fixed once legal, the other loads of each result flop hang on a ``sg13g2_buf_2`` beside it, and the resized cells of the ``res_clk`` path are released for legalization. A result multiplexer path then missed setup by 0.516 ns, so the columns' rows are now shared by routed area: the result port's cells grow by 1.57 times from synthesis to the routed layout and the other logic's by 1.15, which gives 134.88 and 60.00 um. The eco stage's hold margin went from 0.05 to 0.1 ns after a scan path missed by 0.028 ns.

Figures
=======

All figures are from the sign-off command, setup at the slow corner and hold at the corner named.

.. list-table::
   :header-rows: 1

   * - Layout
     - Core (um)
     - Setup (ns)
     - Hold (ns)
     - Result window (ns)
     - Recovery, removal (ns)
   * - before, columns 200 and 140 um (2026-12-22-top-second-pass)
     - 1,969.12 x 2,257.28
     - 0.756
     - 0.101 (fast)
     - met
     - met
   * - first routed layout, rule core
     - 1,823.52 x 2,257.28
     - 0.239
     - -0.033 (fast)
     - -1.035
     - met
   * - result pins through buffers
     - 1,823.52 x 2,257.28
     - -1.022
     - 0.014
     - -0.696
     - -0.675
   * - tree on register pins, route margin 0.3 ns
     - 1,823.52 x 2,257.28
     - 0.013
     - 0.083
     - 0.013
     - 2.483, 3.613
   * - result cells beside their pads
     - 1,823.52 x 2,257.28
     - 0.154
     - 0.112 (fast)
     - 0.186, 0.407
     - met
   * - same flow on the lane with the fix of P6
     - 1,823.52 x 2,257.28
     - not read (run stopped)
     - not read
     - -0.250 (late side)
     - not read
   * - drivers fixed beside the pads, loads buffered
     - 1,823.52 x 2,257.28
     - -0.516
     - 0.077
     - -0.184 (late side)
     - met
   * - columns by routed area (134.88 and 60.00 um)
     - 1,823.52 x 2,257.28
     - 0.095
     - 0.040
     - met
     - met

The flow's own stage reports of the last layout give reset recovery slack of 5.293 ns (slow) and 7.066 ns (fast) and removal slack of 1.749 ns (slow) and 0.704 ns (fast), with the parasitics extracted in the finish stage. The figures of the first five rows come from layouts on the lane before the fix of P6, the last three from the clean rebuild of commit b647af9 and its fixes. Setup figures of rows without a window entry are the worst over every check of the slack group.
