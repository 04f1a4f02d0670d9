===============================
Release 1.1: the LOST ECO stage
===============================

Release 1.1 adds the LOST register to the routed top of release 1.0.1 as an ECO (Calendula-HPT specification, section ECO plan). These runs developed the ECO stage on the working build of release 1.0.1, whose layout equals the release's (runs/2026-12-23-release-1.0.1.rst), and then ran the ECO top's whole sign-off.

Plan
====

The resynthesized patched top has 7,175 cells against 7,111. Of 6,738 register, clock-gate, pad and lane inputs compared between it and the routed netlist of release 1.0.1, 17 changed: the data inputs of the 16 SPI read shift registers and of ``discard``. The 16 LOST registers are new. The plan adds 302 cells (284 gates, 16 scan flops and 2 reset buffers), takes 375 nodes of the new cones from routed nets of equal function, and removes 314 gates of the old cones that then drive nothing. The read multiplexer is resynthesized differently from the frozen one, so few of its nodes match.

What the development runs found
===============================

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause and fix
   * - first edits
     - The frozen check's ``listed`` item failed on 762 filler names in the except list, and ``logic`` on 36 registers.
     - Filler cells are not counted by the check. The except list now names only removed logic cells and the registers whose cones changed or whose scan input moved.
   * - first edits
     - New registers and nets were written with plain brackets, which the netlist writer took as bus bits of ``u_spi_regs.lost``.
     - New names are escaped as the frozen netlist's are.
   * - first placement
     - 86 cells whose connections centre on a lane went up to 967 um from that point.
     - A mean that falls on a lane moves to the lane's nearest edge. The channel rows between the lanes are full, so these cells still go to the channel's west end, beside the west column.
   * - first repair
     - Design repair on the whole layout resized 49 frozen cells, among them hold delay cells, and moved 13.
     - Every net that the edits did not change and every frozen cell is held, and frozen cells are locked, during repair.
   * - scan stitch
     - The chain check found chain 3 forked: the new registers followed a register whose scan successor hangs behind a hold buffer, so the successor kept the old net.
     - Each chain now takes two new registers just ahead of its register nearest to them, so only that register's scan input moves. The chains are 1,406 to 1,408 flops.
   * - whole-layout checks
     - Setup failed by 0.757 ns at ``read_shift[8]`` at the slow corner: a22oi, nand4 and nor4 cells of the new multiplexer drove long wires with slews near 2 ns. Capacitance failed at 30 pins.
     - Design and timing repair on the global routes, and design and timing repair again on the extracted routed layout, with margins of 15% and 0.8 ns. The last check before the whole run passed setup (0.194 ns), hold (0.124 ns) and every electrical item.
   * - equivalence
     - The sign-off's equivalence check reported the next states of ``lost[4]`` to ``lost[8]`` and ``lost[10]`` as different from the resynthesized netlist. The project's own next-state check then compared only data inputs and passed, and the report was first put down to the check and listed as a tool row. The gate simulation of the whole sign-off then failed run ``lost`` at op 876 (LOST read 0x000F against 0x7FFF).
     - The new registers had taken their clock from the nearest register with room on its leaf, and for ``lost[4]`` and others that leaf was a gated clock of an SPI register. They now take clock, reset and scan enable only from nets whose function equals the resynthesized netlist's. The equivalence check then passed and the tool row was removed. The own check now also compares clocks and resets, and fails on the netlist with the gated clock (``lost[4]``: its CLK net differs from the reference's).

Goals
=====

The goals were first set at 400 added cells and 2,000 rerouted nets, before the stage had its timing repair rounds. They were set again from the stage with three rounds (520 and 2,400) before the ECO's whole sign-off, as the specification's ECO plan states.

Whole sign-off
==============

The ECO top's whole sign-off ran on the working build of commit af26b92 (ECO stage as committed there, frozen top equal to release 1.0.1's), from 18:00 to 18:52 UTC, with ``--record`` since its configuration had no recorded figures yet. It gave SIGNOFF PASS with 31 checks passed. DRC took 51 minutes of the run.

Verdict line::

   SIGNOFF PASS calendula_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO top
     - Release 1.0.1 top
   * - cells added, removed, resized, moved
     - at most 520, 320, -, 0
     - 446, 314, 0, 0
     - -
   * - nets rerouted
     - at most 2,400
     - 2,146
     - -
   * - setup, slow corner (worst path)
     - 0 or more
     - 0.194 ns, ``shift_in[1]`` to ``read_shift[14]`` through the new read multiplexer
     - 0.249 ns, ``res_data[4]``
   * - hold, fast corner (worst path)
     - 0 or more
     - 0.124 ns, a sample bank scan path (the new logic is not the worst)
     - 0.125 ns
   * - static IR drop, VDD and VSS
     - at most 1.5%
     - 1.133% and 1.278%
     - 1.133% and 1.277%
   * - power, workload
     - -
     - 80.27 mW
     - 80.16 mW
   * - standard-cell area
     - -
     - 292,873 um2
     - 290,727 um2
   * - mutants, coverage
     - 26 of 30 and 14 of 20, 90%
     - 26 and 18, 100% of lines and branches
     - 26 and 18, 100%

The frozen check found no change to ports, pins, outline or placement beyond the 314 removed cells, and no change of logic beyond the 41 registers listed (16 read shift registers and ``discard``, whose cones changed, the 16 new LOST registers and the 8 registers whose scan input now comes from a new register). ``equiv`` proved the final netlist equal to the resynthesized patched RTL, with scan held off, and ``rtl`` against the patched RTL. Gate simulation of every bench run passed on both netlists.

The worst path through the new logic, at the slow corner (sign-off's timing report)::

   u_spi_regs.shift_in[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)    3.5832
   remap3806/X (sg13g2_and3_2)                               5.2852
   eco__07885_/Y (sg13g2_a22oi_1)                            6.3582
   load_slew7590/X (sg13g2_buf_2)  390.9 fF                  7.3813
   eco__07887_/Y (sg13g2_nand3_1)                            8.5371
   load_slew7591/X (sg13g2_buf_2)  314.6 fF                  9.3103

The long wires behind ``load_slew7590`` and ``load_slew7591`` lead from the cells that the full channel sent to its west end back to the read shift registers.

Own checks
==========

``make checks-eco`` ran on the ECO's sign-off netlist from 18:54 to 19:16 UTC and passed every step:

* next-state check of the 16 LOST registers, each over all 2^27 values of its inputs, with clocks and resets equal to the resynthesized netlist's; and its failure on a netlist with lost[0] rewired;
* ``make checks``: SRAM pin rule, chain lengths 1,406 to 1,408 flops, scan shift of all chains (22,547 bits), flat timing (setup 0.103 ns, hold 0.095 ns), clock trees (top insertion 2.673 ns, boundary offset -0.099 ns), IR sum 1.185% and 1.310%, utilization;
* ``make bist-test`` (good run at both corners and ten forced read faults) and ``make scan-test`` at both corners, on the ECO netlist with routed delays.

The flat timing's setup margin at the slow corner is 0.103 ns against 0.242 ns for release 1.0.1. An earlier reading of its report stopped at the lane-boundary paths (0.713 ns and more) and took the margin to be set elsewhere. The report of ``make checks-eco`` (build/checks_eco/flat_timing/func_slow.log, read after the run) gives the path: from ``u_spi_regs.shift_in[1]`` through the address decode, the new ``eco__07885_``, ``load_slew7590``, ``eco__07887_``, ``load_slew7591``, ``eco__07888_`` and ``eco__07890_`` to ``u_spi_regs.read_shift[14]``, the endpoint that also sets the sign-off's 0.194 ns. The two slew buffers take 1.025 and 0.773 ns on the long wires described above. The path is the same new read multiplexer path in both. How the 0.091 ns between the two figures divides between clock arrival and wire delay was not broken down. In release 1.0.1 the same report's worst register path ended at ``read_shift[15]`` with 0.748 ns, and the 0.242 ns margin was set by the output ``res_data[4]``.

Antennas
========

The frozen route stage puts an antenna diode beside every gate that a lane output drives, because the lane's abstract has no antenna areas. The ECO stage adds none: 44 lane nets gained a new cell, and those that a lane output drives have no diode beside them. The sign-off's antenna check passes. The stricter check ``make check-antenna-strict`` (scripts/antenna_strict.sh: the kit's antenna deck, changed so that protection counts only where diffusion joins the gate through the layer being checked and those below) then ran on the GDS of both tops of the working build and on the ECO GDS of release 1.1:

.. list-table::
   :header-rows: 1

   * - GDS
     - Run
     - Findings
   * - release 1.0.1 top, working build
     - 19:56 to 20:51 UTC, 3 threads, by hand with the same deck edit
     - 0 of 31 rules
   * - ECO top, working build of af26b92
     - 19:56 to 20:52 UTC, 3 threads, by hand with the same deck edit
     - 0 of 31 rules
   * - ECO top of release 1.1 (fresh clone of e23d4b6)
     - 22:48 to 23:50 UTC, ``make check-antenna-strict`` of c77d8f8, 3 threads
     - 0 of 31 rules

``make test-antenna-strict`` writes a layout with an inverter whose input carries 400 um of Metal2 (a ratio of about 330 against 200), once without a diode and once with an sg13g2_antennanp on the wire. The check reports the first on Metal2 and every layer above and passes the second, so it can fail. The new cells of the ECO therefore need no diode by this deck, and the stage was left without one.

Not done or not checked
=======================

* The ECO's whole sign-off in this record ran on the working build. Release 1.1's fresh-clone run and release runs are in runs/2026-12-23-release-1.1.rst.
