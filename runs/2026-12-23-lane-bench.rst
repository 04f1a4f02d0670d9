=========================
The lane's own bench
=========================

``tracker_lane`` is now signed off by ``lane_tb``, a self-checking testbench at the lane's own ports, in place of the chip bench reaching the lane at ``dut.u_lane0`` and the small extra bench beside it. The bench was written from the interface manual (sections Lane ports and Lane protocol rules) and the specification, and every phasor, window word and status output is compared with the model. model/make_lane_cases.py writes the stimulus and expected data of each run into tests/cases/lane_RUN (script, samples, phasors, window words and sizes), and CI regenerates them and compares them with the committed files.

The bench drives every input a quarter period after the rising edge and judges outputs a half period after it. It models the sample buffer (``smp_sample`` carries the sample of the channel that ``smp_channel`` named two cycles earlier), returns one credit a cycle except in the withheld cycles of a pass, and checks at every edge that the lane never sends more phasors than 8 plus the credits returned. Each run starts with a reset and clears or writes every word that it reads, so no run depends on the SRAMs' first contents.

Runs
====

Seconds are the run times in the sign-off's own build of run ``lane_bench_3``. All nine runs take 1.05 s together, and about 8 s with the team's simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Seconds
   * - ``workload``
     - 12 passes over 16 channels and 64 bins, 7 of them output passes chosen by ``smp_output``, with credits withheld in 4 of them; every phasor word, ``phs_first`` and the order; 8 phasors on the credits held at a pass start; the figures ``pass_cycles`` and ``mphasors_per_s``
     - 0.179
   * - ``clear``
     - ``stat_clear_done`` 514 edges after ``cfg_clear`` is sampled, ``stat_valid`` all ones, ``stat_idle`` falling two edges after, for three sets of P0, QN and R; 11 reads and writes requested in the first and in the last cycle of a clear, each read back; starts ignored during a clear and a pass, clears ignored during a pass and another clear
     - 0.118
   * - ``window``
     - accesses in the first cycle after reset; writes under five masks and reads of every macro, and of select 5 to 7; reads of every macro while tracking, with rotation writes to the half not in use and their read-back
     - 0.070
   * - ``priming``
     - ``stat_valid`` cleared by state and covariance writes, priming passes whose phasors are the states as read, a write requested in a clear that clears its channel after it
     - 0.080
   * - ``rotation``
     - the half in use following ``cfg_rot_half`` one edge after it is sampled while stopped, taken at ``smp_start`` and kept through the pass when ``cfg_rot_half`` changes in the next cycle, held while ``cfg_run`` is 1
     - 0.110
   * - ``bist``
     - a whole March C- that passes, BIST writes of zeros and ones read through the window, a compare that fails on each macro in turn, sticky flags cleared when ``bist_en`` rises, ``bist_ready`` 4 edges after ``bist_en`` is sampled, a window read that waits for the end of BIST
     - 0.040
   * - ``reset``
     - reset in mid-pass, mid-output-pass, mid-clear and mid-BIST, each followed by an access in the first cycle after the release, then a clear and tracking; 8 credits after a reset that found none; a reset while idle followed by passes that prime every channel with no clear
     - 0.185
   * - ``start_stop``
     - ``cfg_run`` falling 3 cycles before to 3 cycles after the cycle of ``smp_start``: each pass runs to ``smp_done`` with its phasors compared, and the half in use follows ``cfg_rot_half`` once it ends; a start while ``cfg_run`` is 0. This run covers review row P6 at the lane's ports.
     - 0.167
   * - ``edges``
     - R = 0, P0 = QN = 0, K1 at the clamp of 1.0, negative P11 and P22 fields, every P at the top of its range, S held at 1, full-scale samples and states that saturate the innovation at both ends
     - 0.101

Results
=======

Run ``signoff run signoff/tracker_lane.toml --only design,bench,coverage,mutants -j 6 --out build/signoff/lane_bench_3`` on commit 7c7977e passed all four checks::

   PASS  bench        12 of 12 items passed, 15 s
   PASS  coverage     4 of 4 items passed, 16 s
   PASS  mutants      2 of 2 items passed, 138 s
   figures: bench_pass_cycles=5181 bench_mphasors_per_s=20.213

.. list-table::
   :header-rows: 1

   * - Figure
     - Chip bench and extra bench (ba5cdc7)
     - ``lane_bench_1`` (5e35fc9)
     - ``lane_bench_3`` (7c7977e)
   * - lines
     - -
     - 99.8 %, 464 of 465
     - 100 %, 465 of 465
   * - branches
     - -
     - 99.5 %, 182 of 183
     - 100 %, 183 of 183
   * - mutants, all
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - mutants, control
     - 17 of 20
     - 17 of 20
     - 17 of 20
   * - bench figures
     - ``mbins_per_s`` of the chip
     - 5181 cycles, 20.213
     - 5181 cycles, 20.213

The line left in ``lane_bench_1`` was the saturation of the innovation at its negative end. The ``edges`` run gained two channels whose states are full scale in every bin, so their predicted samples lie far outside the sample range. The pass figure of 5,181 cycles is 1024 T + 61. The phasor figure counts the four passes with withheld credits, and it is above the goal of 13.1.

Because the lane bench is now the design's bench, a release run of the lane judges its mutants by it. The release run of c09e0ff, which judged the chip bench alone, had caught 25 of 30.

Survivors
=========

The six survivors are those that the chip bench and the extra bench left. Each was tried three ways. Attempts marked as outside the manual were made on a copy of the bench under build/, built against the sign-off's mutated netlist, and are not part of the bench.

Mutant 2 (gain saturation ahead of the clamp, ``lane_datapath``)
   It changes the shifted gain only above K1 = 4.0, where the clamp gives 1.0 either way. S is the sum of the clamped P11 terms plus R, so K1 cannot pass 1.0, and a host write of P11 makes its channel prime. The ``edges`` run drives K1 to exactly 1.0 with R = 0 and one bin holding all of a channel's variance, holds S at 1 with every P at 0, and puts every P at the top of its range. All three miss it.

Mutant 15 (kept prediction never reset, ``lane_control``)
   The prediction is used only while its channel is valid, and only the write that stores it sets the valid bit. Passes right after a reset while idle (``reset``), resets in mid-pass, mid-clear and mid-BIST followed by clears, and the sign-off's random starts of every flop all miss it.

Mutants 28 and 92 (clear and busy terms of the datapath clock enable, ``lane_control``)
   They change only when the datapath clock runs. A clear right after a pass and a pass right after a clear (``clear``, ``priming``, ``reset``), a copy of the bench with no idle cycles between a pass end, a clear and the next start, and a copy that requires ``phs_data`` and ``smp_channel`` to hold outside phasors and passes (outside the manual) all miss them.

Mutant 101 (clear term of the word read enable, ``lane_memory_port``)
   The lane makes no read of a state or covariance bank while a clear runs, so the term is never needed. Reads requested in the first and in the last cycle of a clear, starts ignored during a clear, and clears ignored during a pass miss it. A copy that presents ``smp_start`` with every ``cfg_clear`` fails on the design as well, because the manual leaves the words undefined in that case.

Mutant 109 (BIST read enable stuck at 1, ``lane_bist``)
   With the read enable high on a write command, the macro writes as usual and passes the written word to its output. A whole March C- with its read after every write, compares that fail on each macro, and BIST writes read back through the window miss it. A copy that sets ``bist_cmp`` on every write command tells the mutant from the design, but the manual defines the compare for read commands only, so the bench cannot judge that case.

Checks seen to fail
===================

Each check of the bench failed once on a bad input: a mutant of the sign-off runs (numbers of the draw, which is the same in every run), a spoiled copy of a case under build/, or a copy of the bench under build/ with one of the lane's ports changed between the lane and the checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
   * - phasor word, ``phs_first`` and order
     - mutant 1; one phasor of ``workload`` spoiled in a copy of its expected file
   * - window read words
     - mutant 10; one word of ``window`` spoiled in a copy
   * - ``host_ack`` timing, length, no request, missing
     - mutants 100 and 23
   * - status outputs against the model (``stat_valid``, ``stat_rot_half``, ``stat_idle``, ``stat_busy``, ``bist_ready``, ``bist_fail``)
     - mutant 0
   * - ``smp_done`` missing, phasors outside an output pass, short output pass
     - mutants 103 and 105
   * - ``smp_done`` with no pass running
     - ``smp_done`` lengthened to two cycles
   * - phasors beyond the credits returned
     - one extra credit pulse in a pass with withheld credits
   * - 8 phasors on the credits held at a pass start
     - the first credit after reset dropped
   * - pass length with no credit held, and the phasor figure against its goal
     - credits delayed by 60 cycles
   * - ``stat_busy`` during and at the end of a pass
     - ``stat_busy`` delayed by a cycle
   * - ``stat_busy`` during a clear
     - ``stat_busy`` set for 12 cycles after ``cfg_clear``
   * - ``stat_idle`` edges after a request, a start and a clear
     - ``stat_idle`` delayed by a cycle, and cleared in the edge that samples each input
   * - ``stat_idle`` during a clear, ``stat_valid`` at its end
     - mutants 104 and 1
   * - ``stat_clear_done`` timing
     - ``stat_clear_done`` delayed by a cycle
   * - ``stat_rot_half`` while stopped and during a pass
     - mutant 102
   * - outputs during reset, status in the first edge after the release
     - mutant 4; ``stat_valid`` bit 0 set in the first edge after the release
   * - ``bist_ready`` timing, ``bist_fail`` timing and clearing
     - ``bist_ready`` delayed by a cycle; ``bist_fail`` delayed by a cycle, and set a cycle early
   * - ``bist_fail`` after March C- and after a command
     - mutants 0 and 11
   * - no ``host_ack`` while the macros are in BIST mode
     - ``bist_en`` to the lane dropped while a request is held
   * - ``bist_en`` raised only while idle
     - a case that starts BIST during a clear
   * - script against its pass half, open work at the end, no pass measured, no case data, watchdog
     - spoiled copies of ``workload`` and ``window``, a missing run, a watchdog of 0.05 ms

Three checks of unknown values on ``phs_valid``, ``smp_done`` and ``host_ack`` were removed, because a two-state simulator shows an unknown value as 0 or 1, and the spoiled copy could not make them fail.

Notes
=====

* ``signoff run signoff/tracker_lane.toml --only gatesim -j 6 --out build/signoff/lane_bench_gates`` on commit ab9706d passed all 18 items: the nine runs on the synthesized and on the final netlist already in the build folder, from random and all-ones starts.
* A state or covariance write that waits for a clear clears its channel's ``stat_valid`` bit by the edge of ``stat_clear_done``, so the bench expects all ones there except for the channels of such writes.
* A window read requested while BIST runs was acknowledged 7 edges after the edge that samples the fall of ``bist_en``. The bench takes that as the earliest acknowledge, with the access served 3 cycles after the fall and presented to the macro in the fourth.
* The coverage exclusion for window selects 5 to 7 in ``lane_host`` was removed, since the lane bench reaches those selects. Both later whole sign-offs of the lane counted 100% of lines and branches without it.

Workload pacing and the lane's power
====================================

The lane's power comes from the ``workload`` run. In its first form the run started each pass as soon as the previous one ended, so the lane issued a bin every five cycles for the whole run. The lane's whole sign-off of commit 6a6dad9 (``make signoff-lane SIGNOFF_FLAGS=--record``) passed with 29 checks and gave 39.31 mW, against 20.09 mW from the chip bench's lanes. The top's whole sign-off counts each lane at that figure, and on the layout of commit 38f4d82 it failed static IR drop alone::

   FAIL  ir           1 of 2 items passed, 665 s
           fail drop/VSS: 1.6622 % (at most 1.5), 19.9 mV at u_lane0 (1577.92, 2082.78)

In the chip, passes start at the 12.8 kHz frame rate, one every 8,984 cycles, so back-to-back passes overstate a lane's activity by more than half. Since commit 833e6f7 the run starts each pass one sample period after the previous start, with a new script operation that waits for a given number of cycles from the last pass start. The pass and phasor figures count each pass's own cycles, so they hardly move. ``signoff run signoff/tracker_lane.toml --only bench,power`` on that commit gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Back-to-back passes (6a6dad9)
     - Passes one sample period apart (833e6f7)
   * - ``bench_pass_cycles``
     - 5,181
     - 5,182
   * - ``bench_mphasors_per_s``
     - 20.213
     - 20.162
   * - lane power
     - 39.31 mW
     - 30.09 mW

The longest pass count moved by one cycle because the slot grid runs from reset, so a pass started at another time meets it at another phase.
