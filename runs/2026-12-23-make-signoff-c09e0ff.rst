=================================
make signoff of commit c09e0ff
=================================

``make signoff`` was run as one target on a fresh clone of commit c09e0ff with an empty build folder, at four threads a tool, from 04:07 to 06:26 UTC (2 h 18 min). The clone stood beside the folder that holds the locked limits, so the lock check compared both levels' limits and passed. The target built both levels from their sources, ran both whole sign-offs with ``--record``, then ``make checks``, ``make bist-test`` and ``make scan-test``, and every step passed.

Commit c09e0ff differs from the earlier run of 2d930af (runs/2026-12-23-make-signoff.rst) by the skew limit of the top's clock tree (runs/2026-12-23-top-clock-tree.rst). The lane's sources are unchanged since b647af9, and the lane's recorded figures came out the same as in that run.

Results
=======

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC)
     - Result
   * - lane flow and views
     - 04:07 to 04:10
     - 26,112 cells, GDS and the three views
   * - lane whole sign-off
     - 04:10 to 04:41
     - SIGNOFF PASS, 29 passed; setup 1.194 ns, hold 0.104 ns, IR 0.037% / 0.030%, mutants 27 of 30 and 17 of 20
   * - top flow, fill and seal ring
     - 04:41 to 05:15
     - 7,091 cells synthesized; metal fill 32 minutes of it
   * - top whole sign-off
     - 05:15 to 06:03
     - SIGNOFF PASS, 30 passed; setup 0.201 ns, hold 0.085 ns, IR 0.779% / 0.843%, power 59.98 mW, mutants 26 of 30 and 18 of 20, DRC 48 minutes of the run
   * - ``make checks``
     - 06:03 to 06:05
     - all passed: SRAM pin rule, chain lengths (1,404 to 1,406), scan shift (22,515 bits), flat timing (setup 0.178 ns, hold 0.066 ns), clock trees (top insertion 2.529 ns, boundary offset -0.179 ns), IR sum (0.817% / 0.873%), utilization 52.9%
   * - ``make bist-test``
     - 06:05 to 06:17
     - passed: the good run at the slow and fast corners (BIST_FAIL 0x0000, ``bist_fail`` 0, BIST_CYCLES 5,138) and ten forced read faults, each setting only its own BIST_FAIL bit (0x0001 to 0x0200) and ``bist_fail``, on the routed netlists with SDF from the sign-off parasitics, no timing check firing
   * - ``make scan-test``
     - 06:17 to 06:26
     - passed at both corners with routed delays: every chain shifted through exactly its traced length (1,404 to 1,406), 22,515 bits compared, no error

Verdict lines::

   SIGNOFF PASS tracker_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS calendula: 30 passed; not applicable: frozen, rebuilt, faults, record

Release runs
============

``signoff run --release`` ran on the same build folder after each level's whole run, each with an output folder of its own, so that the reports of the whole runs stayed in place.

* ``tracker_lane``, 04:42 to 05:04: SIGNOFF FAIL, 29 passed, failed on mutants alone. A release counts the chip bench alone, which catches 25 of 30 (83.333% against 85%). The lane's own port bench, which the ordinary runs count, catches survivors 16 (a BIST mismatch bit) and 21 (the busy and clear terms of the idle status).
* ``calendula``, 06:04 to 07:01: SIGNOFF PASS, 31 checks passed (the record check compared the figures with runs/signoff.csv), mutants 26 of 30 and 18 of 20 by the chip bench, DRC 57 minutes of the run.

After the target, ``make handoff`` ran in the same build folder and collected its 24 files, every view's hash standing in the report of the run that signed it off. ``make doc-pads`` regenerated the pad list and bonding diagram from the final DEF, identical to the committed ones. ``make test-checks`` and ``make test-test-scripts`` then saw every project check and both test-engineering scripts fail on their spoiled inputs.

The runs of ``make bist-test`` and ``make scan-test`` shared the machine with the top's release run and with a CI run, so their times are longer than on an idle machine.
