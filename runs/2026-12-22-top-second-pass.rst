=====================================
Top second pass and whole sign-off
=====================================

The first whole run of the top left seven checks failing (runs/2026-12-22-top-signoff.rst). This pass rebuilt both levels from a clean build folder, repeated the lane's whole run on the same lane layout, and changed the top in five steps. Each layout was judged by ``signoff run --only`` on the checks it touched before the next whole run.

Lane
====

The lane was rebuilt from its sources and gave the same netlist, layout and figures as the recorded run (setup 1.412 ns, hold 0.060 ns, 524,013 um2). Its whole run is OPEN, with 28 checks passed and the mutant bar at 24 of 30 as its only open item. That run is the report that the top's lvs and levels checks read.

Changes
=======

Equivalence on the lane scan inputs
   The top segment of each chain sat ahead of the lane segment, so each lane's ``scan_in`` pin was driven by a lockup latch, where the RTL drives it from ``adc_data``. Both equivalence checks failed on the eight pins. Each chain now enters its lane segment straight from the ADC pad and continues from the lane's ``scan_out`` through the lockup latch into the top segment, whose last flop replaces ``scan_out`` at the result pin's test-mode mux (doc/design_review.rst, C4). Both checks then passed on all 582 macro inputs. The chains are 1,404 to 1,406 flops long, and the scan shift simulation passed on the routed netlists of both levels.

``test_mode`` pad slew
   The constraints hold ``test_mode`` at 0 outside shift mode, so design repair left its net alone, and the pad's ``p2c`` pin drove all its loads with a 1.287 ns edge. Design repair now runs with ``test_mode`` free in every stage, and timing repair still sees it at 0. The electrical check then passed.

Scan hold and wire capacitance after routing
   A new stage between routing and finishing reads the route stage's extracted parasitics and repairs slew, capacitance and hold on them, then routes the touched nets again. Its design repair has a 15% margin, since the sign-off's slow corner scales the wire capacitance by about 11% over this extraction. Without the margin, one buffer still drove 310.8 fF against 300 fF at the slow corner.

VSS drop
   The TopMetal1 and TopMetal2 straps were widened from 2.2 to 6 um, which took the VSS drop from 2.28% to 1.70%. The voltage map still showed VSS at about twice the drop of VDD across the whole core. The inner supply ring, which is VSS, had lost its south side between x = 718 and 2,451 um, because it ran within the halo of ``u_lane1`` at the core's south edge, and both south VSS pads lie in that stretch. At a core offset of 20 um in place of 12 both rings are whole.

Port budgets
   The lock refuses ``against = "mean"`` in a configuration that is not locked, so the status outputs and the shift-mode pins are now constrained against the ``clk_in`` pin. The status outputs settle within the period that launches them, and the scan inputs are held 4 ns after the clock edge, as the ADCs hold their data.

Figures
=======

All figures are from the sign-off command, setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Worst electrical item
     - VSS drop
   * - first whole run
     - 0.728
     - -0.062
     - ``test_mode`` pad slew 1.287 ns
     - 2.28%
   * - scan order, ``test_mode`` repair, 6 um straps, routed hold repair
     - 0.322
     - 0.087
     - passed
     - 1.70%
   * - inner ring at 20 um
     - not taken
     - not taken
     - an inv_1 at 356.4 fF
     - 0.71% (VDD 0.57%)
   * - budgets against the pin, routed design repair
     - 0.756
     - 0.101
     - a buffer at 310.8 fF
     - not taken
   * - routed design repair with 15% margin
     - 0.756
     - 0.101
     - passed
     - see below

Whole runs
==========

The first whole run on the last layout passed 27 checks, among them lock, slack, electrical, equiv, rtl, gatesim, ir and lvs, whose ``inside/tracker_lane`` item now reads the lane's run. The mutant bar and levels were open as listed. DRC failed, for the first time that the top's DRC had reported, on metal fill alone:

::

   FAIL  drc          3 of 9 items passed, 2398 s
           fail rule/GFil.c: 54533 of 'Min. GatPoly:filler space = 0.80'
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 14 of '... Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M3Fil.h: 6 ...   fail rule/M4Fil.h: 9 ...   fail rule/M5Fil.h: 18 ...

The poly fill bars of adjacent rows stood 0.5 um apart, against 0.8 um, so the rows of the device fill are now 4.8 um apart in place of 4.5. The windows under 25% (down to 13.6% on Metal5) lay over the lanes, which the fill had left out. Metal2 to Metal5 are now filled over the lanes too, with Metal2 to Metal4 kept 2 um clear of the SRAMs. Squares of 3 um, held 0.6 um from drawn metal, raised the worst 800 um window only to 18.7% on Metal2, since the lanes' routing leaves few gaps that wide. Squares of 1.2 um in the remaining gaps gave 22.3%. Squares of 1 um, the filler rules' least width, at their least spacing of 0.42 um gave 25.2%, with a global Metal2 density of 37.2%. These densities were measured on the filled GDS with a short KLayout script that is not part of the project, in 800 um windows at a 400 um step. The lanes' own GDS is unchanged, and the fill over them is floating metal that neither level's timing includes.

The second whole run, on the layout with the new fill, was recorded in runs/signoff.csv (``make signoff-top``, which runs with ``--record``). DRC passed, and the verdict is OPEN, with the mutant bar and levels as its only open items:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    3 of 3 items passed
   PASS  structure    7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  bench        12 of 12 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  corners      15 of 15 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        66 of 66 items passed
   PASS  design       14 of 14 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  sdc          32 of 32 items passed
   PASS  macros       7 of 7 items passed
   PASS  coverage     6 of 6 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  power        3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   PASS  goals        3 of 3 items passed
   figures: synth_cells=7066 die_area_um2=9.4249e+06 core_area_um2=4.4358e+06 cell_area_um2=2.8154e+05
            wire_length_um=1.5577e+06 power_mw=59.871 setup_slack_ns=0.75608 hold_slack_ns=0.10078
   SIGNOFF OPEN calendula (not signed off): 28 passed; open: mutants, levels

The DRC of the 3.07 mm die took 44 minutes of the run. The project's own checks ran on the sign-off netlists and parasitics of both levels (``make checks``, ``make test-checks``): the chains are 1,404 to 1,406 flops, the scan shift simulation compared 22,515 bits with no mismatch, flat timing met in all three modes at the slow and fast corners (worst setup 0.745 ns and hold 0.049 ns, both at the fast corner), and the IR sum is 0.618% on VDD and 0.754% on VSS. The utilization check fails on the lane's 56.2%, as signoff/pending lists. Each check failed on its spoiled input.
