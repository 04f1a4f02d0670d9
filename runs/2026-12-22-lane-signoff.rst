===================
Lane whole sign-off
===================

The routed lane was run through the whole sign-off once, with four cores, and its figures were recorded in ``signoff.csv``. The verdict is FAIL on two checks. Neither failure traces back to the layout, and every layout, timing and deck check passed.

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
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
   FAIL  gatesim      0 of 14 items passed
   figures: ... cell_area_um2=5.2085e+05 wire_length_um=2.2657e+06 power_mw=19.992 setup_slack_ns=1.1016 hold_slack_ns=0.047342
   SIGNOFF FAIL tracker_lane (not signed off): 26 passed; failed: mutants, gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack (slow corner, ``u_rot`` read)
     - 1.102 ns
   * - worst hold slack (fast corner, into ``u_cov0`` A_DIN)
     - 0.047 ns
   * - standard-cell area
     - 520,854 um2
   * - signal wire
     - 2.27 m
   * - power on the workload
     - 20.0 mW
   * - throughput on the bench
     - 26.2 Mbins/s

Gate-level simulation
=====================

Every test fails from the second random start, on the synthesized netlist as on the routed one, while the first and third random starts and the all-ones start pass. In six tests the first result words of channels 0 and 16 are a few counts off (``expected ffd4, got ffcc``). The BIST test sees a frame request from the chip that the ADC model did not expect. The workload test stops inside the simulator's scheduler (``Missed a time slot?``). Because the synthesized netlist fails in the same way, the cause lies in logic that leaves reset in a state the bench does not expect, in the lane or in the top's RTL around it. It is not in the layout. A run of the RTL with the lane or the top in two states from a random start (random:2) passed ``test=restart``, so the failing start was not reproduced there.

Mutants
=======

The lane's tests catch 24 of 30 mutants over all modules (80 %, at least 85). Among the survivors, ``u_control.prediction`` and ``cfg_run_q`` lose their reset and ``u_bist.mismatch[1]`` is stuck at 0. The tests need to observe these, which is outside the layout.

Both misses are listed in the pending list. The GDS was streamed again after the run without time stamps in its header. ``strmcmp`` finds it equal to the signed-off one.
