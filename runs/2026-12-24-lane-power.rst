=====================
Lane power, release 1.2
=====================

Release 1.1 spends 60.17 mW of its 80.27 mW workload power in the two lanes. This record gives where the lane's power went, the changes that recovered it and what each gained. Every power figure is the sign-off's power check (typical corner, extracted parasitics, activity of a zero-delay run of the workload, so no glitch power), on a lane routed by the flow, unless a row says otherwise.

Before
======

The rolled-in design of commit 9e04d36 was signed off whole at both levels before any power change. The lane's run gave SIGNOFF PASS (30 checks, 12 min 33 s), equal to release 1.1's lane, whose RTL it shares. The top's run gave SIGNOFF FAIL on three checks, which section Top before gives.

.. list-table:: Lane workload power by kind, mW
   :header-rows: 1

   * - Kind
     - Before (9e04d36)
     - After (release 1.2 working build)
   * - Internal
     - 21.658
     - 12.592
   * - Switching
     - 8.419
     - 6.245
   * - Leakage
     - 0.008
     - 0.008
   * - Clock network (tree and gates)
     - 6.373
     - 3.509
   * - Sequential (flop cells)
     - 17.269
     - 9.400
   * - Combinational
     - 5.795
     - 5.289
   * - Macros
     - 0.648
     - 0.648
   * - Total
     - 30.086
     - 18.846

The sums by unit come from ``make power-units`` on the run's power/instances.tsv (scripts/power_units.py, whose totals equal the file's sum). Unnamed gates are the synthesized logic that keeps no module name. Inserted buffers are the layout's repair, hold and port buffers.

.. list-table:: Lane workload power by unit, mW
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``u_datapath`` registers
     - 8.359
     - 6.902
   * - Clock tree
     - 6.370
     - 3.363
   * - Unnamed gates
     - 4.890
     - 4.428
   * - ``u_control`` registers
     - 4.068
     - 0.503
   * - ``u_memory_port`` registers
     - 3.170
     - 0.630
   * - Inserted buffers
     - 0.905
     - 0.861
   * - Input registers
     - 0.664
     - 0.665
   * - ``u_divider`` registers
     - 0.518
     - 0.515
   * - ``u_host`` registers
     - 0.346
     - 0.040
   * - ``u_bist`` registers
     - 0.144
     - 0.145
   * - Macros (five)
     - 0.648
     - 0.648
   * - Clock gates
     - 0.004
     - 0.145

Before, 57% of the lane's power was in flop cells, and the largest groups were registers on the free clock that load only now and then: the kept prediction and variance of 16 channels (896 bits, 3.77 mW), which load once a channel and pass, the read-data flops (288 bits, 1.28 mW), which load every cycle while each 512x64 macro is read once in ten, and the macro address, data and mask registers (400 bits, 1.89 mW), which load only for an access. A flop on the free clock took about 4.9 uW whether its data moved or not, about 43 fJ a cycle, so the cost was the clock pins and the tree that reached them, not the data.

Stopped lane
------------

``make power-idle`` simulates the routed lane held stopped with the clock running (tests/power/lane_idle_tb.sv), 2,000 cycles after a reset (mode reset) or after a clear (mode clear), and runs the power at the typical corner on that activity with the sign-off's parasitics. It is a diagnosis run outside the bench. The netlist starts unknown, so registers that are never loaded stay unknown and count as still.

.. list-table:: Stopped lane, mW
   :header-rows: 1

   * - Kind
     - Before, reset
     - Before, clear
     - After, reset
     - After, clear
   * - Sequential
     - 4.813
     - 4.907
     - 0.838
     - 0.877
   * - Clock tree and gates
     - 3.896
     - 3.896
     - 1.399
     - 1.399
   * - Combinational
     - 0.846
     - 0.881
     - 0.379
     - 0.408
   * - Total
     - 9.556
     - 9.685
     - 2.617
     - 2.685

Before the change, 1,937 of the 4,101 flop bits took every clock edge while the lane was stopped and none of them changed, and 300 of the 625 tree buffers switched. Only the slot phase counter ``u_control.phase`` changed value (1.6 toggles a cycle over its three bits), and its decode moved 843 nets ahead of the multiplier operand registers, which sit behind the datapath gate and took no edge. After the change, 309 flop bits take clock edges while the lane is stopped: the lane's input registers (cfg_noise, cfg_p0, cfg_qn, the sample and the window fields), the phasor output register, the status, the BIST command registers and the control registers. The phase counter still runs. These were left on the free clock. The input registers follow the top's registers at every edge by the port budget, and the phase counter sets the slot grid that both lanes share (design review R1).

Top before
----------

The top's whole run on 9e04d36, LOST built from the RTL by the unchanged flow, gave SIGNOFF FAIL with 28 checks passed. Power was 80.13 mW: the two lanes at 30.09 mW each (60.17 mW), and the top's own 19.96 mW, of which the pads take 16.22 mW, the clock tree and gates 1.70 mW, the registers 1.93 mW and the other logic 0.11 mW. The failures were:

* ``slack``: ``res_data[15]`` missed its window against ``res_clk`` by 1.025 ns at the slow corner. Its flop drove a long wire to an inverter placed 160 um away.
* ``ir``: 1.604% on VSS at ``u_lane0``, over the 1.5% limit.
* ``record``: cell area and setup slack away from release 1.0.1's record.

These belong to the top's layout, not to its power. The release 1.2 top was built with the changes of section Top after, and the lanes' lower power takes the VSS drop to 1.013%.

Changes
=======

Each change was judged by the sign-off's power check on a lane routed by the flow, with the lane's reset tree (section Timing) in every row, so that the rows differ only in the RTL. The rows are development runs of commit 0d95266 with the RTL of each row, before the outline was held (section Outline), which is why the last row differs from the table above by 0.38 mW.

.. list-table::
   :header-rows: 1

   * - RTL
     - Power
     - Gain
     - Clock network
     - Sequential
     - Combinational
   * - 9e04d36 (release 1.1's lane)
     - 30.115
     -
     - 6.400
     - 17.275
     - 5.792
   * - a clock gate for each channel's kept pair
     - 24.846
     - 5.269
     - 4.616
     - 13.707
     - 5.876
   * - and gates on the macro address, data and mask registers, the read-data flops and the window read data
     - 20.674
     - 4.172
     - 3.315
     - 10.845
     - 5.866
   * - and a gate on each hold line of the datapath
     - 18.669
     - 2.005
     - 3.470
     - 9.419
     - 5.131
   * - and the rotation data gate on window writes alone (design review G7)
     - 18.468
     - 0.201
     - 3.316
     - 9.439
     - 5.066

The kept pairs were the largest item and went first. Their gate replaces the load enable, so synthesis also drops the 896 feedback multiplexers. The read-data flops may only be stopped by a clock gate (design review Q5). Their enable is a flag of A_MEN and A_REN in the previous cycle, or A_BIST_EN, so no logic sits between A_DOUT and the flop, and ``make check-macro-pins`` passed on every routed netlist of the table. The hold lines load once a slot of five cycles, behind the datapath gate, and their gates cut the datapath's flop power by 1.4 mW. The clock network fell less than the flops, because the gates add 54 cells to the tree and the tree still reaches every gate. The combinational power changed little, since it is the multipliers' and the datapath's switching during a pass, which the workload needs.

The gates move the gated registers' clock later by the gate's delay, about 0.2 ns. Synthesis of the lane fell from 26,112 to 21,738 cells, since each gate replaces a multiplexer a bit.

Outline
=======

The lane's floorplan sized the die from the synthesized cell area at every run. With 4,374 fewer cells the rule gave a die of 1,628.64 x 1,043.28 um, and the first development lane came out at 1,699,130 um2. The outline is now held at the one fixed at RTL freeze, 288 rows (1,628.64 x 1,088.64 um), since the top's floorplan and pad ring are built around it. The lane's utilization by the sizing rule is 48.5% in that outline, under the rule's 52 to 54% window, which applied when the outline was fixed. ``make check-utilization`` now holds the floorplan to the frozen outline, fails above 54%, and reports a lower figure with a note. It was seen to fail on a floorplan one row short.

Timing
======

With the gates in, the lane's worst setup-type slack at the slow corner fell from 1.194 to 0.766 ns, on the recovery of ``u_host.rdata`` from ``rst_n``. The input's budget counts from the mean clock arrival at the lane's registers, which the gated registers moved 0.23 ns later, and the reset reached its flops through a chain of 17 slew buffers (3.6 ns) that design repair had built. The lane now builds a reset tree as the top does (flow/reset_tree.tcl, shared by both levels), over its 1,314 reset pins in seven levels, and the worst recovery slack rose to 1.97 ns. The lane's worst setup slack is now 1.377 ns on a datapath path and its worst hold slack 0.085 ns at the fast corner, against 1.194 and 0.104 ns before.

Checks
======

* ``make check-gating`` binds a checker of every gate's rule into the nine runs of the lane bench and a test-mode run. All pass. ``make test-gating`` spoils seven gates (the datapath gate, a read-data gate, a kept gate, the rotation address gate and a hold line held open, the BIST term of a read-data gate removed, the test enable of the window gate removed) and each run fails on the spoiled gate.
* The lane's mutants: 27 of 30 and 17 of 20 caught by the lane bench, as before the change. One survivor is new, ``kept_enable`` stuck at 1 in the enable of channel 6's gate, which reloads the pair with its own value and changes no output. The gate check catches that kind of mutant.
* Coverage 100% of lines and branches, equivalence and the RTL check pass.

Top after
=========

The chip's workload power is 57.84 mW, the two lanes at 18.85 mW each (37.69 mW) and the top's own 20.15 mW (pads 16.22 mW, clock network 1.90 mW, registers 1.92 mW, other logic 0.11 mW, by the sign-off's kinds), from the top's whole run on the working build of 9144a79, SIGNOFF PASS with 30 checks. The top's logic is unchanged. Its share rose by 0.19 mW, the clock network's delay buffers at the lanes' clock pins among it. Static IR drop at the top is 1.013% on VSS.

The first top built around release 1.2's lanes passed slack but missed the 0.15 ns setup goal, and the clock checks:

* The result window kept 0.020 ns on its late side at the slow corner and 0.895 ns on its early side. The res_clk flop sat on a leaf 0.46 ns ahead of the latest result flop. Its clock pin now gets delay buffers until it is clocked no earlier than the latest result flop (one sg13g2_buf_4), and the late side keeps 0.214 ns, the early side 0.797 ns.
* The flat clock-tree check found the lanes' port registers clocked 0.269 ns ahead of the top's registers at the lanes, over its 0.261 ns limit. The lanes' views give the tree the lane's latest insertion delay, and the clock gates leave the port registers about 0.1 ns earlier. The lane's view session now writes the port registers' mean arrival, and the top's tree stage delays each lane's clock pin until that mean meets the top's registers (three sg13g2_buf_16 a lane). The offset is now 0.041 ns at the slow corner and 0.024 ns at the fast.
* The clock slew at ``u_spi_regs.irq`` was 240 ps at the typical corner, over 150 ps. The routed repair had resized the irq flop for the host output's flow timing, which reads 1.25 ns short at every build, and left it 560 um from its clock leaf. The repair now leaves the host outputs to the sign-off.

Worst paths after
=================

From the whole runs of the working build of 9144a79, function mode:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Setup slack, path
     - Hold slack, path
   * - Lane, slow
     - 1.377 ns, ``u_control.div_channel[0]`` to ``u_divider.innovation[21]``
     - 0.281 ns, ``u_memory_port.cov_p22[10]`` to ``u_cov0``
   * - Lane, fast
     - 2.588 ns, ``u_control.stat_valid[10]`` to its port
     - 0.085 ns, ``u_memory_port.cov_p22[10]`` to ``u_cov0``
   * - Top, slow
     - 0.214 ns, ``u_result_port.res_data[6]`` to its pin against ``res_clk``
     - 0.377 ns, sample bank to sample bank (scan path)
   * - Top, fast
     - 0.525 ns, the same
     - 0.071 ns, sample bank to sample bank (scan path)

Flat timing across both levels (``make checks``): setup 0.199 ns at the slow corner, hold 0.051 ns at the fast, and across the lane boundary 1.089 and 0.182 ns.

Not done
========

The lane's input registers and the slot phase counter stay on the free clock, as section Stopped lane gives. The window read-data gate still opens at the acknowledge of a window write (design review G9). The multipliers' operand multiplexers still switch with the phase counter while the datapath gate is closed (about 0.3 mW in a stopped lane). None of these was needed for the goal.
