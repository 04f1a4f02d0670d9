=============
Release 1.0.1
=============

``make signoff`` was run as one target on a fresh clone of commit 7039069 with an empty build folder, at four threads a tool, from 13:53 to 15:51 UTC (1 h 58 min). The clone stood beside the folder that holds the locked limits, so the lock check compared both levels' limits and passed. The target ran without ``--record``, so each level's ``record`` check compared its figures with runs/signoff.csv and passed. ``signoff run --release`` then ran at each level on the same build, each with its own output folder. Both whole runs and both release runs gave SIGNOFF PASS, and every project script passed. Release 1.0.1 is commit 7039069.

Results
=======

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - lane flow and views
     - 13:53 to 13:55
     - 26,112 cells, GDS and the three views
   * - lane whole sign-off
     - 13:55 to 14:21
     - SIGNOFF PASS, 30 passed; setup 1.194 ns, hold 0.104 ns, IR 0.051% / 0.032%, power 30.09 mW, mutants 27 of 30 and 17 of 20 by ``lane_tb``, ``pass_cycles`` 5,182, ``mphasors_per_s`` 20.162
   * - lane release run (beside the top flow)
     - 14:21 to 14:33
     - SIGNOFF PASS, 30 passed; mutants 27 of 30 and 17 of 20 (bars 26 and 14)
   * - top flow, fill and seal ring
     - 14:21 to 14:52
     - 7,091 cells synthesized
   * - top whole sign-off
     - 14:52 to 15:35
     - SIGNOFF PASS, 31 passed; setup 0.249 ns, hold 0.125 ns, IR 1.133% / 1.277%, power 80.16 mW, mutants 26 of 30 and 18 of 20, DRC 43 minutes of the run
   * - ``make checks``
     - 15:35 to 15:36
     - all passed: SRAM pin rule, chain lengths (1,404 to 1,406), scan shift (22,515 bits), flat timing (setup 0.242 ns, hold 0.095 ns), clock trees (top insertion 2.655 ns, boundary offset -0.090 ns), IR sum (1.184% / 1.309%), utilization 52.9%
   * - ``make bist-test``
     - 15:36 to 15:44
     - passed: the good run at the slow and fast corners (BIST_FAIL 0x0000, BIST_CYCLES 5,138) and ten forced read faults, each setting only its own BIST_FAIL bit and ``bist_fail``
   * - ``make scan-test``
     - 15:44 to 15:51
     - passed at both corners with routed delays: every chain shifted through its traced length, 22,515 bits compared, no error
   * - top release run
     - 15:51 to 16:34
     - SIGNOFF PASS, 31 passed

Verdict lines::

   SIGNOFF PASS tracker_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS calendula: 31 passed; not applicable: frozen, rebuilt, faults
   release, tracker_lane: SIGNOFF PASS tracker_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release, calendula: SIGNOFF PASS calendula: 31 passed; not applicable: frozen, rebuilt, faults

Against release 1.0
===================

Every figure of the whole runs equals the one recorded from the working build of 833e6f7 (runs/2026-12-23-records.rst), so the rebuild from a clean checkout repeats the recorded layout. Against release 1.0 (c09e0ff), the lane now counts its own bench: its release run passes the mutant bar that release 1.0 missed by the chip bench alone (25 of 30). The lane's power and the top's IR drop and power come from the paced workload of the lane bench and from the chip bench's workload with both lanes at that power. The top's setup and hold slack grew with the core on the row grid (0.201 / 0.085 ns before, 0.249 / 0.125 ns now).

The lane's release run shared the machine with the top's flow. The DRC of each release run ran 590 and 591 of the deck's rules, against 862 and 863 in the whole runs, because a release run of over 10,000 cells leaves out the kit's extra rules, as its report states. Both found nothing.

After the release runs, ``make handoff`` collected its 24 files in the same build folder, ``make doc-pads`` regenerated the pad list and bonding diagram from the final DEF, identical to the committed ones, and ``make test-checks`` and ``make test-test-scripts`` saw every project check and both test-engineering scripts fail on their spoiled inputs.
