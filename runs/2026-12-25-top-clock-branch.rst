=====================================
Release 1.5: the lanes' clock branch
=====================================

Release 1.5's first top layout (commit 26de9e1) missed the project's clock tree limit of 3.000 ns of insertion delay after the clock pad at the slow corner, with 3.160 ns. This record traces the cause, gives the tries of the tree stage from release 1.5's placement, and the layout and sign-off of the change that was kept. The RTL, the constraints, the floorplan, the placement and the lane are those of commit 26de9e1.

Cause
=====

The clock tree check's latest registers were the res_clk flop (3.616 ns after the clock edge at ``clk_in``, the pad's output at 0.456 ns) and the result port's gated entry registers (up to 3.556 ns). A trace of the clock paths on the flow's extraction of 26de9e1 (slow corner):

.. code-block:: text

   u_lane0/clk   pad 0.459, root 0.650, clkbuf_0 0.971, clkbuf_2_0_0 1.155, clkbuf_3_0 1.389,
                 leaf_0 1.585, two lane delay buffers 1.814
   res_clk flop  pad 0.459, root 0.650, ... 14 more buffers of the tree ... leaf_73 3.218,
                 three res_clk delay buffers 3.626

The lanes' clk pins sat on leaves of the tree like registers, behind five levels of the top's trunk (1.58 ns). The tree balances the top's registers against the lanes' pins plus the insertion delay of the lanes' views (1.57 to 2.05 ns, by the slew at the pin), so every top register came at least that much after the lanes' leaves, and the lanes' pins then needed two delay buffers each to meet the top's registers at the lanes. The tree builder reported 17 levels for 3,101 sinks.

Tries
=====

Each try ran the tree, route, ECO and finish stages from release 1.5's placement (``place.odb`` of 26de9e1) at four threads. The figures are those of the project's clock tree check at the slow corner on each try's own netlist and extraction (``final_slow.spef``), which gave 3.167 ns on 26de9e1 against 3.160 ns on the sign-off's extraction. The result window is the worst setup (late) and hold (early) slack of the result pins against ``res_clk`` at the slow corner, from the flow's timer on the same extraction; on layouts B and H it lies within 0.013 ns of the sign-off's.

.. list-table::
   :header-rows: 1

   * - Try
     - Top insertion (limit 3.000 ns)
     - Top registers at the lanes: range, mean
     - Offset
     - Result window late / early
   * - 26de9e1 as it is
     - 3.167 ns
     - 3.225 to 3.565, 3.365 ns
     - 0.057 ns
     - 0.508 / 0.181 ns
   * - A: the lanes' pins behind a buffer of their own on the root buffer's net
     - 3.674 ns
     - 3.473 to 3.849, 3.642 ns
     - -0.256 ns
     - 0.657 / -0.240 ns
   * - B: the lanes' pins behind a buffer of their own on the clock pad's net, at (700, 2600) um, the head of the channel west of the lanes (kept)
     - 2.788 ns
     - 2.888 to 3.167, 3.006 ns
     - 0.024 ns
     - 0.720 / 0.042 ns
   * - C: as B, with the buffer at the root buffer's place (632, 2661) um
     - 3.031 ns
     - 3.016 to 3.389, 3.179 ns
     - 0.045 ns
     - 0.690 / 0.119 ns
   * - D: as B, and a buffer beside each lane's pin before the tree
     - 2.830 ns
     - 2.911 to 3.176, 3.029 ns
     - 0.040 ns
     - 0.484 / 0.162 ns
   * - E: as C, and a buffer beside each lane's pin
     - 3.039 ns
     - 3.047 to 3.393, 3.177 ns
     - 0.031 ns
     - 0.666 / 0.171 ns
   * - F: as B, with the res_clk flop's delay buffers counted to balance the window's two sides at the slow corner, before timing repair
     - 2.794 ns
     - 2.918 to 3.265, 3.046 ns
     - -0.006 ns
     - 0.278 / 0.545 ns
   * - G: as F, counted after the repair of the res_clk path
     - 2.851 ns
     - 2.917 to 3.322, 3.051 ns (0.271 ns from the mean, over the spread limit)
     - 0.030 ns
     - 0.287 / 0.385 ns

A buffer on the root buffer's net (A) is clustered like a register and puts the lanes deeper. On the pad's net, the tree builder builds from that net: it takes out both the floorplan's root buffer and the new one, and puts its root buffer where the new one stood. The lanes' pins are then reached in four levels (1.29 and 1.30 ns before their delay buffers, against 1.58 ns), one delay buffer each brings their port registers to the top's, and the top's registers at the lanes come 0.36 ns earlier on average (B). Where the root stands matters as much: with the new buffer and so the root near the old root's place (C, E), the top's tree came 0.17 ns later than in B and the lanes needed two and three delay buffers. A buffer beside each lane's pin (D, E) changed little.

Try B met the insertion limit, and both whole sign-offs passed on it (setup 0.713 and 0.459 ns, hold 0.031 ns), but it kept the res_clk flop's rule of release 1.4, three delay buffers counted on the placement's wires, and its result window came out 0.731 ns on the late side and 0.031 ns on the early side at the slow corner. The project's flat timing check, which times the window on both levels' sign-off parasitics in one session, failed on it by 0.006 ns (``res_sof``, hold, func and bist modes at the slow corner). Counting the delay buffers at the tree stage to balance the two sides (F, G) moved the window to 0.28 to 0.55 ns, but each count changes the placement after the tree and the routes after it: in G the wire from the clock gate of result entry 6 to its bank's first buffer took a 274 um detour (43 um in B), which put that bank 0.271 ns from the mean of the top's registers at the lanes, over the check's 0.261 ns at 115 MHz, and F met that check at 130 MHz by 0.012 ns only.

The window is therefore trimmed on the routed layout instead, where the ECO stage already works: B's tree stage is kept as it is, and the ECO stage times the window at the slow corner on the route stage's extraction, counts each of the flop's delay buffers at its delay on those wires, early and late, and takes out as many, from the tree's side, as bring the two sides closest (H). Only the nets at the flop's clock change, and the tree, its routes and the spread of the top's registers at the lanes stay those of B.

.. code-block:: text

   res_clk flop: without 1 delay buffers, clocked 0.128 ns (early) to 0.141 ns (late) sooner: window 0.591 / 0.181 ns
   res_clk flop: without 2 delay buffers, clocked 0.246 ns (early) to 0.272 ns (late) sooner: window 0.473 / 0.311 ns
   res_clk flop: without 3 delay buffers, clocked 0.362 ns (early) to 0.400 ns (late) sooner: window 0.357 / 0.440 ns
   res_clk flop: 3 delay buffers on the routed layout, window 0.719 ns late side, 0.039 ns early side; 3 taken out

.. list-table::
   :header-rows: 1

   * - Try
     - Top insertion (limit 3.000 ns)
     - Top registers at the lanes: range, mean
     - Offset
     - Result window late / early
   * - H: B with the ECO stage's trim (kept)
     - 2.697 ns
     - 2.888 to 3.167, 3.006 ns
     - 0.024 ns
     - 0.367 / 0.432 ns

The project's flat timing check on H's netlist and the flow's extraction gave setup 0.338 ns and hold 0.196 ns at the slow corner in the func mode, against 0.690 and 0.005 ns on B's.

Change
======

* The tree stage (flow/top/cts.tcl, section lane clock branch) moves the lanes' clk pins to a buffer (sg13g2_buf_16) on the clock pad's net at (700, 2600) um before the tree is built. The floorplan's root buffer stays as it is through placement, so placement and everything before the tree are those of 26de9e1.
* The ECO stage (flow/top/eco.tcl, section res_clk flop) trims the res_clk flop's delay buffers to centre the result window on the routed wires.

The top was laid out again from the tree stage with ``make top`` on the working build, and the final DEF is byte-equal to that of try H.

Both whole sign-offs of the top passed on the working build with ``--record`` (runs/signoff.csv: setup 0.380 ns, hold 0.102 ns, 59.72 and 66.71 mW). Try B's layout had passed them too (setup 0.713 and 0.459 ns, hold 0.031 ns) before its flat timing check failed.

Release run
===========

``make signoff`` ran on a fresh clone of 65113a5 with an empty build folder from 15:02 to 16:31 UTC, at four threads a flow tool and seven a sign-off run, and ran to its end. Both final DEFs are byte-equal to those of the working build, and every ``record`` check matched.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Main figures
   * - ``tracker_lane`` and ``tracker_lane_130`` whole sign-offs
     - SIGNOFF PASS, 30 passed each
     - as release 1.4 (setup 1.489 and 0.637 ns, hold 0.054 ns, 19.54 and 22.09 mW)
   * - ``calendula`` whole sign-off
     - SIGNOFF PASS, 31 passed
     - setup 0.380 ns (the result window's late side), hold 0.102 ns, 59.72 mW, IR 1.053%, BIST 5,140 cycles
   * - ``calendula_130`` whole sign-off
     - SIGNOFF PASS, 31 passed
     - setup 0.380 ns, hold 0.102 ns, 66.71 mW, IR 1.190%
   * - ``make checks-115``
     - passed
     - flat setup 0.354 ns, hold 0.042 ns, across the boundary 1.995 ns; top insertion 2.709 ns (limit 3.000 ns), boundary offset 0.031 ns (limit 0.261 ns); IR sum 0.766% and 1.095%; I/O rings 0.031% and 0.029%; chains 1,407 to 1,409; scan shift 22,560 bits; REV 0x1500 and IRQ_CFG at both corners
   * - ``make checks-130``
     - passed
     - flat setup 0.294 ns, across the boundary 1.109 ns; boundary offset 0.031 ns (limit 0.231 ns); IR sum 0.866% and 1.237%; I/O rings 0.036% and 0.033%
   * - ``make check-gating test-gating``
     - passed
     - ten gate runs, seven spoiled gates caught
   * - ``make bist-test`` at 7.6923 ns
     - passed
     - BIST_CYCLES 5,140 at both corners, done at the 17th status read, ten faults each on its own bit, 155 s of simulation
   * - ``make scan-test``
     - passed
     - 4,227 cycles, 22,560 bits at each corner, no error
   * - ``make check-antenna-strict``
     - passed
     - 31 rules, 0 findings

The clock tree check at the slow corner:

.. code-block:: text

   top registers                  3090 registers  latency  0.963 to  3.180 ns, mean  2.981 ns, skew  2.217 ns
   top registers: insertion delay 2.709 ns (limit 3.000 ns)
   top registers at the lanes     1334 registers  latency  2.885 to  3.163 ns, mean  3.001 ns, skew  0.278 ns
   lane port registers            1325 registers  latency  2.971 to  3.099 ns, mean  3.032 ns, skew  0.128 ns
   boundary offset 0.031 ns (limit 0.261 ns)

On the working build, ``make handoff`` collected 45 files and timed every SDC copy alone (all agreed within 0.7 ps), and ``make test-handoff-sdc``, ``make test-checks`` at 8.6956 and 7.6923 ns and ``make test-test-scripts`` saw every check fail on its spoiled inputs. The host outputs (at least 2.581 ns at 115 MHz and 1.577 ns at 130 MHz, ``spi_miso``) and the ADC data window's late side (4.142 and 1.132 ns) were read with the timer on the whole sign-offs' netlists and parasitics at the slow corner (scripts/levels.tcl sessions), since the sign-off's reports list only each group's worst paths.

``signoff run --release`` of ``calendula`` and ``calendula_130`` on the working build, whose final DEFs equal the clone's, at five threads each side by side, gave SIGNOFF PASS with 31 checks passed each: mutants 27 of 30 and 18 of 20 in control in both, the chip bench's twelve runs 35.0 and 34.5 s of simulation. The lane's release runs of 26de9e1 (runs/2026-12-25-release-1.5.rst) stand, since its final DEF is the same.
