=============
Release 1.4
=============

Release 1.4 is commit 88f4cda. ``make signoff`` ran on a fresh clone (/work/rel14) with an empty build folder, from 23:20 UTC on 24 December to 01:08 UTC (108 min), with ``SIGNOFF_FLAGS="-j 7"`` so that the two parts of each level ran side by side at seven threads each. It built both levels once at 7.6923 ns and signed each off as the 115 MHz and the 130 MHz part. The final DEFs of the lane and the top are byte-equal to those of the working build whose four whole sign-offs wrote runs/signoff.csv, and every ``record`` check matched.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Main figures
   * - ``tracker_lane`` whole sign-off
     - SIGNOFF PASS, 30 passed
     - setup 1.489 ns, hold 0.054 ns, 19.54 mW
   * - ``tracker_lane_130`` whole sign-off
     - SIGNOFF PASS, 30 passed
     - setup 0.637 ns, hold 0.054 ns, 22.09 mW
   * - ``calendula`` whole sign-off
     - SIGNOFF PASS, 31 passed
     - setup 0.473 ns, hold 0.113 ns, 59.62 mW, IR 1.053%
   * - ``calendula_130`` whole sign-off
     - SIGNOFF PASS, 31 passed
     - setup 0.473 ns, hold 0.113 ns, 66.60 mW, IR 1.190%
   * - ``make checks-115``
     - passed
     - flat setup 0.450 ns, hold 0.042 ns; insertion 2.955 ns; boundary offset 0.078 ns; IR sum 0.766% and 1.095%
   * - ``make checks-130``
     - passed
     - flat setup 0.375 ns, hold 0.042 ns, across the boundary 0.792 ns; IR sum 0.866% and 1.237%
   * - REV and IRQ_CFG on the final top netlist, slow and fast, at both periods
     - passed
     - REV 0x1400, 18 IRQ_CFG checks a corner, none failed
   * - ``make check-gating test-gating``
     - passed
     - every gate against its rule, and each spoiled gate failing
   * - ``make bist-test`` at 7.6923 ns
     - passed
     - BIST_CYCLES 5,138 at both corners, ten faults each on its own bit
   * - ``make scan-test``
     - passed
     - 22,560 bits at each corner, no error
   * - ``make check-antenna-strict``
     - passed
     - 31 rules, 0 findings on the chip's GDS

The top's setup is the same in both parts, because its worst path is the late side of the result window, which is set on one ``clk`` edge. The chip bench's runs took 41 and 42 s in the two top runs, which the bench check notes against its budget of 40 s.

Release runs
============

Each ``signoff run --release`` ran on the same build with its own ``--out`` under build/signoff/, the lane's two during the top's stream and fill, the top's two during the checks and the strict antenna check.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Mutants by the locked runs
   * - ``tracker_lane``
     - SIGNOFF PASS, 30 passed
     - 27 of 30, 17 of 20 in control
   * - ``tracker_lane_130``
     - SIGNOFF PASS, 30 passed
     - 27 of 30, 17 of 20 in control
   * - ``calendula``
     - SIGNOFF PASS, 31 passed
     - 27 of 30, 18 of 20 in control
   * - ``calendula_130``
     - SIGNOFF PASS, 31 passed
     - 27 of 30, 18 of 20 in control

``make handoff`` on the same build collected 33 files in build/handoff: the GDS, DEF, abstract LEF, netlists and SPEF of both levels, the lane's Liberty views, the pad list, both spare lists and an SDC for each level, part and mode (``calendula_130mhz_func.sdc`` and so on). Its verdict file names the 115 MHz runs, whose hashes of the views the target checks; the 130 MHz runs read the same files.

Tests of the checks
===================

``make test-test-scripts`` on the release build saw both test-engineering scripts fail on every spoiled input. ``make test-checks`` failed twice at first, on faults of the tests, not of the checks:

::

    FAIL: TOP_SPEF: build/irq_config_check/bad/polarity_stuck.v/slow_1p08V_125C.spef does not exist
    flat_timing_goal: passed a spoiled input

The IRQ_CFG test's spoiled netlist (the polarity register's D pin tied low) now takes the parasitics of the sign-off run it was copied from. The flat timing goal test raised the setup uncertainty by a fixed 0.1 ns, which took release 1.3's 0.187 ns under the goal but leaves release 1.4's 0.375 ns above it; it now raises it by the unspoiled slack less 0.075 ns, and the check fails with ``setup WNS 0.075 ns, below 0.15 ns``. With both corrected (commit fda7376), ``make test-checks`` on the release build at 7.6923 ns with the 130 MHz runs and at 8.6956 ns with the 115 MHz runs saw every check fail on its spoiled input.

Not run or not judged
=====================

The BIST script ran at 7.6923 ns only. The 115 MHz part's BIST sequence is the same in cycles, and the release 1.3 run gave the same figures at 8.6956 ns on the previous layout. The power figures are estimates at the typical corner without glitch power.
