=================================
Host outputs in the flow's timing
=================================

The host outputs ``spi_miso``, ``irq`` and ``bist_fail`` leave the chip through 16 mA output pads into a board load of 5 pF, and each must settle within the clk_in period that launches it (output delay 0 ns against the clk_in pin). The place-and-route sessions of the top read them about 1.2 ns short at every build, while the sign-off passed them with 0.85 to 1.19 ns to spare. The routed repair had been kept off these outputs by a false path since it moved the ``irq`` flop 560 um from its clock leaf and broke the clock slew limit. This run finds the cause of the 2 ns between the two, brings the flow's timing within reach of the sign-off's and lets the routed repair see the outputs again.

Cause
=====

Both sides time the same layout with the same SDC, libraries of the same kit, propagated clocks and the same output delay, uncertainty and required time. The terms of the ``irq`` path at the slow corner, on the layout of release 1.2, were:

.. list-table::
   :header-rows: 1

   * - Term (slow corner, setup)
     - Flow, release 1.2
     - Sign-off, release 1.2
     - Flow, after the fix
   * - load on the clk_in port net
     - 1.883 pF
     - 0.244 pF
     - 0.244 pF
   * - clk_in port, board driver (sg13g2_buf_4)
     - 2.156 ns
     - 0.297 ns
     - 0.297 ns
   * - launch clock at the ``irq`` flop
     - 4.731 ns
     - 3.016 ns
     - 2.950 ns
   * - flop to the pad input
     - 0.603 ns
     - 0.577 ns
     - 0.612 ns
   * - output pad, with its load
     - 3.915 ns (6.639 pF)
     - 3.618 ns (5.000 pF)
     - 3.587 ns (5.000 pF)
   * - arrival
     - 9.249 ns
     - 7.211 ns
     - 7.149 ns
   * - required (period, 0.3 ns uncertainty, output delay 0, capture latency 0)
     - 8.396 ns
     - 8.396 ns
     - 8.396 ns
   * - slack
     - -0.853 ns
     - 1.185 ns
     - 1.246 ns

The place-and-route tool's extraction counts the bond pad's metal stack (``bondpad_70x70``, Metal2 to TopMetal2) as wire capacitance, 1.62 pF on every one of the 40 signal port nets::

   *D_NET *3932 1.62379
   *CONN
   *P clk_in I
   *I *14893:pad B *D sg13g2_IOPadIn
   *I *18327:pad I *D bondpad_70x70

The sign-off's extraction finds no wire on these nets, since each bond pad only abuts its pad cell's pin, and times them by the pad pins' Liberty capacitance and the SDC's board load. On clk_in the extra load sits behind the board's driving cell and delays the clock by 1.86 ns before the pad. Paths between registers on the same clock edge lose nothing to it, because it is common to launch and capture. An output path is captured at the clk_in edge without latency, so it pays the whole delay, and the output pad pays 0.3 ns more for the bond pad on its own net. The remaining 0.16 ns came from the corners' RC. The sign-off scales extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, while the flow read the nominal values at both, and the clock tree to the ``irq`` flop came out 0.16 ns faster in the flow.

The same load also skewed the falling edge of the clock by 2.2 ns (the clock pad's fall took 2.41 ns against 0.21 ns for the rise), which made the scan lockup latches the routed repair's worst setup path at 0.30 ns::

   1.82    6.17 v clk_in (in)
   2.41    8.58 v u_pad_clk_in/p2c (sg13g2_IOPadIn)

Separately, the finish stage's extracted figures of release 1.2 (setup 0.295 ns, hold -0.028 ns) were timed on no wires at all, because the place-and-route tool does not hand this extraction to the timer until its SPEF file is read back. The routed repair's figures after repair likewise stayed on the route stage's parasitics.

Fix
===

The top's flow (flow/top/setup.tcl) reads every extraction through one procedure, which leaves out the nets of the signal ports and reads the rest once a corner with the sign-off's scaling, 1.12 at the slow corner and 0.88 at the fast one. It stops on a port net that reaches more than its pad and on a file without a capacitance unit, and both were seen to fail on files spoiled for the purpose. The routed repair (flow/top/eco.tcl) reads the route stage's parasitics through it and no longer false-paths the host outputs. Its closing extraction and the finish stage's (flow/top/finish.tcl) are written to a SPEF file and read back through it, so their reports now time the extracted wires. The SDC is unchanged.

Results
=======

The setup.tcl change reruns every stage of the top. The floorplan, grid, placement, clock tree and route stages gave DEFs and a route SPEF byte-equal to release 1.2's, so the routed repair and the finish stage alone produced a new layout. Repeated runs of those two stages gave the same DEFs.

The routed repair left every cell on the three output paths and their clock paths in place and at its size (the three flops, the buffer after the ``irq`` flop, the six inverters after the ``spi_miso`` flop and the clock buffers from the clock pad to the flops). Their slack before repair was above the 0.1 ns setup margin, and their hold slack above 2 ns. Against the route stage's layout, 960 cells were added, 19 changed size and one moved, where release 1.2's repair left 973, 57 and 4. It sees an extracted worst setup of 0.866 ns before repair (``spi_miso``, with the forwarded clock pins left out as before) and worst hold of 0.054 ns, 0.102 ns after it.

``signoff run signoff/calendula.toml --only timing,electrical`` on the new layout gave SIGNOFF PARTIAL (8 checks run, all passed), with setup 0.214 ns and hold 0.071 ns, and a clock slew of 75.7 ps as before.

Worst slacks in ns, setup at the slow corner and hold at the fast corner, with maximum and minimum RC. The lane was not rebuilt, so its after columns repeat release 1.2's. The flow's top figures of release 1.2 are given as its log recorded them and from a session on the same layout that reads the extraction as the finish stage writes it.

.. list-table::
   :header-rows: 1

   * - Level and figure
     - Flow, release 1.2
     - Sign-off, release 1.2
     - Flow, after
     - Sign-off, after
   * - lane setup
     - 1.177
     - 1.377
     - 1.177
     - 1.377
   * - lane hold
     - 0.095
     - 0.085
     - 0.095
     - 0.085
   * - top setup
     - 0.295 in the log (no wires), -1.225 on the extraction
     - 0.214
     - 0.210
     - 0.214
   * - top hold
     - -0.028 in the log (no wires), 0.101 on the extraction
     - 0.071
     - 0.102
     - 0.071
   * - ``spi_miso`` setup
     - -1.225
     - 0.847
     - 0.864
     - 0.847
   * - ``bist_fail`` setup
     - -1.017
     - 1.023
     - 1.065
     - 1.023
   * - ``irq`` setup
     - -0.853
     - 1.185
     - 1.246
     - 1.185
   * - ``spi_miso`` hold
     - 3.263
     - 2.487
     - 2.382
     - 2.487
   * - ``bist_fail`` hold
     - 3.204
     - 2.398
     - 2.317
     - 2.398
   * - ``irq`` hold
     - 3.187
     - 2.392
     - 2.303
     - 2.392

After the fix the flow's setup slack on the three outputs lies 0.017 to 0.061 ns above the sign-off's. Its hold slack lies 0.080 to 0.105 ns below at the fast corner and 0.083 to 0.117 ns below at the slow one, so ``spi_miso`` is outside 0.1 ns on hold by 0.005 ns (fast) and 0.017 ns (slow), on the pessimistic side. The rest is in the wires. At the fast corner the sign-off clocks the ``spi_miso`` flop 0.059 ns later and its 1 mm inverter chain to the pad takes 0.040 ns longer, while its pad is 0.029 ns faster. Taking resistance from the technology LEF (``extract_parasitics -lef_res``) brought all six figures within 0.082 ns, but it also made inner paths up to 0.6 ns slower than at sign-off (``u_sample_buffer.samples[9]`` at 0.621 ns against 1.257 ns), so it was not kept.

Runs
====

* ``signoff run signoff/calendula.toml --only timing -j 4`` on release 1.2's layout: PASS, setup 0.214 ns, hold 0.071 ns.
* Sessions of the place-and-route tool on release 1.2's finish database, with its extraction read as before and as after the fix, and an OpenROAD session on the sign-off's database and parasitics, which repeated its slacks on the three outputs to 0.1 ps, for the path reports.
* ``make finish-top`` on the working build, then ``signoff run signoff/calendula.toml --only timing,electrical -j 4``: all 8 checks passed.

Not done: the whole sign-off of the new layout, ``make signoff``, ``make checks`` and the test-engineering runs, and the records (runs/signoff.csv). The lane's flow still reads 0.20 ns less setup slack than its sign-off, and the top's flow 0.031 ns more hold slack than the sign-off, which were not looked into. The sign-off counts no capacitance for the bond pads, so the 5 pF board load must cover them. The routed repair still runs on the route stage's extraction, which has the same resistance difference as the finish stage.
