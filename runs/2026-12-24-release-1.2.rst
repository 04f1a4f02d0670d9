===========
Release 1.2
===========

``make signoff`` was run as one target on a fresh clone of commit 9144a79 with an empty build folder, at four threads a tool, from 03:58 to 05:06 UTC (68 min 27 s). The clone stood beside the folder that holds the locked limits, so the lock check compared the limits and the locked benches and cases. The target built the lane and the top from their sources to GDS, ran their whole sign-offs, the project's checks, the clock-gate check with its spoiled gates, and the BIST and scan shift runs. It ran without ``--record``, so each ``record`` check compared the figures with runs/signoff.csv, which the working build of the same commit had written. ``signoff run --release`` ran on the lane beside the top flow and on the top after the whole run, each with its own output folder. Release 1.2 is commit 9144a79.

Results
=======

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - lane flow and views
     - 03:58 to 04:00
     - 21,738 cells, GDS and the three views with the port registers' mean arrival
   * - lane whole sign-off
     - 04:00 to 04:13
     - SIGNOFF PASS, 30 passed; setup 1.377 ns, hold 0.085 ns, power 18.85 mW, mutants 27 of 30 and 17 of 20 by ``lane_tb``; final DEF equal to the working build's (same SHA-256)
   * - lane release run (beside the top flow)
     - 04:16 to 04:22
     - SIGNOFF PASS, 30 passed
   * - top flow, fill and seal ring
     - 04:13 to 04:30
     - 7,151 cells synthesized; final DEF equal to the working build's (same SHA-256)
   * - top whole sign-off
     - 04:30 to 04:58
     - SIGNOFF PASS, 31 passed; setup 0.214 ns, hold 0.071 ns, power 57.84 mW, IR drop 0.717% and 1.013%, mutants 27 of 30 and 18 of 20
   * - ``make checks``, ``make check-gating``, ``make test-gating``, ``make bist-test``, ``make scan-test``
     - 04:58 to 05:06
     - all passed: SRAM pin rule, chains 1,407 to 1,409, scan shift of 22,561 bits, flat timing 0.199 / 0.051 ns, top insertion 2.563 ns and boundary offset 0.041 ns at the slow corner, IR sum 0.745% and 1.044%, utilization in the frozen outline; ten gate-check runs and seven spoiled gates caught; BIST good run at both corners and ten forced faults; scan shift at both corners
   * - top release run
     - 05:02 to 05:31
     - SIGNOFF PASS, 31 passed; its bench check noted 46 s for the twelve runs, with the test scripts running beside it
   * - ``make check-antenna-strict`` (beside the top's sign-off)
     - 04:31 to 05:03
     - 31 rules, 0 findings
   * - ``make test-checks``, ``make test-test-scripts``
     - 05:08 to 05:11
     - every check and both test-engineering scripts failed on their spoiled inputs
   * - ``make doc-pads``
     - 05:11
     - pad list and bonding diagram equal to the committed ones
   * - ``make handoff``
     - 05:37
     - 24 files in build/handoff from the two whole runs, both with verdict PASS

Verdict lines::

   SIGNOFF PASS tracker_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS calendula: 31 passed; not applicable: frozen, rebuilt, faults
   release, tracker_lane: SIGNOFF PASS tracker_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, calendula: SIGNOFF PASS calendula: 31 passed; not applicable: frozen, rebuilt, faults

Goals of release 1.2, from the same run:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Measured
   * - lane workload power
     - at most 26.0 mW
     - 18.85 mW
   * - chip workload power
     - at most 72.5 mW
     - 57.84 mW
   * - lane setup slack, slow corner
     - at least 1.0 ns
     - 1.377 ns
   * - top setup slack, slow corner
     - at least 0.15 ns
     - 0.214 ns
   * - flat setup slack, slow corner
     - at least 0.15 ns
     - 0.199 ns

Bench time
==========

The top's bench check gave no note in the whole run, so the chip bench's twelve runs stayed within the 40 s budget there. The release run noted 46 s, with the test scripts running beside it, and CI's run of commit 148ee84 noted 44 s. Release 1.1's record measured 42 s alone on an idle machine. The benches are locked at release 1.1's and were not changed, so the miss stays open.

Not run
=======

The strict antenna check ran once, on this build's GDS, and is not part of ``make signoff``. The stopped-lane diagnosis ``make power-idle`` ran on the working build of the same commit, whose lane DEF is equal to this one.
