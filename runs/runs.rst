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
   * - 2026-12-22-lane-scan
     - tracker_lane
     - detailed placement, scan chains stitched, ideal clocks
     - 0.567
     - 0
     - -0.243
     - -
     - -
     - 502,732
   * - 2026-12-22-lane-clock (first)
     - tracker_lane
     - clock tree and repair, SRAM clock leads 0.23 to 0.68 ns
     - 1.141
     - 0
     - 0.100
     - -
     - -
     - -
   * - 2026-12-22-lane-clock (second)
     - tracker_lane
     - clock tree and repair, SRAM clock leads 0.47 to 0.70 ns
     - 0.909
     - 0
     - 0.100
     - -
     - -
     - 514,542
   * - 2026-12-22-lane-route
     - tracker_lane
     - detailed route, extracted with nominal rules
     - 1.111
     - 0
     - 0.058
     - 0
     - 0
     - 520,854
   * - 2026-12-22-lane-signoff (slack, electrical)
     - tracker_lane
     - timing sign-off of the routed lane
     - 1.102
     - 0
     - 0.047
     - -
     - -
     - 520,854
   * - 2026-12-22-lane-signoff
     - tracker_lane
     - whole sign-off, failed on gatesim and mutants
     - 1.102
     - 0
     - 0.047
     - 0
     - 0
     - 520,854
   * - 2026-12-22-top-floorplan
     - calendula
     - placement against the placed lane's views, chains stitched (placement estimate, ideal clocks)
     - -3.795
     - -66.808
     - 0.168
     - -
     - -
     - 246,563
   * - 2026-12-22-top-clock (lane pin unbuffered)
     - calendula
     - clock tree and repair against the placed lane's views, 28 levels
     - 0.828
     - 0
     - -0.083
     - -
     - -
     - 275,787
   * - 2026-12-22-top-clock (lane pin buffered)
     - calendula
     - clock tree and repair against the placed lane's views, 15 levels
     - 1.039
     - 0
     - 0.050
     - -
     - -
     - 259,089
   * - 2026-12-22-top-route (placed lane's views)
     - calendula
     - timing sign-off, failed on electrical (output pads)
     - 0.116
     - 0
     - 0.079
     - 0
     - 0
     - -
   * - 2026-12-22-top-route (routed lane's views)
     - calendula
     - timing sign-off, failed on electrical (scan_en slew)
     - 0.378
     - 0
     - 0.082
     - 0
     - 0
     - -
   * - 2026-12-22-top-route (scan_en free)
     - calendula
     - timing sign-off, failed on slack (res_data[5] window)
     - -0.116
     - -0.116
     - 0.080
     - 0
     - 0
     - -
   * - 2026-12-22-top-route (result window)
     - calendula
     - timing sign-off of the routed top, 109 of 109 items passed
     - 0.363
     - 0
     - 0.084
     - 0
     - 0
     - 277,595
   * - 2026-12-22-lane-macro-pins (route hold margin 0.1)
     - tracker_lane
     - timing sign-off, SRAM pin rule kept
     - 1.354
     - 0
     - 0.007
     - 0
     - 0
     - 521,618
   * - 2026-12-22-lane-macro-pins
     - tracker_lane
     - timing sign-off, SRAM pin rule kept
     - 1.412
     - 0
     - 0.060
     - 0
     - 0
     - 524,013
   * - 2026-12-22-top-route (lockup tie nets renamed)
     - calendula
     - timing sign-off, failed on slack (reset into the result port)
     - -0.426
     - -1.167
     - 0.092
     - 0
     - 0
     - -
   * - 2026-12-22-top-route (buffer chains removed)
     - calendula
     - timing sign-off of the final layout, 109 of 109 items passed
     - 0.728
     - 0
     - 0.070
     - 0
     - 0
     - 282,918
   * - 2026-12-22-top-signoff (whole, unfinished when recorded)
     - calendula
     - whole sign-off of the final layout; slack, electrical, equiv, rtl, sdc, lvs and ir failed, drc still running
     - 0.728
     - 0
     - -0.062
     - 0
     - -
     - 282,918
   * - 2026-12-22-top-second-pass (lane-first chains, test_mode repair, 6 um straps, routed hold repair)
     - calendula
     - slack, electrical, clocks, grid and routing sign-off; ir 1.70% on VSS
     - 0.322
     - 0
     - 0.087
     - 0
     - 0
     - -
   * - 2026-12-22-top-second-pass (inner ring at 20 um)
     - calendula
     - whole sign-off, stopped: lock refused the port budgets' reference, one capacitance miss
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 2026-12-22-top-second-pass (budgets against the pin, routed design repair)
     - calendula
     - lock, sdc, slack, electrical and clocks sign-off; one capacitance miss
     - 0.756
     - 0
     - 0.101
     - 0
     - -
     - -
   * - 2026-12-22-top-second-pass (design repair margin 15%)
     - calendula
     - whole sign-off
     - 0.756
     - 0
     - 0.101
     - 0
     - 0
     - 281,535
   * - 2026-12-22-top-rule-core (rule core, tree on register pins, result cells beside their pads)
     - calendula
     - slack and electrical sign-off, lane before the fix of P6
     - 0.154
     - 0
     - 0.112
     - 0
     - 0
     - -
   * - 2026-12-23-make-signoff (fresh clone of b647af9)
     - tracker_lane
     - whole sign-off, PASS
     - 1.194
     - 0
     - 0.104
     - -
     - 0
     - 526,517
   * - 2026-12-23-make-signoff (fresh clone of b647af9)
     - calendula
     - whole sign-off stopped on slack (result window -0.250)
     - -0.250
     - -
     - -
     - -
     - -
     - -
   * - 2026-12-22-top-rule-core (columns by routed area, commit 2d930af)
     - calendula
     - slack and electrical sign-off on the clean rebuild
     - 0.095
     - 0
     - 0.040
     - -
     - 0
     - -
   * - 2026-12-23-top-clock-tree (skew limit 0.37 ns, commit c09e0ff, working build)
     - calendula
     - slack, clocks and electrical sign-off
     - 0.201
     - 0
     - 0.085
     - -
     - -
     - -
   * - 2026-12-23-make-signoff-c09e0ff (fresh clone, one target)
     - tracker_lane
     - whole sign-off, PASS
     - 1.194
     - 0
     - 0.104
     - -
     - 0
     - 526,517
   * - 2026-12-23-make-signoff-c09e0ff (fresh clone, one target)
     - calendula
     - whole sign-off, PASS
     - 0.201
     - 0
     - 0.085
     - -
     - 0
     - 293,060
   * - 2026-12-23-make-signoff-c09e0ff (release run)
     - tracker_lane
     - whole sign-off with --release, FAIL on mutants (25 of 30)
     - 1.194
     - 0
     - 0.104
     - -
     - 0
     - 526,517
   * - 2026-12-23-make-signoff-c09e0ff (release run)
     - calendula
     - whole sign-off with --release, PASS
     - 0.201
     - 0
     - 0.085
     - -
     - 0
     - 293,060
   * - 2026-12-23-lane-bench (lane bench alone, commit 7c7977e)
     - tracker_lane
     - bench, coverage and mutants, PASS (27 of 30, 17 of 20)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 2026-12-23-top-core-rows (597 rows, first layout, working build)
     - calendula
     - slack sign-off, FAIL on the res_valid window
     - -0.400
     - -0.400
     - 0.133
     - 452
     - 0
     - 296,090
   * - 2026-12-23-top-core-rows (597 rows, commit 38f4d82, working build)
     - calendula
     - whole sign-off, FAIL on IR drop (VSS 1.66%)
     - 0.249
     - 0
     - 0.125
     - 452
     - 0
     - 290,727
   * - 2026-12-23-lane-bench (back-to-back workload, commit 6a6dad9, working build)
     - tracker_lane
     - whole sign-off with --record, PASS
     - 1.194
     - 0
     - 0.104
     - -
     - 0
     - 526,517
   * - 2026-12-23-records (paced workload, commit 833e6f7, working build)
     - tracker_lane
     - whole sign-off with --record, PASS
     - 1.194
     - 0
     - 0.104
     - -
     - 0
     - 526,517
   * - 2026-12-23-records (paced workload, commit 833e6f7, working build)
     - calendula
     - whole sign-off with --record, PASS
     - 0.249
     - 0
     - 0.125
     - 452
     - 0
     - 290,727
   * - 2026-12-23-release-1.0.1 (make signoff, fresh clone of 7039069)
     - tracker_lane
     - whole sign-off and release run, PASS
     - 1.194
     - 0
     - 0.104
     - -
     - 0
     - 526,517
   * - 2026-12-23-release-1.0.1 (make signoff, fresh clone of 7039069)
     - calendula
     - whole sign-off and release run, PASS
     - 0.249
     - 0
     - 0.125
     - 452
     - 0
     - 290,727
   * - 2026-12-23-eco-lost (ECO top, commit af26b92, working build)
     - calendula_eco
     - whole sign-off with --record, PASS
     - 0.194
     - 0
     - 0.124
     - -
     - 0
     - 292,873
   * - 2026-12-23-release-1.1 (make signoff, fresh clone of e23d4b6)
     - tracker_lane
     - whole sign-off and release run, PASS
     - 1.194
     - 0
     - 0.104
     - -
     - 0
     - 526,517
   * - 2026-12-23-release-1.1 (make signoff, fresh clone of e23d4b6)
     - calendula
     - whole sign-off, PASS
     - 0.249
     - 0
     - 0.125
     - -
     - 0
     - 290,727
   * - 2026-12-23-release-1.1 (make signoff, fresh clone of e23d4b6)
     - calendula_eco
     - whole sign-off and release run, PASS
     - 0.194
     - 0
     - 0.124
     - -
     - 0
     - 292,873
   * - 2026-12-24-lane-power (before, working build of 9e04d36)
     - tracker_lane
     - whole sign-off, PASS
     - 1.194
     - 0
     - 0.104
     - -
     - 0
     - 526,517
   * - 2026-12-24-lane-power (before, working build of 9e04d36)
     - calendula
     - whole sign-off, FAIL (slack, ir, record)
     - -1.025
     - -
     - 0.119
     - -
     - 0
     - 296,576
   * - 2026-12-24-lane-power (clock gates, development run of 98758ec)
     - tracker_lane
     - slack, electrical and clocks
     - 0.766
     - 0
     - 0.076
     - -
     - -
     - -
   * - 2026-12-24-lane-power (reset tree, outline held, working build of 9144a79)
     - tracker_lane
     - whole sign-off with --record, PASS
     - 1.377
     - 0
     - 0.085
     - -
     - 0
     - 503,833
   * - 2026-12-24-lane-power (first top with release 1.2's lanes)
     - calendula
     - slack, electrical, clocks, power and IR
     - 0.020
     - 0
     - 0.110
     - -
     - -
     - -
   * - 2026-12-24-lane-power (working build of 9144a79)
     - calendula
     - whole sign-off with --record, PASS
     - 0.214
     - 0
     - 0.071
     - -
     - 0
     - 296,322
   * - 2026-12-24-release-1.2 (make signoff, fresh clone of 9144a79)
     - tracker_lane
     - whole sign-off and release run, PASS
     - 1.377
     - 0
     - 0.085
     - -
     - 0
     - 503,833
   * - 2026-12-24-release-1.2 (make signoff, fresh clone of 9144a79)
     - calendula
     - whole sign-off and release run, PASS
     - 0.214
     - 0
     - 0.071
     - -
     - 0
     - 296,322
   * - 2026-12-24-spares (working build of release 1.3)
     - tracker_lane
     - whole sign-off, PASS
     - 1.359
     - 0
     - 0.053
     - -
     - 0
     - 512,954
   * - 2026-12-24-spares (working build of release 1.3)
     - calendula
     - whole sign-off, every check passed but levels and record (stale lane report, power moved), then recorded
     - 0.227
     - 0
     - 0.118
     - -
     - 0
     - 301,548
   * - 2026-12-24-host-outputs (release 1.2 layout, eco and finish stages again)
     - calendula
     - timing and electrical
     - 0.214
     - 0
     - 0.071
     - -
     - -
     - -
   * - 2026-12-24-metal-dry-runs (working build of release 1.3)
     - tracker_lane_metal
     - whole sign-off, every check passed but record (no row yet), then recorded
     - 1.359
     - 0
     - 0.053
     - -
     - 0
     - 512,954
   * - 2026-12-24-release-1.3 (make signoff, fresh clone of b63803f)
     - tracker_lane
     - whole sign-off and release run, PASS
     - 1.359
     - 0
     - 0.053
     - -
     - 0
     - 512,954
   * - 2026-12-24-release-1.3 (make signoff, fresh clone of b63803f)
     - calendula
     - whole sign-off and release run, PASS
     - 0.227
     - 0
     - 0.118
     - -
     - 0
     - 301,548
   * - 2026-12-24-metal-dry-runs (make signoff, fresh clone of b63803f)
     - tracker_lane_metal
     - whole sign-off with frozen, PASS
     - 1.359
     - 0
     - 0.053
     - -
     - 0
     - 512,954
   * - 2026-12-24-metal-dry-runs (make signoff, fresh clone of b63803f)
     - calendula_metal
     - whole sign-off with frozen, PASS
     - 0.227
     - 0
     - 0.118
     - -
     - 0
     - 301,548
   * - 2026-12-24-release-1.3.1 (stage run 1, working build)
     - calendula_rev1301
     - metal spin routed, stopped: a clock and a reset leaf moved
     - -
     - -
     - -
     - -
     - 0
     - -
   * - 2026-12-24-release-1.3.1 (stage runs 2 to 7, working build)
     - calendula_rev1301
     - metal spin routed with held wires, stopped on 6 to 1 router violations
     - -
     - -
     - -
     - -
     - 1 to 6
     - -
   * - 2026-12-24-release-1.3.1 (whole sign-off, working build)
     - calendula_rev1301
     - whole sign-off with frozen, every check but record PASS
     - 0.227
     - 0
     - 0.118
     - -
     - 0
     - 301,548
   * - 2026-12-24-release-1.3.1 (make signoff, fresh clone of 266ab13)
     - calendula_rev1301
     - whole sign-off with frozen and goals, PASS; release run PASS
     - 0.227
     - 0
     - 0.118
     - -
     - 0
     - 301,548
   * - 2026-12-24-correlation (release 1.3's layouts, aligned)
     - tracker_lane, calendula
     - router sessions against release 1.3's whole sign-offs; top within 0.013 ns, lane 0.055 to 0.111 ns pessimistic
     - 1.305 (lane), 0.229 (top)
     - 0
     - 0.060 (lane), 0.118 (top)
     - -
     - -
     - -
   * - 2026-12-24-130mhz-closure (lane, first build)
     - tracker_lane_130
     - whole sign-off, FAIL on antenna (1 net at 201.93) and goals
     - 0.628
     - 0
     - 0.064
     - -
     - 0
     - 513,480
   * - 2026-12-24-130mhz-closure (lane, SRAM BIST diodes)
     - tracker_lane_130, tracker_lane
     - whole sign-offs PASS
     - 0.637 (130 MHz), 1.489 (115 MHz)
     - 0
     - 0.054
     - -
     - 0
     - 513,263
   * - 2026-12-24-130mhz-closure (top runs 1 to 4)
     - calendula
     - finish stage at 7.6923 ns
     - -0.588, -1.233, -0.036, 0.509
     - -
     - 0.101 to 0.120
     - -
     - -
     - -
   * - 2026-12-24-130mhz-closure (top run 4, whole sign-off)
     - calendula_130
     - stopped after clocks failed (clock slew 524.6 ps at spi_miso's flop)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 2026-12-24-130mhz-closure (top run 6, whole sign-offs, working build)
     - calendula_130, calendula
     - whole sign-offs PASS, 30 checks each
     - 0.473
     - 0
     - 0.113
     - -
     - 0
     - 301,553
   * - 2026-12-24-release-1.4 (make signoff, fresh clone of 88f4cda)
     - tracker_lane, tracker_lane_130, calendula, calendula_130
     - four whole sign-offs PASS; release runs PASS
     - 1.489, 0.637, 0.473, 0.473
     - 0
     - 0.054 (lane), 0.113 (top)
     - -
     - 0
     - 513,263 (lane), 301,553 (top)
   * - 2026-12-25-release-1.5 (make signoff, fresh clone of 26de9e1)
     - tracker_lane, tracker_lane_130, calendula, calendula_130
     - four whole sign-offs PASS; release runs PASS; own clock tree check failed (top insertion 3.160 ns)
     - 1.489, 0.637, 0.506, 0.506
     - 0
     - 0.054 (lane), 0.114 (top)
     - -
     - 0
     - 513,263 (lane), 300,973 (top)
   * - 2026-12-25-top-clock-branch (tries A to H, tree to finish stage on 26de9e1's placement, flow extraction)
     - calendula
     - finish; insertion 3.674, 2.788, 3.031, 2.830, 3.039, 2.794, 2.851 and 2.697 ns
     - -
     - 0
     - -
     - -
     - -
     - -
   * - 2026-12-25-top-clock-branch (make signoff, fresh clone of 65113a5)
     - tracker_lane, tracker_lane_130, calendula, calendula_130
     - four whole sign-offs PASS; every own check passed (top insertion 2.709 ns); top release runs PASS (the lane's of 26de9e1 stand)
     - 1.489, 0.637, 0.380, 0.380
     - 0
     - 0.054 (lane), 0.102 (top)
     - -
     - 0
     - 513,263 (lane), 304,759 (top)
