==================================
Closure of both levels at 130 MHz
==================================

The flow was run at 7.6923 ns (``CLK_PERIOD``) after the Liberty and via resistance were aligned with the sign-off (runs/2026-12-24-correlation.rst). Every stage of both levels takes about a minute at four threads, and the top's stream, fill and seal ring about 19 minutes, so each idea below was judged on the finish stage's extracted timing, which on release 1.3's top agreed with the sign-off within 0.013 ns.

Lane
====

The first build met the lane's goal with room: the finish stage read 0.640 ns of setup at the slow corner and 0.088 ns of hold at the fast corner, and the whole sign-off of ``tracker_lane_130`` gave 0.628 ns (a multiplier product register into ``p22p_q``, as at 115 MHz). No RTL change was needed. That run failed one check:

::

    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: net7977 on Metal3 at u_state1.u_macro/A_BIST_ADDR[2] (ratio 201.93, at most 200.00)

The router's own check after detailed routing found no violation. It reads each layer's ratio alone (188.1 on Metal3), while the sign-off adds the layers below (13.8 on Metal2). Raising the repair's ratio margin from 10% to 20% and to 40% changed nothing: the repair works on global routes, on which this net stood well under either margin, and the layout came out identical. The BIST address and strobes run from the BIST block along the whole SRAM strip, so each SRAM pin of these nets now gets a diode beside it (60 diodes). The next whole run passed ``antenna`` and gave SIGNOFF PASS.

.. list-table:: Lane, whole sign-off at 130 MHz
   :header-rows: 1

   * - Run
     - Setup, slow
     - Hold, fast
     - Power
     - Antenna
   * - first build
     - 0.628 ns
     - 0.064 ns
     - 22.12 mW
     - 1 net at 201.93
   * - with the SRAM BIST diodes
     - 0.637 ns
     - 0.054 ns
     - 22.09 mW
     - clean

Top
===

The top was rebuilt four times from its synthesis. The figures are the finish stage's, at the slow corner for setup and the fast corner for hold.

Run 1, the release 1.3 flow at 7.6923 ns, aligned:

::

    res_data[15] (output)                   8.34    8.92   -0.59 (VIOLATED)
    spi_miso (output)                       7.39    7.47   -0.08 (VIOLATED)
    irq (output)                            7.39    7.28    0.12 (MET)
    bist_fail (output)                      7.39    7.26    0.13 (MET)

The host outputs are as the plan's budget foretold: the tree's insertion (3.1 ns), the flop's clock to output (0.45 to 0.63 ns) and the pad into 5 pF (3.8 ns) fill the 7.39 ns that is left after uncertainty, and no placement of the flop changes that. Their three flops are now clocked from the net of the tree's root buffer through one sg13g2_buf_8 of their own, which puts them at 1.39 ns (``irq``, ``bist_fail``) and 2.45 ns (``spi_miso``, further from the root) instead of about 3.1 ns. The sign-off configuration lists them under ``timing.offset``. ``res_data[15]`` was a result flop driving its pad's drive buffer through an inverter pair (``rebuffer173``, an inv_1 with 73 fF, 0.58 ns), which timing-driven placement had added while the forwarded clocks carried no latency, so that every result pin seemed to miss by the whole pad delay. The same kind of pair stood on ``res_data[13]`` in release 1.3 and set its worst flat slack of 0.187 ns. Placement now leaves the forwarded pins out of its timing.

Run 2, with both changes:

::

    res_data[3] (output)                    8.37    9.60   -1.23 (VIOLATED)
    host output spi_miso, slow max: slack 1.044 ns

Without the pull of the result pins, placement left ``res_data[3]``'s flop far from its test-mode multiplexer: its output carried 190 fF and took 1.15 ns. Each result flop behind a multiplexer (``res_data[7:0]``) is now placed 15 um from it, and its other loads (the enable feedback and the next scan flop) get a buffer of their own, so that the flop drives only that short wire.

Run 3:

::

    res_data[0] (output)                    8.65    8.69   -0.04 (VIOLATED)
    res_data[8] (output)                    9.31   10.52    1.22 (MET)    (hold)

The window now had 0.0 ns on its late side and 1.2 ns on its early side. The res_clk flop had been delayed until it was clocked no earlier than the latest result flop. It is now delayed until it is clocked 0.25 ns after that flop, which moves margin from the early side to the late side.

Run 4, with the lane of the SRAM BIST diodes:

::

    extracted, slow max: worst slack 0.509 ns, total negative slack 0.000 ns
    extracted, fast min: worst slack 0.120 ns, total negative slack 0.000 ns
    host output spi_miso, slow max: slack 1.135 ns
    host output irq, slow max: slack 1.247 ns
    host output bist_fail, slow max: slack 1.399 ns
    res_clk flop: 4 delay buffers, clocked at 3.439 ns against 3.082 ns at the latest result flop

.. list-table:: Top, finish stage at 130 MHz, slack in ns
   :header-rows: 1

   * - Run
     - Worst setup
     - ``spi_miso``
     - ``irq``
     - ``bist_fail``
     - Window late
     - Window early
     - Hold
   * - 1
     - -0.588
     - -0.079
     - 0.115
     - 0.131
     - -0.588
     - 1.22
     - 0.101
   * - 2
     - -1.233
     - 1.044
     - 1.314
     - 1.499
     - -1.233
     - -
     - 0.105
   * - 3
     - -0.036
     - 1.207
     - 1.487
     - 1.525
     - -0.036
     - 1.22
     - 0.106
   * - 4
     - 0.509
     - 1.135
     - 1.247
     - 1.399
     - 0.51
     - 0.88
     - 0.120
   * - 6
     - 0.370
     - 1.600
     - 1.658
     - 1.532
     - 0.49
     - 0.89
     - 0.108

The whole sign-off of ``calendula_130`` on run 4's layout was stopped after its ``clocks`` check failed:

::

    FAIL  clocks       12 of 15 items passed
            fail slew/func/typ_1p20V_25C: 524.6 ps (at most 150), u_spi_regs.spi_miso$_DFFE_PP0P_/CLK; 2 of 3098 pins over

The three host-output flops do not sit together: ``spi_miso``'s lies near the west end of the SPI logic (704, 1841 um), the other two near the east edge (2405, 2332 and 2427, 2635 um), and the one buffer at their centroid drove 1.7 mm of clock wire to ``spi_miso``'s flop. Each flop now has its own sg13g2_buf_4 beside it on the root net.

Run 5 then read 0.115 ns at ``u_result_port.res_data[13]`` D, a result multiplexer path whose nand4_1 drove 66 fF to the result flop at the core's east edge (1.16 ns). The routed repair had stopped at its margin of 0.1 ns, under the 130 MHz goal of 0.15 ns. It now keeps 0.25 ns, and run 6 read 0.370 ns there.

::

    extracted, slow max: worst slack 0.370 ns, total negative slack 0.000 ns
    extracted, fast min: worst slack 0.108 ns, total negative slack 0.000 ns
    host output spi_miso, slow max: slack 1.600 ns
    host output irq, slow max: slack 1.658 ns
    host output bist_fail, slow max: slack 1.532 ns

``u_spi_regs.read_shift[0]`` D, which the plan's budget put at 0.139 ns, and the paths across the lane boundary closed without a change. The whole sign-offs of the four configurations follow in the release record.
