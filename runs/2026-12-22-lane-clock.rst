===================================
Lane clock tree and SRAM clock lead
===================================

Choice
======

With ideal clocks the placed lane missed hold only at SRAM inputs (A_BM, A_DIN, A_ADDR, A_BIST_DIN), by up to 0.561 ns at the slow corner and 0.243 ns at the fast one, while the slowest setup path was the read of ``u_rot`` at +0.567 ns:

::

   u_memory_port.cov_bm[25]$_DFFE_PP_/Q -> u_cov0.u_macro/A_BM[25]   fast  -0.243 (VIOLATED)
   u_rot.u_macro/A_DOUT[3] -> u_memory_port.rot_dout[3]$_DFF_P_/D    slow   0.583 (MET)

Balancing the macros with the flops would need the hold repair to pad some 1,300 macro input pins by up to 0.66 ns each (the miss plus the 0.1 ns margin). The macros are instead clocked about 0.5 ns ahead of their interface flops. That takes most of the miss away and gives the same time to the read path. The address and write paths into the macros had several nanoseconds to spare.

The tree is built with the macro clock pins (A_CLK and A_BIST_CLK) disconnected, at a cluster size of 8. Each macro then gets its own buffer beside its clock pins, fed from a net of the ungated tree whose arrival lies near the mean clock arrival at that macro's interface flops, less the lead and one buffer.

Runs
====

The first run joined each macro to the nearest net in a narrow window of arrival. The wires from those nets differed by up to 1 mm, so the leads spread from 0.227 to 0.682 ns, and ``u_cov1`` ended 0.27 ns short of the aim. The second run tries the eight nearest nets in a wider window, times each one and keeps the one closest to 0.5 ns.

.. list-table::
   :header-rows: 1

   * - Macro
     - Lead, first run (ns)
     - Lead, second run (ns)
   * - ``u_cov0``
     - 0.682
     - 0.696
   * - ``u_cov1``
     - 0.227
     - 0.556
   * - ``u_rot``
     - 0.350
     - 0.525
   * - ``u_state0``
     - 0.388
     - 0.470
   * - ``u_state1``
     - 0.325
     - 0.588

The tree has 619 buffers, a depth of 6 to 7 and a latency of 1.36 to 1.43 ns at the slow corner, with a skew of 72 ps between registers. After the tree the SDC is read again with the clocks propagated, then setup is repaired with a margin of 0.05 ns and hold with a margin of 0.1 ns, with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS (ns)
     - Slow hold WNS (ns)
     - Fast hold WNS (ns)
   * - placed, ideal clocks
     - 0.567
     - -0.561
     - -0.243
   * - tree, before repair
     - 0.403
     - n/r
     - -0.141
   * - tree, after repair
     - 0.909
     - 0.104
     - 0.100

Delay cells on the macro inputs
===============================

After this stage 118 hold cells (1375 um2) stand in front of macro inputs. Routing adds more. The routed lane has 191 of them on its 1,292 macro input pins (``final_macro_hold.rpt`` of the finishing stage):

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - sg13g2_dlygate4sd1_1
     - 16
     - 232.2
   * - sg13g2_dlygate4sd2_1
     - 31
     - 450.0
   * - sg13g2_dlygate4sd3_1
     - 31
     - 506.2
   * - sg13g2_buf_1
     - 113
     - 820.1
   * - all
     - 191
     - 2008.5

That is 78 delay cells, against the two a data pin that balanced macro clocks would have needed.

Two earlier attempts stopped on script errors before the tree was judged. The timer has no ``all_fanin`` (``get_fanin`` serves), and a pin's ``arrival_max`` gives the data arrival, not the clock arrival. Clock arrivals are now read from the timer's clock paths.

Open points
===========

``u_cov0`` leads by 0.70 ns, 0.2 ns over the aim, because no nearer net arrives early enough. Its macro buffer and those of ``u_cov1`` and ``u_state1`` hang on one level-1 net of the tree with wires of up to 1.3 mm. The sign-off slew and pulse-width checks pass on them.
