==================================
Lane routing, GDS and routed views
==================================

Route
=====

Before global routing a diode (sg13g2_antennanp) is placed beside each of the 291 input pins that has a load, because the lane's abstract carries no antenna areas and the top's wires into the lane would otherwise go unchecked. Global routing uses Metal1 to Metal5 for signals, tracks at 0.48 um in x and 0.42 um in y, and a capacity reduction of 0.3 on every layer.

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   Total           978583        310814           31.76%             0 /  1 /  1
   [INFO GRT-9011] Tightest area (547.2, 446.4) (576.0, 475.2) um: 92% of what detailed routing can fill

The one edge over the reduced capacity still has free tracks, so nothing overflows the real tracks. Timing on the global routes missed setup on two paths of multiplier 0, by 19 ps from ``g_mult[0].u_mult.product[18]`` into ``p22p_q[9]`` and by 13 ps from its ``b_q[11]`` into its ``high_q[32]``, and hold by 3 ps. One more setup and hold repair met both. The repair added 227 hold cells. Antenna repair on the global routes found nothing to mend. The detailed route then found 157 nets over the ratio, bridged them with 162 jumpers and 8 more nets with 8, and left none. Fill is plain sg13g2_fill_1 to _8, because the kit's decap cells break M1.b. Detailed routing took under a minute on 4 threads and ended with no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Slow setup WNS (ns)
     - Slow hold WNS (ns)
     - Fast hold WNS (ns)
   * - global route, before repair
     - global-route estimate
     - -0.019
     - 0.106
     - -0.003
   * - detailed route
     - global-route estimate
     - 0.371
     - 0.300
     - 0.100
   * - detailed route
     - extraction, nominal
     - 1.111
     - 0.179
     - 0.058
   * - sign-off ``slack``
     - extraction, per corner
     - 1.102
     - 0.233
     - 0.047

The global-route estimate reads setup 0.7 ns worse than extraction and sign-off. The routed views for the top are therefore written from extraction. Extraction has only the nominal rules, so the views' wires are nominal at all three corners, while sign-off scales them by about 11% either way.

GDS and picture
===============

KLayout reads the final DEF with the kit's layer map and absolute LEF paths, puts in the layouts of the 193 standard cells and both SRAMs, and writes ``final.gds``. The map puts pin shapes on datatype 2 and pin labels on datatype 25 of each metal. OpenROAD could not draw the routed DEF (``ODB-0167 cannot find VIA GENERATE rule viagen56``), so the picture ``doc/lane.png`` is drawn by KLayout from the GDS.

Timing sign-off
===============

``--only slack,electrical`` on this layout passed all 85 items. The worst hold is 47 ps at the fast corner, ``u_memory_port.cov_p22[7]`` into ``u_cov0.u_macro/A_DIN[7]``, and the worst setup 1.102 ns on the ``u_rot`` read path. The worst slew is at ``u_cov1.u_macro/A_BM[38]`` (0.278 ns against 0.595 ns), and one gate drives exactly the fanout limit of 8.
