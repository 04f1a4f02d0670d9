==================================
Top routing and timing sign-off
==================================

Routing
=======

Before global routing a diode (sg13g2_antennanp) is placed beside each lane input and beside each gate that a lane output drives, 1,568 in all, because the lanes' abstract carries no antenna areas. Signals and clocks route on Metal1 to Metal5 with capacity reductions of 0.5 on Metal2, 0.3 on Metal3 and 0.15 on Metal4 and Metal5.

::

   [INFO GRT-0012] Found 63 antenna violations.
   [INFO GRT-0302] Inserted 67 jumpers for 63 nets.
   [INFO DRT-0199]   Number of violations = 0.

Global routing left 21 gcell edges over the reduced capacity, by 28 tracks in all. They lie in the west column next to the lane inputs, where the diodes stand, and all of them still have free tracks, so nothing overflows the real tracks. Detailed routing ended with no violation in under a minute. The router's checker leaves out 15 TopMetal1 spacing markers between the north bond pads and the I/O fillers beside them, which come from the pad ring as placed and are judged by the sign-off's own checks. Fill is plain sg13g2_fill_1 to _8, placed before detailed routing.

Timing sign-off between layouts
===============================

Each layout was judged by ``signoff run signoff/calendula.toml --only slack,electrical,clocks``, which times every mode one corner at a time on extracted wires.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Failed items
   * - placed lane's views
     - 0.116
     - 0.079
     - electrical: 24 output pad pins
   * - routed lane's views
     - 0.378
     - 0.082
     - electrical: 9 SCE pins
   * - scan_en free in the flow
     - -0.116
     - 0.080
     - slack: ``res_data[5]`` in func and bist
   * - result window centred
     - 0.363
     - 0.084
     - none
   * - lockup tie nets renamed
     - -0.426
     - 
     - slack: reset into the result port, setup and recovery

Output pads
-----------

::

   fail capacitance/func/slow_1p08V_125C: 24 pins over; worst u_pad_res_clk/pad 1e+04 fF (at most 2628)
   fail slew/func/slow_1p08V_125C: 24 pins over; worst u_pad_res_data15/pad 2.545 ns (at most 1.2)

The board loads of 10 pF and 5 pF lie above the output pads' own Liberty limits, though within their delay tables. The 24 pad pins are listed under ``[[timing.macro_pin]]``, which holds them to the tables' range.

Scan enable
-----------

::

   fail slew/func/slow_1p08V_125C: 9 pins over; worst u_spi_regs.read_shift[4]$_DFFE_PP0P_/SCE 2.955 ns (at most 2.507)

The function mode holds ``scan_en`` at 0, so design repair left its net alone and nine SCE pins at the end of a long branch saw a slow edge. The flow now frees ``scan_en`` after reading the constraints, so the net gets a buffer tree and the shift paths get hold repair. The next layout passed all 28 electrical items.

Result window
-------------

::

   u_pad_res_data5/pad (sg13g2_IOPadOut30mA)    rise  4.5216    8.2677
   u_pad_res_clk/pad (sg13g2_IOPadOut30mA)      fall  3.7732    6.6955
   -0.1158   slack (VIOLATED)

The result pins must change within 1.5 ns of the falling ``res_clk`` at the pads. A rising data pad into 10 pF is 0.75 ns slower than the falling clock pad, the flop of ``res_data[5]`` was clocked 0.39 ns after that of ``res_clk``, and a mux2_1 drove the pad. Hold at the same pins had 0.76 ns to spare at the slow corner. The CTS stage now gives the eight test-mode muxes ahead of ``res_data[7:0]`` the mux2_2 and puts a sg13g2_dlygate4sd1_1 ahead of the ``res_clk`` pad. Both are kept from later repair.

.. list-table::
   :header-rows: 1

   * - Result pins, slow corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - before
     - -0.116 (``res_data[5]``)
     - 0.758 (``res_data[15]``)
   * - after
     - 0.363 (``res_data[5]``)
     - 0.469 (``res_data[15]``)

Reset into the result port
--------------------------

The whole sign-off stopped at once because each lockup latch's tie cell and its net had one name, which the netlist reader refuses. With the net renamed the layout came out differently, and the reset now missed:

::

   fail recovery/func/slow_1p08V_125C: -0.3686 ns (at least 0), u_reset_sync.stages[1]$_DFF_PN0_/Q to
        u_result_port.g_entry[5].entry1[33]$_DFF_PP0_/RESET_B; 47 of 3035 endpoints miss, by 7.256 ns in all
   fail setup/func/slow_1p08V_125C: -0.42552 ns (at least 0), u_reset_sync.stages[1]$_DFF_PN0_/Q to
        u_result_port.g_entry[7].u_clock_gate0.u_cell/GATE; 3 of 6702 endpoints miss, by 1.166 ns in all

The path from the reset synchronizer in the north-west to the result port in the east column ran through 40 buffers in a row, most of them sg13g2_buf_1 and buf_2 driving under 10 fF each, which took 6.8 ns of the period. Timing repair on the global routes ended 0.276 ns short and judged further steps not worth their area. The route stage now removes every buffer that drives a single buffer (82 of them) after the first setup repair, and buffers and repairs those nets afresh. On the global routes the worst setup went from -0.276 to +1.389 ns.

