==========================================
Survivors of release 1.3.1's mutant draw
==========================================

The release form of the mutants check on release 1.3.1 (runs/2026-12-24-release-1.3.1.rst) left five mutants that no run of the chip bench caught: two in a lane's window holdoff counter, one in a lane's BIST enable, one in the datapath's clamp of P12 and one in the BIST controller's fail flags. Each was applied by hand to a copy of the RTL under build/mutants and run on the chip bench and on the lane bench. None of them can be caught by a case of the chip bench that keeps to the interface manual, so no case was added and signoff/extra_benches_1.4.toml.txt holds no entry. An extra bench would not count at a release in any case.

Mutants
=======

The sign-off names each mutant in one lane (``u_lane1`` for mutants 1 to 3, ``u_lane0`` for mutant 4). The copies change the module, so both lanes carry the mutant.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off's text
     - Change in the copy
   * - 1
     - rtl/lane_host.sv:30, ``holdoff[1]`` stuck at 0 in ``holdoff == '0``, in the logic of ``pending``
     - ``(holdoff == '0)`` becomes ``({1'b0, holdoff[0]} == '0)``
   * - 2
     - rtl/lane_host.sv:46, bit 0 of the value after ``holdoff <= holdoff - 2'd1;`` inverted in ``if (pending && grant)``
     - the branch that takes a request also loads ``holdoff`` with its count-down value, bit 0 inverted
   * - 3
     - rtl/lane_bist.sv:83, ``enable_line[1]`` stuck at 0 in ``!enable_line[1]``
     - ``!enable_line[1]`` becomes ``!1'b0``
   * - 4
     - rtl/lane_datapath.sv:595, bit 1 of the value after ``return -20'sd524288;`` stuck at 0 (the clamp of P12 at its negative limit)
     - ``return -20'sd524288;`` becomes ``return 20'sd0;``, since that bit carries bit 19, the only 1 of the value
   * - 5
     - rtl/bist_ctrl.sv:84, the case match of IDLE inverted in the logic of ``fail_flags``
     - a start no longer clears ``fail_flags``, and the load at the end of DRAIN stays, because the sign-off's multiplexer tree gives the DRAIN arm priority when both matches are true

Results
=======

The chip bench ran its twelve locked runs, ``revision`` and ``stop_race``, and the lane bench its nine runs. Every run passed on the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - Mutant
     - New case
     - Run
     - Without the mutant
     - With the mutant
   * - 1
     - none
     - chip bench, 14 runs
     - pass
     - pass
   * -
     -
     - lane bench, 9 runs
     - pass
     - every run fails
   * -
     -
     - chip case with SPI at 19 MHz, outside the manual
     - pass
     - fail at offsets 2 to 4
   * - 2
     - none
     - chip bench and lane bench
     - pass
     - pass
   * -
     -
     - equivalence of ``lane_host`` and its copy
     - -
     - proved equal
   * - 3
     - none
     - chip bench, 14 runs
     - pass
     - pass
   * -
     -
     - lane bench ``bist``
     - pass
     - fail
   * -
     -
     - forced-fault BIST runs on the RTL
     - pass
     - fail, BIST_FAIL 0x0000
   * - 4
     - none
     - chip bench and lane bench
     - pass
     - pass
   * - 5
     - none
     - chip bench, 14 runs
     - pass
     - pass
   * -
     -
     - forced-fault BIST runs on the RTL
     - pass
     - pass
   * -
     -
     - second BIST after a failing one, outside the manual
     - BIST_FAIL 0x0000 while it runs
     - 0x0001

Mutant 1, second service of a window access
-------------------------------------------

The lane registers ``host_req``, so the request still shows for two cycles after ``host_ack``, and ``holdoff`` keeps it from being served again. With the mutant the lane serves it again in the first of those cycles and raises a second ``host_ack`` four edges later. The lane bench raises its next request two cycles after ``host_ack``, as the lane protocol allows, so every run takes that second ``host_ack`` as its own::

   BENCH ERROR run workload op 1 edge 24: host_ack 1 edges after the request to macro 4 address 001, expected 4 to 4

At the chip the second ``host_ack`` does harm only if the SPI registers hold a new read of the same lane by then, that is, if a WIN_ADDR write takes effect 2 to 4 edges after the first ``host_ack``. A window access waits longest behind a clear. A read accepted during a clear is served in the first cycle after it, which begins 514 edges after the clear command takes effect, and ``host_ack`` rises at edge 518. The read and the read after it need 48 SPI bits, 552 cycles at 10 MHz. The fastest legal second read therefore comes about 34 cycles after the first ``host_ack``. The ``edges`` run does this in one burst, and runs/2026-12-22-mutants.rst measured 33 cycles there.

Outside the manual, a copy of such a case under build/experiments ran SPI at 3 clk cycles a half bit (19 MHz) and placed the second read 0 to 8 edges after the first ``host_ack``, on each lane. The design refuses it at offsets 0 and 1 (window refused set) and serves it from offset 2. The mutant returns a wrong word at offsets 2 to 4, zero at offset 2 and the first read's word at 3 and 4, and the right one from offset 5::

   BENCH ERROR run fast_window_3 op 15 at 35.123 us: window read 0 gave 0000000000000045, expected 0001230000000123 or 0001230000000123
   BENCH ERROR run fast_window_3 op 26 at 51.959 us: window read 1 gave 0000000000000045, expected 0001230000000123 or 0001230000000123

At offset 1 the design refuses the second read, yet ready reads 1 with the first read's word, because the first read completes in the edge at which the refused write acts. The manual does not say whether a read that completes in that edge counts as overtaken. At 10 MHz the two cannot meet.

Mutant 2, holdoff loaded when a request is taken
------------------------------------------------

A request is taken only with ``holdoff`` at 0, so the mutant loads 1 where the design keeps 0. ``running`` rises in the same edge and stays high until ``holdoff`` has counted back to 0, and ``pending`` needs ``running`` low, so no output changes. A miter of ``lane_host`` against the copy proves every output equal in every cycle from reset, for any inputs (induction of length 8, with the reset made synchronous and the read word's clock gate left as a box whose enable neither design changes). The same script finds the difference of mutant 1 in 7 cycles::

   build/proofs/m2.log: Induction step proven: SUCCESS!
   build/proofs/m1.log: SAT temporal induction proof finished - model found for base case: FAIL!

No test can catch mutant 2. The sign-off's prover works on the whole flat design with 20 s of processor time a mutant, and it did not prove it.

Mutant 3, fail flags cleared in every BIST cycle
------------------------------------------------

With the mutant a lane clears its fail flags at every edge while ``bist_en`` is high, so no compare can set one. A flag needs a read whose data differs from the expected bit, and the kit's SRAM models return what BIST wrote, so no run of the chip bench can fail a compare. The lane bench presents an expected bit that the macro does not hold, and its ``bist`` run fails::

   BENCH ERROR run bist op 300 edge 7711: bist_fail 00000 after the command at 005, expected 00001

The tester's BIST sequence (doc/test.rst, section Memory BIST) was also run on the RTL, with each fault forced on the read data port of a macro's wrapper in place of the routed net. The good run and the ten fault runs pass on the design, and all ten fault runs fail with the mutant, for instance::

   fault u_lane0.u_state0 dout[0] stuck at 1, BIST_FAIL 0x0000, bist_fail 0, BIST_CYCLES 5138
   BIST ERROR step 14: pin bist_fail is 0, expected 1

Mutant 4, negative clamp of P12+
--------------------------------

With the mutant the clamp gives 0 instead of -2^19. P12+ is P12 - rsh(P12 * K1, 18) with K1 between 0 and 2^18, so it lies between P12 and 0 and never needs the clamp. The multiplier of that product also serves other products in the other cycles of a slot, and there the sum mixes P12 with another product and can pass the limit, but those values are never loaded into the hold line. A copy with a counter beside the sum found no loaded sum below the limit in 1,212,328 over every chip and lane run, and 12 in cycles that load nothing (8 in ``edges`` on lane 0, 1 in ``innovation``, 3 in the lane's ``edges``). Only in test mode, where every hold stage takes every clock, could such a value travel on, and the outputs are not defined there.

Mutant 5, fail flags kept through a BIST start
----------------------------------------------

With the mutant BIST_FAIL keeps the last run's flags from the start of a run until the end of DRAIN, where they load the lanes' flags as before. The good run and the ten forced-fault runs pass with it. It differs only while a BIST runs after one that failed, where the manual leaves BIST_FAIL undefined (valid once BIST done is set), and only with a failing macro. A copy of the tester's sequence that starts BIST a second time after fault 0 and reads BIST_FAIL at once reads 0x0000 on the design and 0x0001 with the mutant.

Runs
====

Each copy is ``cp -r rtl build/mutants/NAME/rtl`` with one edit, for instance::

   sed -i "30s/(holdoff == '0)/({1'b0, holdoff[0]} == '0)/" build/mutants/m1/rtl/lane_host.sv
   sed -i "83s/!enable_line\[1\]/!1'b0/" build/mutants/m3/rtl/lane_bist.sv
   sed -i "595s/return -20'sd524288;/return 20'sd0;/" build/mutants/m4/rtl/lane_datapath.sv

The benches were built from tb/sim.f and the lane's file list with rtl/ replaced by the copy, with the simulator options of tools/bench_build.sh, and each run was started as the sign-off starts it::

   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-ASSIGNIN \
     --top-module calendula_tb -Mdir build/mutants/m1/chip/obj -f build/mutants/m1/chip.f
   build/mutants/m1/chip/obj/Vcalendula_tb +test=edges +period_ns=8.6956
   build/mutants/m1/chip/obj/Vcalendula_tb +test=fast_window_3 +cases=build/experiments/tests/cases/ +period_ns=8.6956

The forced-fault runs used tests/bist_tb.sv with vectors from scripts/bist_sequence.py and a fault list that forces ``dut.u_laneL.u_MACRO.dout[BIT]``. The proof of mutant 2 is this Yosys script, with ``lane_host_m2`` the copy under another module name::

   read_verilog -sv build/proofs/cells.v
   read_verilog -sv rtl/clock_gate.sv rtl/lane_host.sv build/proofs/lane_host_m2.sv
   hierarchy -check
   proc
   async2sync
   flatten
   miter -equiv -flatten -make_assert -ignore_gold_x lane_host lane_host_m2 miter
   hierarchy -top miter
   sat -ignore_unknown_cells -verify -tempinduct -prove-asserts -set-init-zero -maxsteps 12 miter

``signoff run signoff/calendula.toml --only bench -j 4 --out build/so_bench`` and the same for ``tracker_lane`` passed on this checkout (15 of 15 and 12 of 12 items). The chip's runs took 60 s in all there, over the 40 s that the sign-off asks for, before any change.

Not checked
===========

The mutants were applied by hand and not through the sign-off's own mutated netlist, and the mutants check was not run again. ``signoff lock`` fails on this branch because signoff/calendula_130.limits.toml and signoff/tracker_lane_130.limits.toml came to main after the branch point. Every locked file under tb/ and tests/cases is unchanged, and regenerating every case gives the committed files.
