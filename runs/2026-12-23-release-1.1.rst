===========
Release 1.1
===========

``make signoff`` was run as one target on a fresh clone of commit e23d4b6 with an empty build folder, at four threads a tool, from 19:55 to 23:59 UTC (4 h 04 min). The clone stood beside the folder that holds the locked limits, so the lock check compared the limits of all three configurations. The target built the lane and the frozen top from their sources to GDS, ran their whole sign-offs, the project's checks and the BIST and scan shift runs, then applied the patches of eco/, resynthesized the patched top, ran the ECO stage on the frozen top's routed database and took it to GDS, ran the ECO top's whole sign-off and ``make checks-eco`` on its netlist. It ran without ``--record``, so each ``record`` check compared the figures with runs/signoff.csv. ``signoff run --release`` ran on the lane beside the top flow and on the ECO configuration beside ``make checks-eco``, each with its own output folder. Release 1.1 is commit e23d4b6.

Results
=======

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - lane flow and views
     - 19:55 to 19:58
     - 26,112 cells, GDS and the three views
   * - lane whole sign-off
     - 19:58 to 20:25
     - SIGNOFF PASS, 30 passed; setup 1.194 ns, hold 0.104 ns, power 30.09 mW, mutants 27 of 30 and 17 of 20 by ``lane_tb``
   * - lane release run (beside the top flow)
     - 20:25 to 20:41
     - SIGNOFF PASS, 30 passed; mutants 27 of 30 and 17 of 20
   * - top flow, fill and seal ring
     - 20:25 to 21:03
     - 7,091 cells synthesized; final DEF and netlist equal to release 1.0.1's (same SHA-256)
   * - top whole sign-off
     - 21:03 to 21:49
     - SIGNOFF PASS, 31 passed; setup 0.249 ns, hold 0.125 ns, power 80.16 mW, mutants 26 of 30 and 18 of 20
   * - ``make checks``, ``make bist-test``, ``make scan-test`` on the frozen top
     - 21:49 to 22:10
     - all passed: chains 1,404 to 1,406, scan shift 22,515 bits, flat timing 0.242 / 0.095 ns, BIST good run at both corners and ten forced faults, scan shift at both corners
   * - ECO: patches, patched model and cases, resynthesis, plan, stage
     - 22:10 to 22:13
     - 7,155 cells in the resynthesized top; stage: 302 cells added, 314 removed, 0 frozen cells moved or resized; ECO DEF and final DEF equal to those of the working build's ECO run (same SHA-256)
   * - ECO fill, seal ring and GDS
     - 22:13 to 22:48
     - final.gds
   * - ECO top whole sign-off
     - 22:48 to 23:39
     - SIGNOFF PASS, 32 passed (``record`` now compares); see below
   * - ``make checks-eco``
     - 23:39 to 23:59
     - all passed, see below
   * - ECO release run (beside ``make checks-eco``)
     - 23:39 to 00:28
     - SIGNOFF PASS, 32 passed; mutants 26 of 30 and 18 of 20
   * - ``make handoff-eco``
     - 00:28 to 00:29
     - 24 files in build/handoff_eco, each view's hash matching the report of the run that signed it off; verdicts PASS for ``calendula_eco`` and ``tracker_lane``

Verdict lines::

   SIGNOFF PASS tracker_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS calendula: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS calendula_eco: 32 passed; not applicable: rebuilt, faults
   release, tracker_lane: SIGNOFF PASS tracker_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, calendula_eco: SIGNOFF PASS calendula_eco: 32 passed; not applicable: rebuilt, faults

ECO top
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 1.1
     - Release 1.0.1
   * - cells added, removed, moved
     - at most 520, 320, 0
     - 446, 314, 0
     - -
   * - nets rerouted
     - at most 2,400
     - 2,146
     - -
   * - setup, every mode and corner
     - no negative slack
     - 0.194 ns (slow corner, ``shift_in[1]`` to ``read_shift[14]`` through the new read multiplexer)
     - 0.249 ns
   * - hold, every mode and corner
     - no negative slack
     - 0.124 ns (fast corner)
     - 0.125 ns
   * - static IR drop, top
     - 1.5%
     - 1.133% VDD, 1.278% VSS
     - 1.133%, 1.277%
   * - power, workload, typical corner
     - -
     - 80.27 mW (estimate, no glitch power)
     - 80.16 mW
   * - standard-cell area
     - -
     - 292,873 um2
     - 290,727 um2
   * - mutants (chip bench)
     - 26 of 30 and 14 of 20
     - 26 of 30 and 18 of 20
     - 26 and 18
   * - DRC, LVS, antennas
     - clean
     - clean (the DRC took 51 minutes of the run)
     - clean

``make checks-eco`` passed every step on the ECO netlist: the next-state check of the 16 LOST registers over all 2^27 values of their inputs, with their clocks and resets, and its failure on a rewired register; the SRAM pin rule; chains of 1,406 to 1,408 flops (3,051 scan flops in the top, 4,101 in each lane); scan shift of all chains, 4,224 cycles and 22,547 bits; flat timing, setup 0.103 ns at the slow corner (the same read multiplexer path) and hold 0.095 ns at the fast corner; clock trees, top insertion 2.673 ns and boundary offset -0.099 ns; IR sum 1.185% VDD and 1.310% VSS; utilization. ``make bist-test`` passed at both corners with routed delays (BIST_CYCLES 5,138, BIST_FAIL 0x0000), and each of the ten forced read faults set only its own BIST_FAIL bit and ``bist_fail``. ``make scan-test`` shifted every chain through its traced length at both corners, 22,547 bits with no error (239 s at the slow corner, 203 s at the fast).

The strict antenna check (``make check-antenna-strict``, commit c77d8f8) ran on this build's ECO GDS from 22:48 to 23:50 and found nothing in its 31 rules (runs/2026-12-23-eco-lost.rst, section Antennas). It is not part of ``make signoff``.

Every figure of the ECO's whole run equals the one recorded from the working build of af26b92 (runs/2026-12-23-eco-lost.rst), and the frozen levels' equal release 1.0.1's, so the clean rebuild repeats both recorded layouts.

The ECO release run's DRC ran 591 of the deck's rules, since a release of over 10,000 cells leaves out the kit's extra rules, as its report states, and found nothing. Its bench, gate simulation and mutant runs shared the machine with ``make checks-eco``.

After the release runs, on the same build and the ECO netlist, ``make test-checks CHECK_TOP_RUN=build/signoff/calendula_eco CHECKS_BUILD=build/checks_eco`` saw every project check fail on its spoiled input, and ``make test-test-scripts TEST_TOP_NETLIST=build/signoff/calendula_eco/layout/final.v TEST_BUILD=build/test_eco`` saw both test-engineering scripts fail on each of theirs (00:30 to 00:38 UTC). ``make doc-pads TOP_BUILD=build/calendula_eco`` wrote a pad list and bonding diagram equal to the committed ones except for the name of the DEF that the pad list's heading gives, so the ECO changed no pad.

Bench time
==========

The patched bench must stay within twelve runs and 40 s. It has twelve runs, but the sign-off's bench check noted 43 s in the whole run and 42 s in the release run, both on a loaded machine (the strict antenna check and ``make checks-eco`` ran beside them). ``signoff run signoff/calendula_eco.toml --only bench`` then ran alone on the idle machine at 00:30 UTC and noted 42 s again: the twelve runs' simulator CPU times add up to 41.8 s, of which ``lost`` takes 2.7 s and ``passes`` 11.9 s. The frozen chip bench, run the same way on the same build, took 37.9 s of simulator CPU time for its eleven runs. The ECO's bench therefore misses its 40 s budget by about 2 s. The sign-off check passes, and its note says only that a bench over 40 s makes the gate simulation and mutant runs slow. The working build's ECO run of af26b92 gave no such note. Shortening ``lost`` or another run changes eco/bench.patch, and with it the release's bench, so it was not done in this release.
