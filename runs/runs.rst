====
Runs
====

One row per run that reached a stage worth recording. WNS, TNS and hold are in ns (setup at the slow corner with maximum RC, hold at the fast corner with minimum RC unless the record says otherwise). Overflow is the global router's, and DRC the count of the router's or the deck's markers. Area is the standard-cell area in um2 without macros. A dash means the stage did not measure it.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 2026-12-22-synthesis-size (MULT_COUNT 4)
     - tracker_lane
     - synthesis
     - 0.01
     - 0
     - -
     - -
     - -
     - 408,247
   * - 2026-12-22-synthesis-size (MULT_COUNT 5)
     - tracker_lane
     - synthesis
     - 0.02
     - 0
     - -
     - -
     - -
     - 428,397
   * - 2026-12-22-synthesis-size (MULT_COUNT 6)
     - tracker_lane
     - synthesis
     - 0.05
     - 0
     - -
     - -
     - -
     - 465,729
   * - 2026-12-22-lane-placed-m5
     - tracker_lane
     - detailed placement, ideal clocks
     - 0.819
     - 0
     - -0.253
     - -
     - -
     - 522,994
