========================
Top core on the row grid
========================

The floorplan stage asked for a core of 1,823.52 x 2,257.28 um, from a 40 um channel and a 40 um margin above ``u_lane0``. That height is 597.16 rows of 3.78 um, and its lower edge at 406.36 um was off the row grid, so the floorplanner moved the edge up to 408.24 um and built 596 rows (IFP-0028, IFP-0001). The core outline in the database, the rows and the sign-off's core area were 2,252.88 um tall, 4.4 um short of the figure in the specification.

The stage now counts the height in whole rows: 288 for each lane, 11 for the channel (41.58 um, the fewest that give 40 um) and 10 for the margin (37.80 um). Eleven rows of margin would make the core 2,260.44 um tall and the die 3,080 um, above its locked area. The lower edge is rounded up to the row grid, which keeps it at 408.24 um. The width follows from the height by the utilization rule, and the west column rounds to 135.36 um in place of 134.88 um. Both lanes stay at (757.92, 408.24) and (757.92, 1,538.46) um, so their places relative to the pads and the channel are unchanged. The core grows by one row at the top and one site column at the west edge.

::

   [INFO IFP-0001] Added 597 rows of 3800 site CoreSite.
   [INFO IFP-0101] Core BBox: ( 622.560 408.240 ) ( 2446.560 2664.900 ) um
   lane 1628.64 x 1088.64 um, core 1824.00 x 2256.66 um (597 rows), die 3070 um (pads need 2640, core 3066.66)

First layout: ``res_valid`` missed its window
=============================================

The new core moved the placement, and the scan stitch, which joins chains by location, ended chain 5 on the ``res_valid`` flop. That flop then drove the test-mode multiplexer of ``res_data[5]``, 578 um away, on the same net as its pad buffer. The place stage gives a result flop's other loads a buffer beside the flop, but it skipped loads on cells that are kept from repair, and the result multiplexers are kept from repair before that step. The flop drove 164 fF with a 1.04 ns slew, and the window against ``res_clk`` failed (``signoff run --only slack``)::

   fail output_setup/func/slow_1p08V_125C: -0.39969 ns (at least 0), u_result_port.res_valid$_DFFE_PP0P_/Q to res_valid

Fix: the step skips only the pad buffers, and the multiplexers are kept from repair after it. The multiplexer now hangs on the flop's load buffer.

Second layout
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - c09e0ff (596 rows)
     - 38f4d82 (597 rows)
   * - core (database)
     - 1,823.52 x 2,252.88 um
     - 1,824.00 x 2,256.66 um
   * - global route overflow, slack (slow max)
     - 670 before rerouting, 0.527 ns
     - 452 before rerouting, 0.426 ns
   * - router violations
     - 0
     - 0
   * - flow's extracted setup and hold after the routed repair
     - 0.320 and 0.038 ns
     - 0.310 and 0.056 ns
   * - sign-off setup and hold (``--only slack``)
     - 0.201 and 0.085 ns
     - 0.249 and 0.125 ns
   * - sign-off wire length
     - 1,646,879 um
     - 1,654,700 um
   * - sign-off cell area
     - 293,060 um2
     - 290,730 um2

Partial sign-off runs on the working build (``--only bench,size,placement,routing,slack,constrained,exceptions,power,record``) passed every check but ``record``, whose power figure moved from 59.98 to 98.60 mW. The move comes from the lane, not from the outline: the top counts each lane at the power of the lane's own sign-off run, which had just taken its activity from the lane bench's back-to-back passes (39.31 mW) in place of the chip bench's lanes (20.09 mW).

The whole sign-off of this layout (``make signoff-top SIGNOFF_FLAGS=--record`` on the working build of commit 4b8b9e2, 10:07 to 11:50 UTC) passed 29 checks, DRC (0 violations, 2,307 s) and LVS among them, and failed static IR drop alone, for the same reason::

   FAIL  ir           1 of 2 items passed, 665 s
           fail drop/VSS: 1.6622 % (at most 1.5), 19.9 mV at u_lane0 (1577.92, 2082.78)
   SIGNOFF FAIL calendula (not signed off): 29 passed; failed: ir; not applicable: frozen, rebuilt, faults, record

The lane bench now starts its passes one sample period apart, as frames arrive in the chip (runs/2026-12-23-lane-bench.rst, section Workload pacing and the lane's power), and both levels were recorded again from their whole sign-offs (runs/2026-12-23-records.rst).
