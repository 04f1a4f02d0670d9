==========================================
Survivors of release 1.3.1's mutant draw
==========================================

The release form of the mutants check on release 1.3.1 (runs/2026-12-24-release-1.3.1.rst) left five mutants that no run of the chip bench caught: two in a lane's window holdoff counter, one in a lane's BIST enable, one in the datapath's clamp of P12 and one in the BIST controller's fail flags. Each was applied by hand to a copy of the RTL under build/mutants and run on the chip bench and on the lane bench. None of them can be caught by a case of the chip bench that keeps to the interface manual, because that bench cannot fail a BIST compare, so no case was added to it. An extra bench of the chip top, tests/bist_fault_tb.sv, now runs BIST with a fault forced on one macro of lane 1 and catches mutant 3. Its entry is in signoff/extra_benches_1.4.toml.txt. Mutant 5 cannot be caught by it or by any bench that keeps to the manual. An extra bench does not count at a release.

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
     - tests/bist_fault_tb.sv
     - chip bench, 14 runs
     - pass
     - pass
   * -
     -
     - extra bench ``bist_fault_tb``
     - pass
     - fail, BIST_FAIL 0x0000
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
     - extra bench ``bist_fault_tb``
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

The extra bench holds bit 33 of lane 1's ``u_cov1`` at 1 and expects BIST_FAIL 0x0100. With the mutant it fails on the register and on the pin::

   BENCH ERROR at 59.981 us: fault run BIST_FAIL reads 0x0000, expected 0x0100 under 0xffff
   BENCH ERROR at 124.983 us: bist_fail is 0 at 54.780 us, expected 1 once done

Mutant 4, negative clamp of P12+
--------------------------------

With the mutant the clamp gives 0 instead of -2^19. P12+ is P12 - rsh(P12 * K1, 18) with K1 between 0 and 2^18, so it lies between P12 and 0 and never needs the clamp. The multiplier of that product also serves other products in the other cycles of a slot, and there the sum mixes P12 with another product and can pass the limit, but those values are never loaded into the hold line. A copy with a counter beside the sum found no loaded sum below the limit in 1,212,328 over every chip and lane run, and 12 in cycles that load nothing (8 in ``edges`` on lane 0, 1 in ``innovation``, 3 in the lane's ``edges``). Only in test mode, where every hold stage takes every clock, could such a value travel on, and the outputs are not defined there.

Mutant 5, fail flags kept through a BIST start
----------------------------------------------

With the mutant BIST_FAIL keeps the last run's flags from the start of a run until the end of DRAIN, where they load the lanes' flags as before. The good run and the ten forced-fault runs pass with it. It differs only while a BIST runs after one that failed, where the manual leaves BIST_FAIL undefined (valid once BIST done is set), and only with a failing macro. A copy of the tester's sequence that starts BIST a second time after fault 0 and reads BIST_FAIL at once reads 0x0000 on the design and 0x0001 with the mutant.

The extra bench runs exactly that order, a failing run and then a good one, and passes with the mutant, because it reads BIST_FAIL only once done is set. A copy of it under build/experiments that also reads BIST_FAIL just after each start shows the difference::

   design:  good run: BIST_FAIL 0x0000 while BIST runs
   mutant:  good run: BIST_FAIL 0x0100 while BIST runs

The pin is unchanged, since ``bist_fail`` needs ``finished``, which the start still clears, and the flags are loaded again at the end of DRAIN before done. A start reaches ``bist_ctrl`` only in IDLE, because the SPI registers accept it only while BIST is not running, so the inverted match can act nowhere else.

Extra bench of the chip top
===========================

tests/bist_fault_tb.sv drives ``calendula`` over its pins only, with the SPI host of tb/spi_host.sv at 10 MHz. The fault is named by plusargs (``+fault=u_lane1.u_cov1 +fault_bit=33 +stuck=1`` by default) and held from the first start write until done. The bench then clears BIST done, releases the fault and runs BIST again. It checks:

.. list-table::
   :header-rows: 1

   * - Step
     - Check
   * - after reset
     - ID 0xCA1D, STATUS 0x0000, ``bist_fail`` 0
   * - each start
     - STATUS running 1 and done 0 in the read after the start write
   * - each run
     - done within 40 STATUS reads, then STATUS 0x0040
   * - fault run
     - BIST_FAIL has exactly the bit 5l + m of the forced macro
   * - good run
     - BIST_FAIL 0x0000
   * - each run
     - BIST_CYCLES from 5,120 to 6,000, within the bench's own count, and equal in both runs
   * - ``bist_fail``
     - 0 from the first start to the last read that finds BIST running, 1 from done to the second start, and 0 from the second start to the end

The pin is sampled at every falling edge of ``clk_in``. The rules leave out only the times in which the pin may change, which are the second start write and the span from the last read that finds BIST running to the read that finds it done.

The force cannot name ``dut.u_lane1.u_cov1``. The mutants check builds every bench on the flat netlist that Yosys writes, where the macros are instances with escaped names such as ``\u_lane1.u_cov1.u_macro``, so such a path would not build and the check would stop. The bench therefore binds a small module into the kit's ``SRAM_1P_behavioral_bm_bist``, which both forms contain, and the one instance whose path holds ``u_lane1.u_cov1.u_macro`` forces its ``A_DOUT`` bit. The bench also fails if the name matches no macro or more than one. A flat netlist written by the Yosys script of the mutants check (read_slang, flatten and the same clean-up) was built with the bench as that check builds it, with the other RTL modules beside it and the top renamed, and the run passed from a zero start and from all ones. The same netlist written from the copy of mutant 3 fails with the lines above.

Each check was also shown to fail on a copy of the RTL with one edit:

.. list-table::
   :header-rows: 1

   * - Edit
     - Result
   * - ``bist_fail <= 1'b0`` in bist_ctrl.sv
     - fail, ``bist_fail is 0 at 54.780 us, expected 1 once done``
   * - ``bist_fail <= finished`` in bist_ctrl.sv
     - fail, ``bist_fail changes at 114.865 us, expected 0 after the second start``
   * - lane flags kept when ``bist_en`` rises, in lane_bist.sv
     - fail, ``good run BIST_FAIL reads 0x0100, expected 0x0000``
   * - a fault name that is not a macro
     - fail, ``no macro u_lane2.u_rot with a read data bit 33``

On the unchanged RTL the bench passes for every macro of both lanes with bit 0 at 0, bit 17 at 0 and bit 31 at 1, and with bit 63 of lane 1's ``u_state0`` and ``u_cov1`` at 0. It passes at a period of 7.6923 ns as well as 8.6956 ns.

One run simulates 128 us and takes 0.15 to 0.27 s of processor time. In the ``--only bench`` run after the rebase the chip's twelve runs took 33.3 s in all (``rtl_simulation_s``), so the extra bench adds less than 1% to the chip's runs in the mutants check.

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

The extra bench was built and run on each copy with build/mutants/fault/run.sh, which writes the file list from tb/sim.f with rtl/ replaced by the copy, tb/spi_host.sv and tests/bist_fault_tb.sv::

   verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-ASSIGNIN \
     --x-initial unique --x-assign unique --top-module bist_fault_tb -Mdir build/mutants/fault/m3/obj -f build/mutants/fault/m3/bench.f
   build/mutants/fault/m3/obj/Vbist_fault_tb +verilator+seed+1 +fault=u_lane1.u_cov1 +fault_bit=33 +stuck=1 +period_ns=8.6956

The copies are under build/mutants/fault. Mutant 3's is the edit above. Mutant 5's deletes the clear of ``fail_flags`` in the IDLE arm and clears it instead on a start in any other state, ahead of the case, so that the load at the end of DRAIN keeps its priority as in the sign-off's multiplexer tree::

   if (state != IDLE && start) begin
     fail_flags <= 10'd0;
   end

The unchanged copy and the two mutants gave::

   base: exit 0, last line BENCH PASS, cpu 0.150 s on 1 threads; allocated 7 MB
   m3: exit 0, last line BENCH FAIL, cpu 0.148 s on 1 threads; allocated 7 MB
   m5: exit 0, last line BENCH PASS, cpu 0.243 s on 1 threads; allocated 7 MB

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

``signoff run signoff/calendula.toml --only bench -j 4 --out build/so_bench`` and the same for ``tracker_lane`` passed on this checkout (15 of 15 and 12 of 12 items). The chip's runs took 60 s in all there, over the 40 s that the sign-off asks for, before any change. After the rebase the same run on a copy of signoff/calendula.toml with the entry of signoff/extra_benches_1.4.toml.txt added (build/bist_fault/config/calendula.toml) passed 15 of 15 items, and the chip's runs took 33.3 s. The bench check runs only the design's own bench, so this shows that the configuration loads, not that the sign-off runs the extra bench.

Not checked
===========

The mutants were applied by hand and not through the sign-off's own mutated netlist, and neither the mutants check nor the coverage check was run with the extra bench, so the survivor count of the chip with the entry added is not measured. The flat netlist used above was written by a Yosys script that follows the mutants check but inserts no mutant. The bench was not run under the simulator of the tester scripts or on a routed netlist. signoff/calendula_130.toml does not exist on this branch, and the bench was run at its period (7.6923 ns) only by hand. Mutant 5 still survives, and no bench that keeps to the manual can catch it.

``signoff lock`` passes after the rebase on main, so every locked file under tb/ and tests/cases is unchanged.
