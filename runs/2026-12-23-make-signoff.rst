==============================
make signoff from a fresh clone
==============================

``make signoff`` was run as one target on a fresh clone of commit b647af9 with an empty build folder, at four threads a tool. Both levels were built from their sources. The lane's part took 33 minutes to its verdict, SIGNOFF PASS with 28 checks passed (lock, frozen, rebuilt, levels and faults not applicable; the clone lies outside the folder that holds the locked limits, so the lock is compared only in the working repository).

The top's whole run then failed its slack check, and the target stopped. The result pins missed their window against ``res_clk`` by 0.250 ns at the slow corner (``res_data[15]``, 4 of 22 pins). The lane fix of review row P6 had changed the lane's views, and with them the top's placement. In the east column, whose rows were 92% full once routed, legalization had moved the pads' drive buffers up to 450 um from their flops. The fixes, in commit 2d930af, are recorded in runs/2026-12-22-top-rule-core.rst. The rest of the target then ran in the same build folder as its own steps, ``make finish-top``, ``make signoff-top``, ``make checks``, ``make bist-test`` and ``make scan-test``, so the top's verdict and the scripts' results below rest on commit 2d930af and the lane of commit b647af9 (the lane's files are the same in both). A ``make signoff`` of 2d930af as one target has not been run.

Results
=======

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lane flow and views
     - built from synthesis, 26,112 cells
   * - lane whole sign-off (b647af9)
     - SIGNOFF PASS, 28 passed; setup 1.194 ns, hold 0.104 ns, IR 0.037% / 0.030%, mutants 27 of 30 and 17 of 20
   * - top flow (2d930af)
     - core 1,823.52 x 2,257.28 um, columns 134.88 and 60.00 um; fill and seal ring 30 minutes
   * - top whole sign-off (2d930af)
     - SIGNOFF PASS, 29 passed; setup 0.095 ns, hold 0.040 ns, IR 0.781% / 0.843%, power 60.22 mW, DRC 50 minutes of the run
   * - ``make checks``
     - SRAM pin rule, chain lengths (1,404 to 1,406), scan shift (22,515 bits), flat timing (setup 0.073 ns, hold 0.025 ns) passed; the clock tree check failed and stopped the target, so the IR sum and utilization checks were then run as their own targets and passed (0.818% / 0.873%, 52.9%)
   * - ``make bist-test``, ``make scan-test``
     - run as their own targets after the clock tree failure; ``bist-test`` passed (the good run at both corners, BIST_CYCLES 5,138, and ten forced faults each setting only its own BIST_FAIL bit); ``scan-test`` had not finished when this was recorded

The clock tree check failed at the slow corner with these lines::

   FAIL: top slow: top registers: insertion delay 3.021 ns exceeds 3.000 ns
   FAIL: top slow: top registers at the lanes: a register is clocked 0.263 ns from their mean, more than 0.261 ns
   FAIL: flat slow: the lanes' port registers are clocked -0.325 ns from the top's, more than 0.261 ns

The limits are the project's own (scripts/clock_tree.tcl), and the sign-off's own clock and slack checks passed. The tree of the narrower core reaches the result port in the 60 um east column around the lanes. It stays in signoff/pending. The ``make signoff`` of 2d930af as one target, and the release runs, are the next work.

