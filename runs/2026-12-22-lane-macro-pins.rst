===========================
Lane SRAM pins after repair
===========================

The specification (section Memories) requires that SRAM read data drives its first flop directly and that only buffers sit between the last functional flop and any macro input. Buffers (sg13g2_buf_*) and delay cells (sg13g2_dlygate*) are allowed on the input side. Nothing but the flop and antenna diodes may load an A_DOUT net. The macro pin check (``make check-macro-pins``) found 619 faults on the signed-off lane:

::

   FAIL: u_state0.u_macro/A_BIST_ADDR[3]: driven by rebuffer5806/Y (sg13g2_inv_4)
   FAIL: u_state0.u_macro/A_DOUT[10]: drives max_cap1091/A (sg13g2_buf_1), not a flop's D
   619 faults: 158 read data bits, 461 inputs or macros

Cause
=====

Every fault was already present in the placed netlist. Counting after each placement step showed where each kind was made:

.. list-table::
   :header-rows: 1

   * - Step
     - Macro inputs behind inverters
     - Read nets with other loads
   * - first global placement
     - 0
     - 0
   * - repair_design after scan stitching
     - 0
     - 156
   * - timing-driven incremental placement
     - 461
     - 157
   * - second repair_design
     - 461
     - 158

The read data flops had been placed where their Q loads pulled them, up to several hundred microns from their SRAM pins. Their nets broke the 64 fF limit of A_DOUT, and repair_design split them with max_cap buffers. The placer's own repairs during timing-driven placement rebuffered the macro input nets with inverter pairs (``rebuffer*``), and kept them. The clock tree stage added no new fault in that run, but once the placement changed, its setup repair inserted 47 more inverter pairs on the way into the SRAMs.

Fix
===

The layout scripts now keep both rules, with OpenROAD commands alone:

* After the first global placement every read data flop is moved just outside the SRAM halo, facing its pin, and held as FIRM through timing-driven placement. It returns to PLACED for legalization. The read nets are marked dont_touch, so no repair stage buffers them.
* Timing-driven placement runs with ``-keep_resize_below_overflow 0``, so its inverter pairs are dropped and repair_design buffers afterwards.
* Setup repair after the clock tree and after global routing runs with the nets into the SRAM inputs marked dont_touch, back through buffers and delay cells to the last flop. The mark is lifted before hold repair, which inserts only buffers and delay cells.

The worst read net now carries 16.1 fF at the slow corner. The first rebuild kept the route-stage hold margin at 0.1 ns and passed sign-off timing with only 7 ps of hold, into ``u_cov0.u_macro/A_DIN[1]``, where extraction read 0.09 ns less than the global-route estimate. The route-stage hold margin was raised to 0.15 ns, which gave the figures below.

Results
=======

Setup is at the slow corner and hold at the fast one. The extraction figures use nominal rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - First rebuild
     - After
   * - macro pin check faults
     - 619
     - 0
     - 0
   * - setup WNS, extraction (ns)
     - 1.111
     - 1.216
     - 1.269
   * - hold WNS, extraction (ns)
     - 0.058
     - 0.016
     - 0.073
   * - setup WNS, sign-off (ns)
     - 1.102
     - 1.354
     - 1.412
   * - hold WNS, sign-off (ns)
     - 0.047
     - 0.007
     - 0.060
   * - hold cells in front of the macro inputs
     - 191 (2,009 um2)
     - 225 (2,801 um2)
     - 278 (3,513 um2)
   * - standard-cell area (um2)
     - 520,854
     - 521,618
     - 524,013
   * - signal wire (m)
     - 2.27
     - 2.34
     - 2.34

Global routing of the final run ends with 9 gcell edges over the reduced capacity, each with free tracks, against 1 before. Detailed routing and the antenna check end with no violation. ``--only slack,electrical,clocks`` passed every item. ``make check-lane`` and ``make test-floorplan-check`` pass, and the pin check fails on a netlist with A_DLY tied low.

Unchecked
=========

The placed setup WNS is now -0.372 ns, because the placer's repairs are no longer kept. Setup repair after the clock tree closes it. The whole sign-off (DRC, LVS, equivalence and gate-level simulation) was not run on this layout.
