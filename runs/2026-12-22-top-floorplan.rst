=======================================
Top floorplan from the real lane, scan
=======================================

Floorplan
=========

The lane came out at 1629.12 x 1088.64 um instead of the 1650 x 940 um of the first estimate. The floorplan now reads the lane's size from its LEF and derives core and die from it, so the top stages were rerun against the views of the placed lane.

::

   lane 1629.12 x 1088.64 um, core 1969.12 x 2257.28 um, die 3070 um (pads need 2640, core 3067.28)

The arrangement is unchanged: west column of 200 um, ``u_lane1`` at the bottom and ``u_lane0`` above it (both R0) with a 40 um channel, a 40 um margin above ``u_lane0``, an east column of 140 um, and the clock root under ``clk_in`` in the west column. The taller lane stack makes the core 297 um higher than before, and the core sets the die. The east side, with 25 pads, would need only 2640 um.

Scan
====

After the first global placement the 3,035 scan flops of the top are cut into eight bands of equal count from the north down and walked in 30 um strips from west to east. Each band ends in a lockup latch beside the lane's scan input. No band ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Top segment
     - Lane segment
     - Chain length
   * - 0
     - 379
     - ``u_lane0`` 0: 1025
     - 1404
   * - 1
     - 379
     - ``u_lane0`` 1: 1025
     - 1404
   * - 2
     - 380
     - ``u_lane0`` 2: 1026
     - 1406
   * - 3
     - 379
     - ``u_lane0`` 3: 1025
     - 1404
   * - 4
     - 379
     - ``u_lane1`` 0: 1025
     - 1404
   * - 5
     - 380
     - ``u_lane1`` 1: 1025
     - 1405
   * - 6
     - 379
     - ``u_lane1`` 2: 1026
     - 1405
   * - 7
     - 380
     - ``u_lane1`` 3: 1025
     - 1405

The chains differ by two flops (0.14%). The RTL already selects the lane scan outputs onto ``res_data[7:0]`` while ``test_mode`` is 1.

Placement
=========

Placement took 18 s. Before the clock tree the result pins miss by the whole pad delay of ``res_clk`` (3.8 ns), which is expected and left to the tree. Everything else met setup, and hold was 0.168 ns at the fast corner.

::

   slow max: worst slack -3.795 ns, total negative slack -66.808 ns
   fast min: worst slack 0.168 ns, total negative slack 0.000 ns
   res_data[5] (output)                    1.20    5.00   -3.80 (VIOLATED)

The picture showed the logic in both columns, the denser part in the west column beside the lane inputs, and the channel and margin at half density.
