===================
Lane whole sign-off
===================

The routed lane was run through the whole sign-off twice. The first run, on the layout before the SRAM pin rule was kept, failed two checks: gate-level simulation from one random start, and the mutant bar. The gate-level failures came from the testbench, whose ADC models took a frame sync that the chip's flop held before reset had acted (commit "Let the ADC models judge frame syncs only after the first reset"). The second run, on the layout that keeps the pin rule, was recorded in ``signoff.csv``. Its verdict is OPEN, with the mutant bar as its only open item (signoff/pending).

::

   PASS  placement    3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       15 of 15 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   figures: synth_cells=25701 cell_area_um2=5.2401e+05 wire_length_um=2.3433e+06 power_mw=20.052
            setup_slack_ns=1.4119 hold_slack_ns=0.059969
   SIGNOFF OPEN tracker_lane (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - worst setup slack, slow corner (ns)
     - 1.102
     - 1.412
   * - worst hold slack, fast corner (ns)
     - 0.047
     - 0.060
   * - standard-cell area (um2)
     - 520,854
     - 524,013
   * - signal wire (m)
     - 2.27
     - 2.34
   * - power on the workload (mW)
     - 20.0
     - 20.1
   * - static drop, VDD and VSS
     - -
     - 0.031% and 0.034%
   * - gate-level runs passed
     - 0 of 14
     - 18 of 18

The survivors of the mutant draw are listed with their reasons in signoff/pending. No better test was found for them within the bench's 40 s.
