=============
Release 1.5
=============

Release 1.5 is commit 26de9e1. It changes the count of BIST_CYCLES, raises REV to 0x1500 and lays the top out again on release 1.4's floorplan. The lane's sources, constraints and flow are those of release 1.4, and its final DEF is the same in every run of this record.

BIST_CYCLES
===========

With IRQ_EN at 0x0040 and a BIST start written, BIST done is set 5,140 edges after the edge at which the CMD write takes effect (edge W), and ``irq`` rises one edge later, but BIST_CYCLES read 5,138. The register interface registers the accepted start at W, the BIST controller cleared its count one edge later and counted only while ``running`` was 1, and ``running`` falls at the edge that raises ``done``, one edge before the register interface sets STATUS[6]. The first and the last cycle were not counted.

The controller now loads 1 when it takes the start and also counts the edge after ``done``, so BIST_CYCLES equals the number of edges after W up to and including the one that sets BIST done. The extra bench tests/bist_fault_tb.sv now drives the SPI host a quarter period after a ``clk`` edge, so that W is exact, and compares BIST_CYCLES with the edges from W to the edge before ``irq`` rises:

.. code-block:: text

   release 1.4 RTL   fault run: BIST_CYCLES 5138, but BIST done is set 5140 edges after the start write takes effect
                     BENCH FAIL
   release 1.5 RTL   fault run: BIST done set 5140 edges after the start write took effect, as BIST_CYCLES reads
                     BENCH PASS      (at 8.6956 and 7.6923 ns)

The locked chip bench's ``bist`` run gives ``FIGURE bist_cycles 5140`` and its own bounds hold, so no locked file changes. The records of both top configurations were written again with ``--record`` (runs/signoff.csv: ``bench_bist_cycles`` 5,140). REV's base-layer revision is 0x15, so a host can tell the count apart, and the ``revision`` and ``irq_config`` cases were regenerated.

Layout and sign-off
===================

``make signoff`` ran on a fresh clone of 26de9e1 with an empty build folder from 10:42 UTC, at four threads a flow tool and seven a sign-off run, and reached ``make checks-115`` at 11:50 UTC. Both final DEFs are byte-equal to those of the working build that recorded runs/signoff.csv, and every ``record`` check matched. The target stopped at ``make checks-115``, on the clock tree check below, and the steps after it were then run one by one on the same build, each to its end (``make -k``).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Main figures
   * - ``tracker_lane`` whole sign-off
     - SIGNOFF PASS, 29 passed (``lock`` not applicable in the clone)
     - setup 1.489 ns, hold 0.054 ns, 19.54 mW, as release 1.4
   * - ``tracker_lane_130`` whole sign-off
     - SIGNOFF PASS, 29 passed (the same)
     - setup 0.637 ns, hold 0.054 ns, 22.09 mW
   * - ``calendula`` whole sign-off
     - SIGNOFF PASS, 31 passed
     - setup 0.506 ns, hold 0.114 ns, 59.87 mW, IR 1.053%, BIST 5,140 cycles
   * - ``calendula_130`` whole sign-off
     - SIGNOFF PASS, 31 passed
     - setup 0.506 ns, hold 0.114 ns, 66.88 mW, IR 1.190%
   * - ``make checks-115``
     - failed on the clock tree alone
     - flat setup 0.478 ns, hold 0.042 ns, across the boundary 2.206 ns; top insertion 3.160 ns (limit 3.000 ns); boundary offset 0.062 ns; IR sum 0.767% and 1.095%; I/O rings 0.031% and 0.029%
   * - ``make checks-130``
     - failed on the clock tree alone
     - flat setup 0.455 ns, across the boundary 1.130 ns; IR sum 0.867% and 1.238%; I/O rings 0.036% and 0.033%
   * - REV and IRQ_CFG on the final top netlist, slow and fast, at both periods
     - passed
     - REV 0x1500, 18 IRQ_CFG checks a corner, none failed
   * - ``make check-gating test-gating``
     - passed
     - every gate against its rule, and each spoiled gate failing
   * - ``make bist-test`` at 7.6923 ns
     - passed
     - BIST_CYCLES 5,140 at both corners, done at the 17th status read, ten faults each on its own bit
   * - ``make scan-test``
     - passed
     - 4,227 shift cycles, 22,560 bits at each corner, no error
   * - ``make check-antenna-strict``
     - passed
     - 31 rules, 0 findings on the chip's GDS (28 min)

The lane's two runs in the clone took their ``lock`` check as not applicable, as the locked files could not be reached from there when they ran. The top's runs, started after that was mended, passed ``lock``, and so did the lane's release runs below.

Clock tree miss
---------------

The project's clock tree check (scripts/clock_tree.tcl) fails at the slow corner on the new top:

.. code-block:: text

   top registers                  3090 registers  latency  1.010 to  3.616 ns, mean  3.293 ns, skew  2.605 ns
   top registers: insertion delay 3.160 ns (limit 3.000 ns)
   top registers at the lanes     1334 registers  latency  3.216 to  3.556 ns, mean  3.355 ns, skew  0.340 ns
   boundary offset 0.062 ns (limit 0.261 ns)
   FAIL: top slow: top registers: insertion delay 3.160 ns exceeds 3.000 ns

The latest register is the res_clk flop at 3.616 ns, which the tree clocks 0.25 ns after the latest result flop to set the result window (release 1.4), and the next are the result port's entry registers at up to 3.556 ns, which are balanced with the lanes' port registers (3.357 to 3.484 ns). Release 1.4's tree reached 2.955 ns with the same rules. The limit stands for the derates on latency that two registers do not share, which the whole sign-offs time in full: they pass with 0.506 ns of setup, and flat timing passes with 0.478 and 0.455 ns. No change of the tree was tried. The miss stands in signoff/pending with its figure.

Release runs
============

Each ``signoff run --release`` ran with its own ``--out`` on the working build, whose final DEFs are byte-equal to the fresh clone's, the top's with signoff/pending as committed in 61a1f26.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Mutants by the locked runs
   * - ``tracker_lane``
     - SIGNOFF PASS, 30 passed
     - 27 of 30, 17 of 20 in control
   * - ``tracker_lane_130``
     - SIGNOFF PASS, 30 passed
     - 27 of 30, 17 of 20 in control
   * - ``calendula``
     - SIGNOFF PASS, 31 passed
     - 27 of 30, 18 of 20 in control
   * - ``calendula_130``
     - SIGNOFF PASS, 31 passed
     - 27 of 30, 18 of 20 in control

Hand-off
========

``make handoff`` on the release build collected 45 files, as it had on the working build. Each SDC is now the constraints as the timer read them on the signed-off layout (write_sdc in OpenSTA): the top's one a part and mode, the lane's one a part, mode and corner, with the clock propagated and the lane's port budgets counted from the reference register's arrival, which the copy writes as numbers. Every copy was timed alone, with no file of the sign-off command, and its worst slacks of all paths, input paths and output paths agreed with those of the project's constraints within 0.7 ps. The reference arrivals are those that the sign-off resolved to the picosecond, for example 1.601946 ns early and 1.770571 ns late, mean 1.686258 ns, at the slow corner in function mode. ``make test-handoff-sdc`` saw the check fail on a lane copy with budgets from the ideal edge (worst setup -0.282 ns against 1.488 ns) and on a copy that sources a file.

I/O rails
=========

``make check-io-ir`` analyses the iovdd and iovss rings of the pad ring with upper bounds of the pad currents (integration manual, section Power). On release 1.5's top the rings add up to 1.528 and 1.407 ohm and are fed by five pads each. The worst drop is 1.04 mV (0.031%) on IOVDD and 0.97 mV (0.029%) on IOVSS at 115 MHz, and 1.17 mV (0.036%) and 1.09 mV (0.033%) at 130 MHz, against 3%. ``make test-io-ir`` saw the check fail on a ring cut around ``u_pad_res_data7`` and on a limit just below the 0.343% drop of a ring with one IOVDD pad left.

Tests of the checks
===================

On the release build ``make test-checks`` at 8.6956 ns with the 115 MHz runs and at 7.6923 ns with the 130 MHz runs, ``make test-test-scripts`` and ``make test-handoff-sdc`` saw every project check, both test-engineering scripts and the hand-off SDC check fail on their spoiled inputs. The clock tree test spoils the lane's clock and fails on its insertion delay, as it must.

Not run
=======

The BIST script was run at 7.6923 ns only. No change of the clock tree was tried for the insertion miss.
