================================================
Survivors of the lane's mutant draw, release 1.4
================================================

The whole sign-off of the lane as the 130 MHz part (signoff/tracker_lane_130.toml) passed its mutant bars with six survivors. The 115 MHz configuration (signoff/tracker_lane.toml) draws the same mutants from the same RTL, and its mutants.csv lists the same six::

   all      pass  90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  pass  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Each survivor was applied by hand to a copy of the RTL under build/lane_mutants and judged against the interface manual (section Lane ports). None of them can change an output that the manual defines under stimulus that keeps to the lane protocol rules. Three only add or remove clock edges of registers that are loaded again before anything reads them, one changes a gain that the clamp at 1.0 then returns unchanged, one removes a term that the lane needs only when a start and a clear are presented together, and one shows only in ``host_rdata`` after a window write, which the manual leaves undefined. The lane bench therefore gains no case, and neither lane configuration needs an ``[[extra_bench]]`` entry.

Mutants
=======

Mutant 2's copy gives ``shift1_q`` a copy of ``gain_shift`` with the changed constant, since the sign-off mutates only the logic of ``shift1_q`` and the function also serves ``shift2_q``.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Sign-off's text
     - Change in the copy
   * - 1
     - rtl/lane_control.sv:232, ``kept_enable`` stuck at 1 in ``kept_enable && (kept_index == 4'(c))``, in the logic of ``g_kept[6].u_clock_gate.enable``
     - the gate of channel 6 opens whenever ``kept_index`` is 6
   * - 2
     - rtl/lane_datapath.sv:518, bit 12 of a constant inverted in ``shifted > 45'sd2097151``, in the logic of ``shift1_q``
     - ``shift1_q`` saturates above 2,093,055
   * - 30
     - rtl/lane_control.sv:254, ``clearing`` stuck at 0 in ``stat_busy || clearing``, in the logic of ``datapath_enable``
     - ``stat_busy || 1'b0 || inflight || div_busy``
   * - 93
     - rtl/lane_control.sv:254, ``stat_busy`` stuck at 1 in ``stat_busy || clearing``, in the logic of ``datapath_enable``
     - ``1'b1 || clearing || inflight || div_busy``
   * - 100
     - rtl/lane_memory_port.sv:105, ``!clearing`` stuck at 1, in the logic of ``word_ren``
     - ``1'b1 && (lane_read[m] || (host_go[m] && !host_write))``
   * - 109
     - rtl/lane_bist.sv:42, ``macro_bist_ren`` stuck at 1
     - the register resets to 1 and loads 1

Results
=======

Each copy ran the lane bench alone (tb/lane_tb.sv unchanged, at 7.6923 ns) and side by side with the design (at 8.6956 ns), over the nine runs of design.json and three probe scripts described below. The side-by-side build compares every output at every falling clock edge, 664,782 cycles for each copy.

.. list-table::
   :header-rows: 1

   * - Mutant
     - New case or reason
     - Without the mutant
     - With the mutant
   * - 1
     - None. The extra loads of channel 6's kept pair are overwritten by its last write-back before the divider reads the pair again.
     - 12 runs pass
     - 12 runs pass, no output differs
   * - 2
     - None. Every value that the mutant changes rounds to K1 above 1.0, which the clamp returns as 1.0 (proved for every product and L).
     - 12 runs pass
     - 12 runs pass, no output differs
   * - 30
     - None. A power-saving enable, and nothing is in flight during a clear (proved).
     - 12 runs pass
     - 12 runs pass, no output differs
   * - 93
     - None. A power-saving enable whose extra edges come only while no pass, clear, bin or division runs (proved for issue).
     - 12 runs pass
     - 12 runs pass, no output differs
   * - 100
     - None. No bin issues during a clear unless ``smp_start`` and ``cfg_clear`` come in one cycle, which the protocol forbids (proved).
     - 12 runs pass
     - 12 runs pass, no output differs
   * - 109
     - None. BIST writes become write-through, which shows only in ``host_rdata`` after a window write, where the manual defines no value.
     - 12 runs pass
     - 12 runs pass, ``host_rdata`` differs in 12,790 cycles, each at or after the ack of a window write

Mutant 1, kept pair of channel 6
--------------------------------

Outside the last 16 cycles of a clear, ``kept_index`` is the channel of the tag at the write-back stage. With the mutant, channel 6's pair loads the running sums in every cycle in which that stage names channel 6, that is, while channel 6's bins are written back and while credits hold the lane inside channel 6. The write-back of bin 63 then loads the final sums, as in the design, and a reset clears the pair in both.

The pair is read only by the divider, the variance when channel 6's reciprocal starts and the prediction and valid bit when it is done. That reciprocal starts when bin 0 of channel 5 issues and takes at most 51 cycles (one to start, up to 26 to normalize, 24 to divide), while the 64 bins of channel 5 take at least 64 T cycles. Both reads therefore come before any tag of channel 6 reaches the write-back stage, for every MULT_COUNT from 4 to 10, and the next reads come in the next pass, after bin 63 has been written back. The side-by-side runs measured both sides of that margin::

   LOCKSTEP divider: longest 51 cycles from start to done, 0 reads of a pair (channels 1 to 15) while the write-back stage names it

``probe_hold`` holds credits in every channel in turn, and ``probe_order`` resets the lane while credits hold it inside channel 6::

   LOCKSTEP edge 56312: reset with issue channel 6, write-back channel 6, busy 1

A formal form of the argument, with a ghost flag that follows the pair as the mutant loads it, was not proved. The prover ran 25 minutes without a result, since it has to relate the divider's count to the bin count. The same check written for channel 0 fails within a few cycles of reset, because channel 0 is the channel at the write-back stage whenever the lane is idle. A copy with the gate of channel 0 opened the same way fails 11 of the 12 runs, so the check and the bench can see such a load where it matters::

   BENCH ERROR run workload op 258 edge 2393: phasor 0 of the pass is e20518000000 first 1, expected ff89ed000000 first 1

Mutant 2, gain saturation ahead of the clamp
--------------------------------------------

``shift1_q`` holds g1 shifted right by L + 3 and limited to 22 bits, and its only reader is the rounding that gives K1. The mutant saturates it from 2,093,056 on instead of 2,097,152. Any value in that range rounds to at least 1,046,528, far above the clamp of K1 at 2^18 (262,144), so K1 is 2^18 in both. A miter of the K1 logic (the RTL's ``gain_shift``, ``gain_round`` and the clamp, in two small modules) is proved equal for every 45-bit product, every L and both valid values, and the same miter on ``shift1_q`` alone finds a difference::

   k1.log:    SAT proof finished - no model found: SUCCESS!
   shift.log: SAT proof finished - model found: FAIL!

runs/2026-12-22-mutants.rst found the same survivor (lane 2) in the first draw.

Mutants 30 and 93, datapath clock enable
----------------------------------------

The datapath gate saves power. Mutant 30 stops the datapath clock during a clear and mutant 93 never stops it. They differ from the design only in cycles in which no pass runs, no bin is in flight, no bin issues and the divider is idle. During a clear this was proved (below), and outside one it follows from the enable itself and from the proof that a bin issues only while ``stat_busy`` is high. In such cycles the gated registers take only invalid tags, data of slots without a bin and the divider's divisor, which each start loads again, and the channel sums load only with a valid write-back. Every value that a bin uses is loaded in its own slots after its issue, and the reciprocal set of a parity changes only when a division is done. The register in front of ``phs_data`` runs on the free clock. runs/2026-12-22-mutants.rst found mutant 30's form there too (lane 28).

Mutant 100, clear term of the read enable
-----------------------------------------

``host_go`` already carries ``!clearing``, so the mutant changes ``word_ren`` only in a cycle that has a clear and a lane read. A lane read needs a bin issue. A pass begins only with no clear running and a clear only with no pass running, so both run at once only when ``smp_start`` and ``cfg_clear`` are sampled in the same cycle, which the protocol forbids because the words written are then undefined. The prover shows that no lane read meets a clear under that rule, and finds a counterexample without it.

Mutant 109, BIST read enable held high
--------------------------------------

The kit's SRAM model writes through when A_REN is high together with A_WEN, so with the mutant every BIST write also puts the written background on A_DOUT, and the read-data flops, which take every clock in BIST, catch it. A compare uses the flops in the cycle after they catch its read, and the write-through of a following command reaches them one edge later, so ``bist_fail`` is unchanged. After BIST the read-data flops load only after a functional read, and a window read loads them before ``host_rdata`` takes the word. The background of a last BIST write therefore shows only in ``host_rdata`` at the ack of a window write and until the next read of that macro, because ``host_rdata`` is loaded from the read-data flops at every access. The interface manual leaves ``host_rdata`` undefined after a write. ``bist_cmp`` with a write command would also compare differently, but the manual defines the compare for read commands only, and ``bist_ctrl`` raises ``bist_cmp`` with reads only.

The ``reset`` run cuts a March C- after a w1 and then writes the window, and ``probe_bist`` ends three BIST sessions on a write::

   LOCKSTEP edge 37147: host_rdata 0000000000000000 / ffffffffffffffff after a write, phs_data 000000000000 / 000000000000
   LOCKSTEP 60248 cycles, defined outputs differ in 0, host_rdata or phs_data outside their valid cycles in 12685

A check of ``host_rdata`` after a write would test the implementation, not the manual, so none was written. The mutant would be caught only if the manual defined that value, for instance as the word last read from the macro.

Method
======

Side-by-side runs
-----------------

The design and a copy are built into one bench, the copy with every lane module renamed, under a wrapper named ``tracker_lane`` that drives the bench from the design. At each falling clock edge it compares all outputs. ``host_rdata`` counts as defined only at the ack of a read and ``phs_data`` only with ``phs_valid``, and a difference elsewhere is counted apart. The wrapper was checked with the draw's mutant 0 (``macro_bist_ren`` inverted, caught by ``bist``), whose defined outputs differ in 4,718 cycles of ``bist`` and 370 of ``reset``. The unchanged copy differs in none.

The probe scripts were written with the case generator's classes (model/make_lane_cases.py) into build/lane_mutants/probe_root, outside tests/cases:

.. list-table::
   :header-rows: 1

   * - Probe
     - Stimulus
   * - ``probe_hold``
     - 28 passes, 13 of them output passes that withhold credits for 350 cycles every 1,850 to 2,450 cycles, so that the hold falls in each channel in turn, each followed by a pass that uses the kept values
   * - ``probe_order``
     - a clear right after a pass, a pass right after a clear, two clears in a row, BIST right after a pass, and a reset while credits hold the lane in channel 6, followed by tables, a clear and two passes
   * - ``probe_bist``
     - three BIST sessions that end on a write, each followed by window writes and reads of every macro, then tracking

Proofs
------

The K1 miter, in build/lane_mutants/proofs::

   read_slang k1.sv --top k1_design --top k1_mutant
   proc
   opt_clean
   miter -equiv -flatten -make_assert k1_design k1_mutant miter
   hierarchy -top miter
   sat -verify -prove-asserts -show-inputs miter

The invariants were proved on the lane's RTL with its concurrent assertions removed, the four multipliers and five macro wrappers cut out (their outputs free), the divider fed with a free variance, prediction and sample, and a latch model of the clock gate cell, so that every gated register keeps its own clock (SymbiYosys, ``multiclock on``, engine ``abc pdr``). The model starts in reset, ``rst_n`` is free afterwards, and the only rule assumed is that ``smp_start`` and ``cfg_clear`` are never 1 together:

.. list-table::
   :header-rows: 1

   * - Property
     - Used for
     - Result
   * - no lane read (``issue`` to a bank) in a cycle with ``clearing``
     - mutant 100
     - proved, 77 s
   * - the same without the rule
     - check of the check
     - counterexample, 9 s
   * - ``clearing`` never with ``stat_busy``, ``inflight`` or ``div_busy``
     - mutant 30
     - proved, 207 s
   * - ``issue`` only with ``stat_busy``
     - mutant 93
     - proved, 35 s
   * - the divider never reads channel 6's pair while the ghost flag is set
     - mutant 1
     - no result in 1,500 s
   * - the same for channel 0
     - check of the check
     - counterexample, 1 s

Run times
=========

No run was added. In ``signoff run ... --only bench -j 3 --out build/so_bench_lane130`` on this checkout the nine lane runs took 2.15 s of simulation in all (``rtl_simulation_s``), and 1.72 s with signoff/tracker_lane.toml. Both passed 12 of 12 items. The probe scripts are part of no bench.

Not checked
===========

The mutants were applied by hand, not through the sign-off's mutated netlist, and the mutants check was not run again. Mutant 1 rests on the divider's bound and on simulation, because its formal check did not finish. For mutants 30 and 93 the proofs cover the control state, and the claim that every value a bin uses is loaded after its issue rests on the structure of the hold lines and on simulation. The formal models overapproximate the multipliers, the macros and the divider's data. Only MULT_COUNT 4 was simulated. Test mode opens every clock gate, so mutants 1, 30 and 93 have no effect there, and the lane's outputs are not defined in it.
