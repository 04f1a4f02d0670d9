===========
Release 1.3
===========

``make signoff`` was run as one target on a fresh clone of commit b63803f with an empty build folder, at four threads a tool, from 07:58:52 to 10:04:35 UTC (125 min 43 s). The clone stood beside the folder that holds the locked limits, so the lock check compared the limits and the locked benches and cases. The target built the lane and the top from their sources to GDS, ran their whole sign-offs, the project's checks, the clock-gate check with its spoiled gates and the BIST and scan shift runs, then built and signed off both metal dry runs, read REV on the top dry run's netlist and ran the strict antenna check on the three GDS. It ran without ``--record``, so each ``record`` check compared the figures with runs/signoff.csv, which the working build had written. ``signoff run --release`` ran on the lane and then on the top, each with its own output folder, beside the antenna checks at the end of the target. Release 1.3 is commit b63803f.

Results
=======

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - lane flow, GDS and views
     - 07:59 to 08:00
     - 21,738 cells synthesized, 63 spare clusters; final DEF equal to the working build's
   * - lane whole sign-off
     - 08:00 to 08:13
     - SIGNOFF PASS, 30 passed; setup 1.359 ns, hold 0.053 ns, power 19.25 mW, mutants 27 of 30 and 17 of 20 by ``lane_tb``, ``record`` matched
   * - top flow, fill and seal ring
     - 08:13 to 08:29
     - 7,207 cells synthesized, 38 spare clusters, REV tie pairs side by side; final DEF equal to the working build's
   * - top whole sign-off
     - 08:29 to 08:52
     - SIGNOFF PASS, 31 passed; setup 0.227 ns, hold 0.118 ns, power 59.06 mW, IR drop 0.734% and 1.036%, mutants 27 of 30 and 19 of 20, ``record`` matched
   * - ``make checks``, ``make check-gating``, ``make test-gating``, ``make bist-test``, ``make scan-test``
     - 08:52 to 08:58
     - all passed: SRAM pin rule, chains 1,407 to 1,409, scan shift of 22,561 bits, flat timing 0.187 / 0.040 ns, top insertion 2.739 ns and boundary offset 0.072 ns at the slow corner, IR sum 0.777% and 1.071%, utilization in the frozen outline (48.5% by the rule, 51.2% placed), spares in place at every stage and within 150 um (137.22 and 144.48 um), REV 0x1300 at both corners; ten gate-check runs and seven spoiled gates caught; BIST good run at both corners and ten forced faults; scan shift at both corners
   * - lane dry run and its whole sign-off, beside the top dry run's stage, stream and fill
     - 08:58 to 09:15
     - SIGNOFF PASS, 31 passed, frozen 8 of 8: 0 cells added, removed, resized or moved, 4 nets rerouted
   * - top dry run whole sign-off
     - 09:15 to 09:43
     - SIGNOFF PASS, 32 passed, frozen 8 of 8: 0 cells changed, 2 nets rerouted; the patched design's extra bench reads REV 0x1301
   * - ``make check-revision-metal``
     - 09:43 to 09:44
     - REV 0x1301 at the slow and fast corners
   * - strict antenna check, three GDS side by side
     - 09:44 to 10:04
     - 31 rules and 0 findings on each of the release GDS, the lane dry run's and the top dry run's
   * - lane release run
     - 09:56 to 10:03
     - SIGNOFF PASS, 30 passed
   * - top release run
     - 10:03 to 10:25
     - SIGNOFF PASS, 31 passed

The final DEFs of the lane, the top and both dry runs, and both spare lists, are byte-equal to the working build's, so the figures recorded from it stand. The top's bench check gave no note on the twelve runs' time in this run.

Script tests
============

On the release build, ``make test-checks`` saw every own check fail on its spoiled input, the spare list (one spare moved one site), spare coverage (one cluster removed) and the REV check (bit 0's tie pair swapped, expected value changed, netlist missing) among them, in 40 s. ``make test-test-scripts`` saw the BIST and scan shift scripts fail on theirs, in 95 s. The hand-off was collected from the release build with ``make handoff``.

Excerpts
========

The last lines of each run, as printed::

   SIGNOFF PASS calendula: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS calendula_metal: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS tracker_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tracker_lane_metal: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 86 s
   revision check passed: 16'h1300 at slow fast
   revision check passed: 16'h1301 at slow fast
   antenna strict: 31 rules, 0 findings
   antenna strict: 31 rules, 0 findings
   antenna strict: 31 rules, 0 findings
