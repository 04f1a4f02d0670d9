==================
Top whole sign-off
==================

First attempts
==============

Three whole runs were stopped early, because checks that end within minutes had already failed on faults of the layout or of the configuration.

* The netlist reader refused the layout's netlist: each lockup latch's tie cell and its net were both named ``scan_lockup_tie_K``. The net is now ``scan_lockup_high_K``.
* ``[[inserted]]`` may name top-level ports only, so the lane scan inputs cannot be listed there. The entry lists none again.
* The ``[[crossing]]`` of ``rst_n`` in the shift mode matched nothing, since the shift mode is not searched for crossings, and failed. It was removed.
* ``routing`` failed on the signal ports:

  ::

     error rules: openroad exited with 1: [ERROR DRT-0302] Unsupported multiple pins on bterm adc_data[0]
     fail top_layer: 40 nets above Metal5: adc_data[0] on TopMetal2 at 105.000 2618.000 um, ...

  The pad ring gave each signal port two pins on TopMetal2, one on the pad cell and one on the bond pad. The finish stage now leaves each signal port one pin, on Metal5 over its bond pad, which joins all metals.

* ``grid`` found both lanes unpowered:

  ::

     fail connected/VDD: 70 pins and shapes are cut off: u_lane1/VDD, u_lane0/VDD, TopMetal1 (807.720um, 408.240um) - (813.720um, 1496.880um), ...

  The lane's abstract blocks TopMetal1 over the whole block, its own supply straps included, so the top's grid placed no via from its TopMetal2 stripes onto them. The top now reads a copy of the abstract without the TopMetal1 blockage (``build/calendula/tracker_lane.lef``, also named under ``[[macro]]``), and the grid stage reports no unconnected shape.

Recorded run
============

The whole run with ``--record`` started on the layout with both fixes. When this record was written, drc, gatesim, mutants, levels, goals and record had not yet reported. These checks had failed:

::

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.287 ns (at most 1.2)
   FAIL  slack        60 of 66 items passed
           fail hold/func/fast_1p32V_m40C: -0.062423 ns (at least 0), u_sample_buffer.g_bank[1].g_slot[3].entry[0][20]$_DFF_PP0_/Q
                to u_sample_buffer.g_bank[0].g_slot[3].entry[0][21]$_DFF_PP0_/SCD; 1 of 6692 endpoints miss
   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 582 macro inputs differ from the synthesised netlist: u_lane1/scan_in[0], ...
   FAIL  sdc          22 of 32 items passed
   ERROR lvs          25 of 26 items passed
           error inside/tracker_lane: nothing shows that this macro is clean
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.2838 % (at most 1.5), 27.4 mV at u_lane1 (1570.72, 952.56)
   FAIL  rtl          5 of 6 items passed
           fail macros: 8 of 582 macro inputs differ from the RTL: u_lane1/scan_in[0], ...

placement, structure, crossings, antenna, bench, grid, routing, macros, coverage, parasitics, corners, clocks, constrained, exceptions and power passed. Every miss stands in signoff/pending.

A trial in a scratch folder that also freed ``test_mode`` in the flow and raised the hold margin on the global routes to 0.2 ns passed electrical and the scan hold, but moved the result window, so that 13 result pins missed output hold by up to 0.386 ns at the slow corner. That change was not kept. The next run needs both fixes together with a new centring of the result window.
