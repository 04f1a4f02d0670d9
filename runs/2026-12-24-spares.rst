===========
Spare cells
===========

Release 1.3 puts clusters of spare cells into both levels, so that a later fix of a register bit and its next-state logic needs new metal and via masks only (specification, section Spare cells). This record gives the plan's figures on the working build of release 1.3 and what the spares cost.

Plan
====

A cluster holds one sg13g2_dfrbp_1, one sg13g2_mux2_1, one sg13g2_xor2_1, one sg13g2_a21oi_1, one sg13g2_buf_4, two each of sg13g2_nand2_1, sg13g2_nor2_1 and sg13g2_inv_1, two unconnected sg13g2_antennanp and its own sg13g2_tiehi and two sg13g2_tielo: 16 cells and 181.44 um2 in two rows, 24.96 um wide. Each tie drives at most eight inputs of its own cluster. flow/spares.tcl inserts the clusters in the placement stage, after the scan stitch and the reset tree and before the last legalization, on a 130 um grid over the extent of the rows. A grid point moves to the nearest place where two stacked rows hold the cluster without a fixed cell or a placement blockage. Points without such a place within one pitch are dropped, and points within half a pitch of a kept cluster are merged with it.

The first top run failed legalization with 432 spares off the rows. Thirteen grid points in a row had moved into the channel between the lanes and the strip above ``u_lane0``, whose rows lie under partial placement blockages, and the detailed placer does not count those rows as legal for fixed cells. No functional cell sits there in release 1.2 either. The insertion now treats placement blockages as obstacles, and the top's clusters stand in the west and east columns and the strip below ``u_lane1``.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid clusters
     - Extra clusters
     - Spare cells
     - Worst distance
     - Median distance
     - Placed cells covered
   * - ``tracker_lane``
     - 62
     - 1 (``u_control``)
     - 1,008
     - 137.22 um
     - 75.06 um
     - 28,906
   * - ``calendula``
     - 36
     - 2 (``u_spi_regs``, ``u_result_port``)
     - 608
     - 144.48 um
     - 64.83 um
     - 13,104

Distances are ``make check-spares`` on each level's routed DEF, against the limit of 150 um. A cell's distance to a cluster is the largest Manhattan distance from the cell's centre to the centre of each cluster cell that completeness needs. The lane's worst cell is a port diode on its west edge, and the top's an inverter in the north-west corner beside ``u_lane0``. The spare list check found every spare in place, of the same cell and orientation, at every stage of both levels.

Costs
=====

The spares take 11,431 um2 of the lane, and the lane's placed utilization rises from 50.0% to 51.2%. The outline stays as frozen at release 1.2. The spare flops are sinks of the clock tree with D and RESET_B low, so their clock pins take every edge. In the lane's whole sign-off their power is 0.389 mW, all of it internal power of the 63 flops, and the lane's workload power rises from 18.85 to 19.25 mW. The combinational spares draw leakage only. Gating the spare flops' clock would save this, at the cost of an extra change in every ECO that uses a spare flop, and the power goal leaves room, so they stay on the free clock.

The lane's setup slack went from 1.377 to 1.359 ns and its hold slack from 0.085 to 0.053 ns, both in the lane's whole sign-off.

What was not checked
====================

The spares are not tested by scan or BIST, since they are outside the chains and drive nothing. A metal fix that uses one must bring its own test. Their placement was judged against the 150 um rule only, not against the routing room left beside each cluster.
