=============
Design review
=============

The plan of Calendula-HPT was reviewed before design work by reading the requirements and the plan alone. Each fault below was shown with a concrete failing case, and the plan was fixed before the RTL was written. A second reading of the plan found cases P1 to P5, and a directed test after RTL freeze found P6. The last column names the test or run of this repository that covers the case. Bench runs are named by their ``+test=`` plusarg (tb/calendula_tb.sv, and tb/lane_tb.sv where the lane bench is named), and assertions by the module that holds them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - medium
     - With credits letting a lane issue in any cycle, at MULT_COUNT = 4 a bin's read met an earlier bin's write-back on one single-port bank in the same cycle, and the lanes drifted apart.
     - Bins issue only on a fixed slot grid of T cycles. A held lane skips whole slots, reads use the slot's first cycle and write-backs a fixed later cycle that is not a multiple of T. Credits reach both lanes in one cycle, and a pass start waits for both lanes.
     - Lane assertion on read and write requests to one macro in one cycle; ``workload`` at D = 2; tests/run_mult.sh at MULT_COUNT 4 and 10.
   * - R2
     - high
     - Kept values outlived the words they came from. A P0 written after convergence gave a gain of 12.8, P11 went negative and the filter diverged. After BIST the tables held the March background and zeroed every state without a flag.
     - A clear sets the predicted sample to 0 and S to 64 P0 + R. A host write to a state or covariance word makes that channel prime on its next pass. BIST clears tables valid when it starts, and run is refused until it is set again.
     - ``restarts`` against the model; lane assertions P11 >= 0 and 0 <= K1 <= 1.
   * - R3
     - medium
     - Output passes were chosen by sample parity. At D = 3 a pass either overflowed the FIFO or waited for credits that never came.
     - The sample buffer marks each pass as an output pass from the pass count since run was set, and only those passes take credits and send phasors.
     - ``decimation`` at D = 3, 5 and 16; result port FIFO overflow assertion.
   * - R4
     - medium
     - A rotation half selected mid-pass let host writes reach the half a pass was reading, so one pass mixed two tables.
     - The window names the half. Status shows the half in use and a pending swap, and writes to the half in use or to a pending half are refused.
     - ``swap`` against the model.
   * - R5
     - low
     - A window read took longer than a mode 0 SPI read allows, and slices of one word read far apart mixed two samples.
     - An address write fetches the whole word into a holding register with a ready bit, and every slice comes from it.
     - ``window`` at the worst SCK phase during tracking.
   * - R6
     - high
     - BIST could start while a clear still had A_MEN set as A_BIST_EN rose. Run and host reads during BIST were not refused, and A_BIST_EN has no timing arc.
     - BIST starts only with both lanes idle. During BIST, run, clear and window accesses are refused. Each lane keeps A_MEN and A_BIST_MEN low for two cycles around each A_BIST_EN change, which is quasi-static by rule.
     - ``bist`` refusal cases; lane assertion on the enables around A_BIST_EN.
   * - R7
     - medium
     - The reset synchronizer sat in the scan chains, so shifting a 0 through it reset every flop and no flush could pass.
     - In test mode the reset synchronizer passes ``rst_n`` straight through, and the shift mode holds ``rst_n`` at 1.
     - Scan shift simulation through all eight chains; four-state reset check.
   * - R8
     - medium
     - A reset released inside an SPI burst with ``spi_cs_n`` low let the slave frame parts of two words as a command.
     - The slave arms only after it has seen ``spi_cs_n`` high after a reset, and the chip-select synchronizer resets to the deselected level.
     - ``resets``, with release mid-burst and an SCK edge in the first cycle after release.
   * - R9
     - medium
     - The lane outline left 71% utilization against 53% once scan flops were counted.
     - The lane is sized from its cell area with scan and hold cells at 53%.
     - Floorplan check script in CI; lane placement density.
   * - R10
     - medium
     - The lane clock gate stopped the read-data flops while the lane was stopped, which is when BIST runs, so every macro failed BIST.
     - Macro interface registers, the first flops after A_DOUT and the BIST compare stay on the free clock. The gate covers only the datapath.
     - ``bist`` on a stopped chip with all flags clear; window write and read-back while stopped.
   * - R11
     - medium
     - Hold into the SRAM data and mask pins (1.05 ns at the slow corner) was budgeted from the address figure, so one delay cell a pin fell short.
     - Two delay cells on each data pin, unless the macros are clocked ahead of their interface flops. Mask and BIST pins take their delay once ahead of the fan-out.
     - Hold reports of the lane at both corners after repair (runs/2026-12-22-lane-clock.rst and runs/2026-12-22-lane-macro-pins.rst). The macros are clocked 0.47 to 0.70 ns early, and 278 buffers and delay cells (3,513 um2) remain on the 1,292 macro inputs; sign-off hold slack is 0.060 ns.
   * - P1
     - high
     - A host write to one word of channel 3 made only that channel prime. In an output pass lane 0 sent no phasors for it while lane 1 sent channel 19, so the formatter waited for lane 0 forever, or paired the wrong channels.
     - A priming channel still takes credits in an output pass and sends its 64 unupdated phasors, so every set has 6144 words.
     - ``restarts`` (qn write to channel 3, run at D = 2).
   * - P2
     - high
     - BIST started between passes of a running tracker was accepted, because idle meant only no pass, no clear and no host request. The next frame's pass then ran over the March background.
     - A BIST start is accepted only when run is 0, no pass is running or pending and both lanes are idle.
     - ``bist`` (start while run is set between passes is refused).
   * - P3
     - medium
     - Bin 0 has angle 0, so nothing reduced its P22 while qn was added every sample, and a 20-bit P22 overflowed after 2^19 / qn samples.
     - Bin 0 is a single real state: its Q, P12 and P22 are written as 0 by every write-back and by a clear. The cosine format is Q2.14, so a rotation by 0 is exact.
     - Model self-test; window read-back of bin 0 covariance in ``restarts``.
   * - P4
     - medium
     - The innovation of a full-scale phase reversal needs 25 bits and wrapped in a 24-bit operand.
     - The innovation is saturated to 25 bits and the wide multiplier operand is 25 bits, in RTL and model alike.
     - ``innovation`` against the model.
   * - P5
     - medium
     - The first ADC bit was not defined against ADC_SCLK, and ``adc_fsync`` had no edge or timing rule, so receiver and ADC could disagree by one bit.
     - ``adc_fsync`` changes on the falling ADC_SCLK edge, each ADC samples it at the rising edge E0 and launches frame bit i after E(i + 1). ``adc_fsync`` is constrained against ``adc_sclk`` at its pin.
     - ADC models of the testbench in every run; pad-rule checker on ``adc_fsync``; the output constraint of ``adc_fsync``.
   * - P6
     - high
     - Found by a directed test after RTL freeze. A CTRL write of run = 0 that takes effect in the cycle after the sample buffer issues a pass start reaches each lane together with the start, through the lanes' input registers. The lanes refused the start because run was 0, the bank stayed in its pass state, STATUS busy never cleared, clears were refused and only a chip reset recovered, against the rule that a running pass finishes.
     - A lane takes every pass start it receives, whatever run is in that cycle. The sample buffer issues a start only while run is 1.
     - ``stop_race`` (run = 0 written 476 to 489 cycles after a frame, hitting the start cycle at 484), which failed before the fix and runs in CI. In the lane's sign-off the lane bench's ``start_stop`` carries the case, with ``cfg_run`` falling from three cycles before to three cycles after ``smp_start`` and every pass checked to its ``smp_done``.

Changes after the first synthesis
=================================

Eight changes to the plan followed the first synthesis, and each was reviewed in the same way by reading the specification, the interface manual and the requirements. No failing case was found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 40 25

   * - ID
     - Change
     - What was worked through
     - Covered by
   * - C1
     - MULT_COUNT 4 (T = 5) in place of 5
     - The T = 5 schedule has no multiplier clash modulo 5 and W = 21 is not a multiple of 5. An output pass at D = 2 ends after about 12,330 cycles and the pass pair after about 17,530, against two tick periods of at least 17,968. Over D = 2 to 16 at 16 tick phases no frame is dropped, at least 433 idle cycles remain before each output frame, and latency stays between 70 and 116 cycles. Eight credits hold 96 cycles of port work against a round trip of about 25 cycles.
     - ``workload`` (throughput and latency figures); tests/run_mult.sh at MULT_COUNT 4 and 10.
   * - C2
     - 43 clock gates on the top's wide storage
     - Every gated register has an asynchronous reset to its documented value, and the reset term in the enable only adds edges while reset is asserted. Shift mode holds test_mode at 1, which opens every gate. The gated clocks belong to ``clk``, so the design keeps one clock domain, and the SPI shifter and BIST registers are ungated.
     - Every bench run; the four-state reset check; the scan shift simulation.
   * - C3
     - Lane outline 1,629.12 x 1,088.64 um in place of about 1,650 x 940 um
     - The core becomes about 1,969 x 2,257 um and the square die about 3.07 mm. Each side then has 2,430 um between corners, room for 30 pads at 80 um against 25 on the east side, and the supply pairs stay on their sides. The result pins and ``res_clk`` use one pad cell and one load, launched by one clock edge.
     - Floorplan check of the lane; the top's floorplan and its result pin timing.
   * - C4
     - Each scan chain runs through its lane segment before its top segment
     - With the top segment first, the lanes' ``scan_in`` pins were driven by lockup latches where the RTL drives them from ``adc_data``, so the lanes' inputs differed from the RTL in function mode. With the lane first, the only rewiring is behind the lanes' ``scan_out``, which the RTL reads only at the result pins' test-mode muxes. Those muxes pass ``result_word`` while ``test_mode`` is 0. The lockup latch opens while ``clk`` is low, so the top's first flop takes the lane's bit one cycle after it was launched, whatever the lanes' clock latency is, as long as it stays under half a period.
     - Equivalence and RTL checks of the top's sign-off with ``test_mode`` and ``scan_en`` held at 0; chain length check; scan shift simulation of both final netlists.
   * - C5
     - Lane die width rounded down to the site grid, 1,628.64 um in place of 1,629.12 um
     - The banks stay flush with the die edges and 59.68 um apart, inside their 30 um halos, so no row or channel changes. The die area becomes 1,773,003 um2, under the goal of 1,773,525 um2 that the outline rounded up had exceeded by 0.2 um2. The rotation macro, the pins and the channel keep their places relative to the west edge.
     - The lane's whole sign-off (goals, DRC, LVS, slack); the floorplan and utilization checks.
   * - C6
     - Top core from the utilization rule, 1,823.52 um wide in place of 1,969.12 um
     - The columns shrink from 200 and 140 um to 134.88 and 60.00 um. The die stays at 3,070 um because the core's height sets it. Shared by synthesized area, the east column's rows were 92% full once routed, and legalization moved the result pins' drivers hundreds of microns from their pads, so the rows are shared by routed area and the result pins' last cells are fixed beside their pads. The lanes' west pins keep 125 um of rows in front of them for the input diodes and repeaters.
     - The top's placement, clock tree and route records in runs/; the top's whole sign-off (slack, electrical, routing, DRC).
   * - C7
     - Designed reset tree in place of design repair's chain of buffers
     - Recovery and removal are timed at every reset pin at the slow and fast corners. A tree that took in the lanes' ``rst_n`` pins missed their port budget by 2.5 ns at the slow corner, so those two pins stay on the synchronizer's net. Keeping the tree's nets from repair blocked hold repair at result port registers whose gated clocks arrive late, so only the buffers are kept. In test mode the tree carries ``rst_n`` from the pad, held at 1 in shift mode.
     - Reset recovery and removal slack printed by the place, clock-tree and finish stages; the top's sign-off slack in every mode; the four-state reset check; the scan shift simulation.
   * - C8
     - The lane's LEF opens TopMetal1, where it has only its supply straps
     - The top's grid drops its TopMetal2 vias onto the straps, which are pins. The views stage stops with an error if any signal net of the lane has a TopMetal1 shape, so that no open area can hide a wire. The top and its sign-off read this LEF as written, with no edited copy.
     - The top's sign-off ``macros`` check on the LEF, grid and LVS; the views stage's own TopMetal1 test, seen to fail on a lane DEF with one wire moved to TopMetal1.

Release 1.1: lost-frame counter
===============================

The LOST register (0x26) of release 1.1 was reviewed in the same way, by reading the interface manual (sections ADC interface, Sample banks, SPI and Lost frames), this specification and the requirements for cases that break it. The cases found are below, with the ``lost`` run of the chip bench and its script positions, or the other run, that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The interface manual counts a frame that ends while run is 0 as discarded (section Sample banks), and STATUS[0] is set when a frame is discarded, but release 1.0.1 sets overrun only for a frame without a bank and for an ignored tick. A meter that counts lost frames would miss the frames that a stop drops.
     - Medium
     - ``sample_buffer`` sets overrun and counts LOST for such a frame (by ECO in release 1.1, in the RTL since release 1.2).
     - ``lost`` at 20 and 35; ``schedule`` (a frame that ends after run is cleared now expects overrun); ``stop_race``
   * - L2
     - An ignored tick and a frame without a bank can fall on one counting edge. With one overrun input the two would count as one.
     - Medium
     - The two event sources reach the counter apart and both are added.
     - ``lost`` at 163 and 166 to 167
   * - L3
     - A clearing write of STATUS and an event on the same edge. If the write won, the event would be lost from both overrun and LOST.
     - Medium
     - The write clears first and the events of that edge then count, as for the sticky bit.
     - ``lost`` at 65 to 69, 141 to 142, 153 to 154 and 163 to 164, each with the edges either side
   * - L4
     - Two events at 0xFFFE wrap a 16-bit sum to 0x0000.
     - Low
     - The sum has a carry bit and saturates.
     - ``lost`` at 1569 to 1588
   * - L5
     - A read whose sampling edge is an event's counting edge needs a defined result, and a count taken in two halves could mix two values.
     - Low
     - A read returns the count before the event, all 16 bits from one edge.
     - ``lost`` at 88 to 109, 147 to 150, 169 to 173 and 876
   * - L6
     - A chip reset in mid-frame must not leave the interrupted frame to be counted after the release.
     - Low
     - Reset clears LOST and ends the frame uncounted.
     - ``lost`` at 1594 to 1609
   * - L7
     - Firmware that reads LOST and then clears it loses the events counted between the read and the write.
     - Low
     - None in the register as asked for. The interface manual states it.
     - Not testable as a fault.

Release 1.2: power recovery
===========================

The plan of release 1.2 was read against the requirements and the project at release 1.1 before work began. The cases Q1 to Q5 below came from that reading. The clock gates that release 1.2 adds to the lane (specification, section Clocks, resets and modes) were then reviewed in the same way, with attention to enable timing, reset, and mode changes while a gate is closed, and gave G1 to G9. The gate check (``make check-gating``) binds a checker of every gate's rule from the specification into the lane bench's runs, and ``make test-gating`` shows it failing on seven gates spoiled on purpose.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - A lane goal of 24.0 mW needed 6.1 mW from a lane that is stopped only 42% of the workload, where stopped power is about 6.5 to 7.4 mW of the 30.09 mW average.
     - High
     - Lane goal 26.0 mW, with waste during passes in scope too (read-data flops that load every cycle while each 512x64 macro is read once in ten).
     - Lane whole sign-off, power by kind and unit before and after (runs/2026-12-24-lane-power.rst)
   * - Q2
     - Two lanes at 24.0 mW and the top's own 20.10 mW come to 68.10 mW, over a chip goal of 68.0 mW.
     - Medium
     - Chip goal 72.5 mW, two lanes at their goal and release 1.1's top share.
     - Top whole sign-off, power with the top's own share (runs/2026-12-24-lane-power.rst)
   * - Q3
     - With the benches held to release 1.1's chip bench, a whole sign-off of 7039069 or e23d4b6 fails ``lock``.
     - Medium
     - Stated in the README. Earlier releases build from their commits, and their records stand as run.
     - README, section Releases
   * - Q4
     - A gating idea judged on a placed lane with an ideal clock counts only the flops' clock pins and misses the tree buffers that gating stops.
     - Medium
     - Every idea is judged by the sign-off's power check on the routed lane, against a baseline routed by the same flow, with clock-tree power reported apart.
     - runs/2026-12-24-lane-power.rst, one row for each change
   * - Q5
     - A load enable on the read-data flops puts a multiplexer between A_DOUT and D, which breaks the SRAM rule.
     - Medium
     - Read-data flops are stopped only by a ``clock_gate`` whose enable covers function, window and BIST reads. No logic is added in front of a macro input.
     - ``make check-macro-pins`` in ``make signoff`` and on the placed lane in CI; lane bench ``bist`` on a stopped lane with fault-free macros; ``make check-gating``
   * - G1
     - A read-data gate that misses one kind of read freezes the word in its flops. Without the BIST term every macro reads as failing on a good die, and without the window term a window read returns the previous word.
     - High
     - The enable is a per-macro flag of A_MEN and A_REN both high in the previous cycle, or A_BIST_EN high.
     - lane bench ``bist`` and ``window``; chip bench ``bist``; ``make check-gating`` (an edge after every read); ``make test-gating`` (BIST term removed)
   * - G2
     - A_DOUT also changes at a write with A_REN high. A flag of reads alone would then leave a stale word in the gated flops.
     - Medium
     - The flag is A_MEN and A_REN, whatever A_WEN is. The lane never writes with A_REN high.
     - ``make check-gating`` (every cycle with A_MEN and A_REN high is followed by an edge); gate-level runs of the sign-off
   * - G3
     - The kept pair of a channel is written both at its pass's last write-back and in the last 16 cycles of a clear. A gate decoded from the pass's channel alone would miss the clear.
     - Medium
     - Each channel's gate decodes the same index as the write (the clear's address during a clear, else the write-back's channel).
     - lane bench ``clear`` and ``priming``; ``make check-gating`` (kept edges at most once a channel and pass, and only in a clear's last 16 cycles otherwise)
   * - G4
     - A gate that stays closed in test mode cuts its registers out of scan shift and capture.
     - Medium
     - Every gate takes ``test_mode`` as its test enable.
     - ``make checks`` (scan shift of all chains), ``make scan-test``; ``make check-gating`` test-mode run; ``make test-gating`` (test enable removed)
   * - G5
     - Reset while a gate is closed. A register that needed a clock edge to reset would keep its old value.
     - Medium
     - Gated registers with a reset (kept pairs, window read data, tag line) have an asynchronous reset, which needs no edge. Gated registers without a reset (read data, macro address and data) start unknown until their first load, as they did until their first clock.
     - lane bench ``reset``; gate-level runs of the sign-off from random starts and from all ones
   * - G6
     - Enable timing. A gate's enable must settle before the clock's rising edge, and the gate's own delay moves its registers' clock later. With the gates, the lane's worst recovery slack from ``rst_n`` fell to 0.77 ns, under the 1.0 ns goal.
     - Medium
     - Enables come from registers of the same clock and are timed as clock-gating checks. The lane's reset is a designed buffer tree, as the top's is.
     - Lane whole sign-off, slack in every mode and corner; flat timing (``make checks``)
   * - G7
     - The rotation data gate opened at window reads as well as writes, so A_DIN and A_BM of ``u_rot`` followed the write data of each read.
     - Low
     - The enable is a window write to ``u_rot``.
     - ``make check-gating``, run ``window``
   * - G8
     - A mutant that only wastes power, such as an enable held on, passes every functional bench.
     - Low
     - A checker of each gate's rule, bound into the lane bench's runs.
     - ``make check-gating``, ``make test-gating`` (seven spoiled gates, each caught)
   * - G9
     - The window read-data gate also opens at the acknowledge of a window write, where the word it catches is not used.
     - Low
     - None. The register loads as it did in release 1.1, since ``host_rdata`` is a lane output after a write too.
     - ``make check-gating`` counts these edges

Release 1.3: ECO-ready base layers
==================================

The plan of release 1.3 was read against the requirements and the project at release 1.2 before work began, and gave S1 to S5. Each is fixed in the plan, and each fix has the test or run below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A REV case added as a thirteenth chip bench run breaks the bench's limit of twelve runs, and a REV read added to a locked case changes that case. 0x27 is read by the locked register case, which expects 0 there, as it does at 0x1F, 0x2E, 0x41, 0x45, 0x47, 0x64 and 0x7F.
     - High
     - The bench keeps its twelve runs and every locked case stays byte-equal. REV is at 0x30, which no locked case reads or writes. Its case runs as an extra chip bench, and since an extra bench neither counts at a release nor runs on the netlist, an own check reads REV on the final netlist at both corners.
     - ``signoff run --only lock,design,bench`` and CI's ``ci-model`` (cases regenerated equal to the committed ones); the extra bench in the top's whole sign-off; ``make check-revision`` in ``make checks``
   * - S2
     - The top dry run flips REV bit 0, so REV reads 1 while the RTL and the synthesized netlist say 0, and ``rtl``, ``equiv`` and the gate simulation fail by construction. The lane has no REV.
     - High
     - The top dry run follows the ECO rule: an RTL and model patch in ``eco/`` (metal revision 1) applied to a copy, with its own sign-off configuration that takes the patched design and its synthesis. The lane dry run wires one spare inverter's input to a functional net and leaves its output open, so the function is unchanged.
     - Whole sign-offs of ``calendula_metal`` and ``tracker_lane_metal``; ``make check-revision-metal`` reading 0x1301 on the top dry run's netlist
   * - S3
     - ``[frozen] layers`` lists layers that must stay unchanged, so listing the rewired metal and via layers fails ``frozen``. The routed repair removes and re-adds fillers and legalizes, which changes the base layers.
     - High
     - ``keep`` holds ``base_layers``, ``ports``, ``pins`` and ``outline``. ``layers`` names only TopMetal1, TopMetal2 and their vias. ``start`` is the released final layout. The dry-run stage removes no filler and runs no repair or legalization.
     - ``frozen`` passing in both dry runs' whole sign-offs
   * - S4
     - Spares present before scan insertion are swapped to scan flops, the top's swap stops on a flop with an open output, and the lane's stitch chains every scan flop. ``dont_touch`` on a spare flop stops the tree builder.
     - Medium
     - Spares are inserted after the stitch, as plain flops. ``dont_touch`` is set on the combinational spares and ties only, and every spare is fixed in place. A script lists every spare after each stage and fails if one is moved, resized or removed.
     - ``make check-spares`` on every stage DEF; ``make check-chains`` (chain lengths unchanged, no spare in a chain); the placed-lane floorplan check (every flop but the spares has scan); ``check_setup`` in the lane's placed check and after the top's tree
   * - S5
     - A metal-only change that wires a long net into a spare input may break an antenna rule, the flow's only fix is a diode, which is a base-layer cell, and the strict antenna check ran only on the release GDS.
     - Medium
     - Every cluster holds two unconnected antenna diodes. The strict antenna check runs on both dry runs' GDS in ``make signoff``.
     - ``make check-antenna-strict``, ``check-antenna-strict-lane-metal`` and ``check-antenna-strict-top-metal`` in ``make signoff``

Release 1.3.1: IRQ_CFG by a metal spin
======================================

The plan of release 1.3.1 was read against the requirements and the project at release 1.3 before work began, and gave T1 to T5. Each is fixed in the plan, and each fix has the test or run below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The IRQ_CFG flop's RESET_B joined to the nearest reset-tree leaf gives that leaf 9 loads, over the fanout limit of 8, because the tree fills every leaf but the last and the spares came after the tree. The tapped signal nets were also buffered to 8 loads at most, and a spare buffer on such a net adds one more.
     - High
     - The flop's reset comes from ``reset_tree_1_334398``, an upper net of the tree with three buffers, and its removal is reported at the fast corner. The write strobe, which drives 8 loads, feeds a spare buffer that takes over one of its loads (``read_live``'s scan input). The stage prints every joined net's loads before and after and stops above 8.
     - The spin's whole sign-off (``electrical``, and removal in ``slack`` at the fast corner); the load table in the stage's log
   * - T2
     - Joining spare inputs alone cannot make the function: the ``irq`` next state, bit 0 of the read path and REV bit 0 must move onto spare or tie outputs. The read multiplexer's bit 0 is combinational, synthesis keeps only registers and the revision's tie nets by name, and a stage that looks for it by name stops.
     - High
     - The stage names the nets it taps in release 1.3's database and checks each against the registers its cone reaches. The four pins of release 1.3's cells that move are named in the plan (specification, section Metal spin 1.3.1), and the stage stops if any other pin of a release 1.3 cell changes net. The XOR goes ahead of the inverter pair that drives the ``irq`` register's 2.6 mm D wire, so the register's own pin keeps its net.
     - ``equiv`` against the resynthesized patched RTL and ``rtl`` against the patched RTL; the stage's pin check
   * - T3
     - The incremental route moved two neighbours in the lane's dry run, so a bound on rerouted nets set from the planned nets alone fails. A moved clock or reset net could take part of the top's setup margin.
     - Medium
     - The bound is the 35 planned nets and one neighbour for each, 70. The stage holds every other wire as fixed while routing, lets go only the wires that cross a used spare (never a clock, reset-tree or host-output net), lists every rerouted net beyond the plan, and stops if a clock, reset-tree or host-output net moved. The mask list gives each changed layer's reason.
     - ``frozen`` and the ``nets_rerouted`` goal in the spin's whole sign-off; the stage's list of moved neighbours; setup in the spin's sign-off and its flat timing
   * - T4
     - An IRQ_CFG netlist check placed in ``make checks`` runs before the spin exists, on release 1.3's netlist, which has no IRQ_CFG, so it fails and stops the one-target ``make signoff``.
     - Medium
     - ``make check-irq-config`` runs in ``make checks-spin``, after the spin's sign-off, as the REV check of the spin does. Its failure on release 1.3's netlist is the case of ``make test-check-irq-config``.
     - ``make signoff`` on a clean clone; ``make test-check-irq-config`` in ``make test-checks``
   * - T5
     - No locked case writes 0x31, so a mutant in IRQ_CFG's logic survives the release form of the mutants check, where the extra bench does not count.
     - Medium
     - The locked runs alone were judged on the patched RTL before any netlist work. No locked file changes. A survivor in IRQ_CFG's logic at the release would be named in the README.
     - The mutants check on the patched RTL with the locked runs only; ``signoff run --release`` of the spin

Release 1.4: the 130 MHz grade
==============================

The plan of release 1.4 was read against the requirements and the project at release 1.3.1 before work began. The budgets were recomputed at 130 MHz from release 1.3's sign-off, less 1.0033 ns for each period in a path, and gave U1 to U4. Each is fixed in the plan, and each fix has the test or run below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The lane's port budgets stood in nanoseconds in the settings that both parts include (input at least 3.478 ns, output at least 5.217 ns, 40% and 60% of 8.6956 ns). An SDC that takes its period from a variable writes 3.077 and 4.615 ns at 130 MHz, so the ``sdc`` check of the 130 MHz lane fails on every port in ``func`` and ``bist``.
     - High
     - The budgets stand in each lane configuration: 3.478 and 5.217 ns in ``tracker_lane``, 3.0769 and 4.6153 ns in ``tracker_lane_130``. The shift mode's budgets stay shared.
     - ``sdc`` in the whole runs of ``tracker_lane`` and ``tracker_lane_130``
   * - U2
     - The lane's setup goal of 1.0 ns stood in the shared settings. The lane's SRAM reads bound its slack near 1.09 ns less a flop's setup and wire at 130 MHz, so ``tracker_lane_130`` could never meet it.
     - High
     - The goals leave the shared settings. ``tracker_lane`` keeps 1.0 ns and 26.0 mW, ``tracker_lane_130`` has 0.15 ns and 26.0 mW, both tops 0.15 ns and 72.5 mW.
     - ``goals`` in all four whole runs
   * - U3
     - Several single-cycle paths fell under the top's 0.15 ns goal at 130 MHz: the flat path across the lane boundary (0.085 ns by the plan's estimate), ``irq`` -0.138, ``spi_miso`` -0.052, ``bist_fail`` 0.073 and ``read_shift[0]`` D 0.139 ns. Moving budget between the levels leaves the flat figure as it is.
     - High
     - Each path is fixed in the layout (specification, section The 130 MHz grade). The host-output flops are clocked from the root buffer's net, and the path behind release 1.3's worst flat slack (the late side of the result window at ``res_data[13]``) is named and fixed. The measured flat slack across the boundary at 115 MHz was 2.383 ns, not the estimate, and the other paths close by placement.
     - ``calendula_130`` whole run, the flat timing check at 7.6923 ns (``make checks-130``) and the host outputs in the run record
   * - U4
     - The lane's macro entry in the top's shared settings named ``tracker_lane``'s report, so ``calendula_130`` would pass ``levels`` on the 115 MHz lane's verdict and count each lane at its 115 MHz power.
     - Medium
     - Each top configuration names its own lane run, and ``make signoff`` runs both lane parts before the tops.
     - ``levels`` and ``power`` in the ``calendula_130`` whole run
