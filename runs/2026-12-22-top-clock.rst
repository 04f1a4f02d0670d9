===============================
Top clock tree and lane latency
===============================

Tree against the placed lane's views
====================================

The first tree, built against the views of the placed lane, was 28 levels deep and badly skewed, with a latency of 2.85 to 4.54 ns, 1.69 ns of skew and a slew of 2.35 ns at one leaf (the tool's lines are kept in tools/top_log_excerpts.rst):

::

   [INFO CTS-0017]     Max level of the clock tree: 28.

The leaf with the 2.3 ns slew drove only ``u_lane1/clk``. A view written before the lane has its own tree shows the whole lane clock net at the pin, 5.80 pF, and the tree padded every other branch to match that leaf. Without the lanes on the tree it had 15 levels and 0.50 ns of skew, while a skew limit of 0.4 ns or no timing-driven balance changed nothing.

The CTS stage now puts a sg13g2_buf_16 beside each lane clock pin when the view gives that pin over 0.5 pF. With it the tree had 15 levels, 0.44 ns of skew and met setup by 1.039 ns and hold by 0.050 ns after repair (59 hold cells).

Tree against the routed lane's views
====================================

The routed lane's views give the clock pin 0.082 pF and an insertion delay (``max_clock_tree_path``) of 1.38 to 1.87 ns at the slow corner, so no buffer is added and the tree builder reaches the lane pins that much earlier:

::

   0.53         network latency u_lane0/clk
           3.59 network latency u_sample_buffer.g_bank[1].g_slot[0].entry[1][22]$_DFF_PP0_/CLK

The top's own registers spread from about 2.3 to 3.6 ns, because the tree runs from the root under ``clk_in`` in the north-west to the result port in the east column, around the lanes. Hold repair at the fast corner added 336 cells after the tree and 472 on the global routes, most of them on paths into the lanes, whose views now carry the lane's clock latency in their hold arcs.

.. list-table::
   :header-rows: 1

   * - Lane views
     - Levels
     - Latency (ns)
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Hold cells
   * - placed, no pin buffer
     - 28
     - 2.85 to 4.54
     - 
     - 
     - 
   * - placed, pin buffer
     - 15
     - 2.78 to 3.22
     - 1.039
     - 0.050
     - 59
   * - routed
     - 18
     - 1.21 to 3.38
     - 0.293
     - 0.100
     - 336

The figures are placement estimates with both corners loaded. The sign-off's ``clocks`` check passed all 15 items on the routed layout.
