==================
Mutant bars closed
==================

Both levels missed their mutant bar of 26 of 30: the lane's sign-off caught 24, the top's 25. The benches gained three directed runs and two checks inside existing runs, all written from the interface manual, and the lane's sign-off gained a bench of the lane's own ports. Mutants are drawn by the sign-off command, so each level's draw is fixed by its design.

New tests
=========

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - result receiver, every ``res_clk`` cycle
     - ``res_data`` holds the last word sent between words (0 after reset, the high byte only in test mode)
   * - ``passes``
     - 257 passes in one run at D = 16, 17 output sets against the model, SAMPLES read at 251 to 257
   * - ``edges``
     - covariance and state words at the ends of their fields through the window (P11 of one bin above S, negative P11 and P22, full-scale P12, R = 0 with one bin primed), the gain clamp reached, and window requests in the first and last cycles of a clear, after BIST and after each reset
   * - ``stop_race``
     - run = 0 written in each cycle around a pass start. It failed on the frozen RTL and led to the fix of review row P6. It runs in CI, since its 28 s would take the sign-off bench over its 40 s for all runs.
   * - ``lane_tb`` (lane sign-off only, ``[[extra_bench]]``)
     - the lane's ports as the interface manual gives them: a BIST compare that fails on one macro raises that macro's flag alone, and the busy and idle status around clears and passes

Each new check was seen to fail on a spoiled copy of the RTL: ``res_data`` forced to 0 between words, the gain clamp one below 1.0, window reads allowed in the last 12 cycles of a clear, a BIST mismatch bit stuck at 0, and the busy and clear terms of the lane's idle status removed.

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
     - Survivors after
   * - ``calendula``
     - 25 of 30, 19 of 20 in control
     - 26 of 30, 19 of 20
     - 2, 10, 11, 21, 105
   * - ``tracker_lane`` by the chip bench
     - 24 of 30, 17 of 20
     - 24 of 30, 17 of 20
     - 2, 15, 16, 21, 25, 28
   * - ``tracker_lane`` with its own bench, RTL before the fix of P6
     - -
     - 26 of 30
     - 2, 15, 25, 28
   * - ``tracker_lane`` with its own bench, RTL with the fix of P6
     - -
     - 27 of 30 (one more proved equivalent), 17 of 20 in control
     - 2, 15, 28; in control 92, 101, 109

The draw follows the RTL, so the fix of review row P6 in ``lane_control`` changed the lane's draw. The sign-off counts an extra bench for its mutants and coverage checks but not at a release, so a ``--release`` run of the lane judges the chip bench alone.

Survivors
=========

Each survivor was tried three ways, and the reasons below are those of the attempts.

Lane 2 (gain saturation ahead of the clamp)
   It acts only above K1 = 4.0, where the clamp gives 1.0 either way. Every host write of P11 also makes its channel prime, so K1 never passes 1.0. ``edges`` drives K1 to exactly 1.0 with R = 0 and one bin holding the channel's variance, ``innovation`` uses the largest P0, qn and R, and ``passes`` runs 257 passes. All miss it.

Lane 15 (kept prediction of an invalid channel)
   The prediction is used only with its valid bit, which only the write that loads it sets. Resets during a pass, a frame and BIST (``reset``), reads and passes after a reset (``edges``, ``reset``) and starts from all ones miss it.

Lane 16 and top 11, 105 (BIST fail flags)
   They need a compare that fails, which fault-free macros never give at the chip's pins. BIST in ``bist``, ``restart`` and ``edges``, a reset during BIST and a read right after BIST miss them. The lane's own bench catches lane 16 by presenting an expected bit that the macro does not hold. The test-engineering BIST script forces a stuck read bit on each macro of the routed netlists in turn and sees the flag of that macro alone (doc/test.rst).

Lane 21 (busy and clear terms of the idle status)
   The chip's stopped condition covers them. BIST requests while running (``restart``), a clear in one write (``decimation``) and BIST right after clears (``bist``, ``edges``) miss it. The lane's own bench catches it.

Lane 25 (reset of ``cfg_run_q``)
   Every chip reset spans clock edges that load run = 0 into it. The resets of ``reset`` and ``edges`` and the test-mode resets of ``registers`` miss it.

Lane 28 (clear term of the datapath clock enable)
   It changes only power. Fourteen clears with window reads in their last cycles and ``res_data`` checked between words miss it.

Top 2 (second service of a window access)
   It shows only if a second request arrives within 3 cycles of the first acknowledge. At 10 MHz SPI the fastest legal second request came 33 cycles after it (measured in ``edges`` on both lanes).

Top 10 (hold stage)
   It is read only in the cycle after it loads at MULT_COUNT 4, so the mutant is equivalent there.

Top 21 (P12 saturation)
   The update of P12 cannot saturate with K1 between 0 and 1.

Runs
====

``signoff run signoff/calendula.toml --only lock,design,bench,coverage,mutants -j 4``: every check passed, mutants 26 of 30 and 19 of 20. ``signoff run signoff/tracker_lane.toml --only design,bench,coverage,mutants -j 6`` with the lane's own bench on the fixed RTL (commit ba5cdc7): every check passed, mutants 27 of 30 and 17 of 20, with the pending row of the lane's mutants then reported as stale. All eleven chip runs take about 30 s together on the RTL, the longest ``passes`` at 10.7 s.
