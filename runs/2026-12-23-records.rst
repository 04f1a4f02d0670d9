==============================
Figures recorded for 1.0.1
==============================

``make signoff`` no longer writes runs/signoff.csv. Its sign-offs compare each level's main figures with the file, within 2%, and ``make record`` writes the file after a change that moves them. Two changes since release 1.0 moved figures: the lane's own bench replaced the chip bench in the lane's sign-off (runs/2026-12-23-lane-bench.rst), and the top core was put on the row grid (runs/2026-12-23-top-core-rows.rst). Both levels were therefore recorded again from whole sign-offs on the working build of commit 833e6f7, the lane first, since the top's run reads the lane's report.

Runs
====

``make signoff-lane SIGNOFF_FLAGS=--record``, 11:54 to 12:29 UTC::

   figures: bench_pass_cycles=5182 bench_mphasors_per_s=20.162 synth_cells=26112 die_area_um2=1.773e+06 core_area_um2=1.0466e+06 cell_area_um2=5.2652e+05 wire_length_um=2.3854e+06 power_mw=30.086 period_ns=8.6956 setup_slack_ns=1.1942 hold_slack_ns=0.1041 timed_endpoints=30572 exceptions=5 excepted_endpoints=0
   SIGNOFF PASS tracker_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make signoff-top SIGNOFF_FLAGS=--record``, 12:29 to 13:20 UTC::

   PASS  ir           2 of 2 items passed, 645 s
   figures: bench_mbins_per_s=26.214 bench_latency_cycles=69 bench_bist_cycles=5138 synth_cells=7091 die_area_um2=9.4249e+06 core_area_um2=4.1161e+06 cell_area_um2=2.9073e+05 wire_length_um=1.6547e+06 power_mw=80.156 period_ns=8.6956 setup_slack_ns=0.24917 hold_slack_ns=0.12541 timed_endpoints=26238 exceptions=13 excepted_endpoints=204 max_delays_ns=8.6956 multicycles=15
   SIGNOFF PASS calendula: 30 passed; not applicable: frozen, rebuilt, faults, record

The lane's mutants were 27 of 30 and 17 of 20 by its own bench, and its coverage 100% of lines and branches. The top's mutants were 26 of 30 and 18 of 20.

Figures that moved
==================

Against the figures that ``make signoff`` of commit c09e0ff recorded:

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - c09e0ff
     - 833e6f7
     - Why
   * - ``tracker_lane``
     - bench figures
     - ``mbins_per_s`` 26.214, ``latency_cycles`` 69, ``bist_cycles`` 5,138
     - ``pass_cycles`` 5,182, ``mphasors_per_s`` 20.162
     - the lane's bench is ``lane_tb``, which prints the lane's own figures (specification, section Bench figures)
   * - ``tracker_lane``
     - power
     - 20.09 mW
     - 30.09 mW
     - activity of the lane bench's workload, a pass every sample period with no idle SPI setup between them, in place of the chip bench's lanes
   * - ``calendula``
     - power
     - 59.98 mW
     - 80.16 mW
     - each lane counts at its own run's 30.09 mW; the top's own logic and pads are unchanged
   * - ``calendula``
     - core area
     - 4,108,172 um2
     - 4,116,148 um2
     - 597 whole rows and one more site column
   * - ``calendula``
     - setup and hold
     - 0.201 and 0.085 ns
     - 0.249 and 0.125 ns
     - the placement that the new core gave
   * - ``calendula``
     - cell area, wire length
     - 293,060 um2, 1,646,879 um
     - 290,727 um2, 1,654,690 um
     - the same placement

Every other recorded figure is unchanged. The top's static IR drop rose from 0.779% (VDD) and 0.843% (VSS) to 1.133% and 1.277%, against 1.5%, with the worst point in ``u_lane0`` as before, because the lanes draw more current. The lane's own drop is 0.051% and 0.032%.

Own checks
==========

``make checks`` on the same build (13:24 to 13:29 UTC) passed every script: the SRAM pin rule, chain lengths (1,404 to 1,406 flops), the scan shift of all eight chains, flat timing (setup 0.242 ns, hold 0.095 ns), the clock trees (top insertion 2.655 ns at the slow corner, boundary offset -0.091 ns), the IR sum (1.184% VDD, 1.309% VSS, against 3%) and the lane's utilization (52.9%). The test-engineering BIST and scan shift runs (``make bist-test``, ``make scan-test``) were not run on this build.

Not run
=======

These runs are on the working build, not on a fresh clone, and are no release. Release 1.0.1 needs one ``make signoff`` on a fresh clone, whose ``record`` checks compare against these figures, and ``signoff run --release`` at both levels on that build.
