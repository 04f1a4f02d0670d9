================================================
Flow against sign-off on release 1.3's layouts
================================================

Before any 130 MHz run, the routed layouts of release 1.3 (the working build of ``make signoff`` of 266ab13, whose lane and top DEFs are byte-equal to release 1.3's) were timed in sessions of the router (flow/correlate.tcl, ``make correlate``) and compared with that build's whole sign-offs. Each session loads one mode and one corner, extracts with the platform's rules file, scales the capacitance by 1.12 (slow) or 0.88 (fast) as the sign-off does, and reads the level's SDC after the parasitics, since the lane's port budgets count from the mean clock arrival. scripts/correlation.py compares the worst setup and hold slack of each level, mode and corner and the nine host-output figures, and fails above 0.05 ns.

Causes
======

Two settings of the flow differed from the sign-off's.

- The flow read the kit's standard-cell Liberty (revision 0.1.4), and the sign-off reads the platform's (0.1.3). The newer file gives pin capacitances as ranges that the timer takes low on early paths (0.0893 against 0.1009 pF on one clock buffer's load).
- The platform's RC settings, which the place, clock-tree, route and repair stages of the top sourced, set Via1 to Via4 at 2 ohm, TopVia1 at 0.4 and TopVia2 at 0.22 ohm, a tenth of the technology LEF's 20, 4 and 2.2 ohm. ``set_layer_rc`` also writes the database's cut layers, so the top's extractions took the low values. The lane's wire estimates used 2 ohm vias as well.

"Before" is ``make correlate CORRELATE_LIBERTY=kit CORRELATE_VIAS=database`` (the Liberty and the database's via resistance as the release 1.3 stages left them), "aligned" is ``CORRELATE_LIBERTY=platform CORRELATE_VIAS=lef``. Synthesis (tools/), every stage of both levels (flow/lane/common.tcl, flow/lane/views.tcl, flow/top/setup.tcl with ``set_flow_rc``) now read the platform's Liberty and set the LEF's via resistance, so the aligned column is what the release 1.4 flow sees.

.. list-table:: Slack in ns, flow against the whole sign-off of release 1.3's layouts
   :header-rows: 1

   * - Level
     - Mode or output
     - Corner and check
     - Flow before
     - Flow aligned
     - Sign-off
     - Difference before
     - Difference aligned
   * - lane
     - func
     - slow setup
     - 1.060
     - 1.305
     - 1.359
     - -0.299
     - -0.055
   * - lane
     - func
     - slow hold
     - 0.197
     - 0.225
     - 0.204
     - -0.007
     - 0.021
   * - lane
     - func
     - fast setup
     - 2.516
     - 2.560
     - 2.626
     - -0.110
     - -0.066
   * - lane
     - func
     - fast hold
     - 0.046
     - 0.060
     - 0.053
     - -0.007
     - 0.007
   * - lane
     - bist
     - slow setup
     - 1.060
     - 1.305
     - 1.359
     - -0.299
     - -0.055
   * - lane
     - bist
     - slow hold
     - 0.197
     - 0.225
     - 0.204
     - -0.007
     - 0.021
   * - lane
     - bist
     - fast setup
     - 2.516
     - 2.560
     - 2.626
     - -0.110
     - -0.066
   * - lane
     - bist
     - fast hold
     - 0.046
     - 0.060
     - 0.053
     - -0.007
     - 0.007
   * - lane
     - shift
     - slow setup
     - 14.069
     - 14.114
     - 14.226
     - -0.156
     - -0.111
   * - lane
     - shift
     - slow hold
     - 0.196
     - 0.225
     - 0.204
     - -0.007
     - 0.021
   * - lane
     - shift
     - fast setup
     - 15.038
     - 15.082
     - 15.148
     - -0.110
     - -0.066
   * - lane
     - shift
     - fast hold
     - 0.046
     - 0.060
     - 0.053
     - -0.007
     - 0.007
   * - top
     - func
     - slow setup
     - 0.191
     - 0.229
     - 0.227
     - -0.036
     - 0.002
   * - top
     - func
     - slow hold
     - 0.310
     - 0.324
     - 0.315
     - -0.005
     - 0.008
   * - top
     - func
     - fast setup
     - 0.533
     - 0.555
     - 0.555
     - -0.023
     - -0.000
   * - top
     - func
     - fast hold
     - 0.107
     - 0.118
     - 0.118
     - -0.011
     - -0.001
   * - top
     - bist
     - slow setup
     - 0.191
     - 0.229
     - 0.227
     - -0.036
     - 0.002
   * - top
     - bist
     - slow hold
     - 0.310
     - 0.324
     - 0.315
     - -0.005
     - 0.008
   * - top
     - bist
     - fast setup
     - 0.533
     - 0.555
     - 0.555
     - -0.023
     - -0.000
   * - top
     - bist
     - fast hold
     - 0.107
     - 0.118
     - 0.118
     - -0.011
     - -0.001
   * - top
     - shift
     - slow setup
     - 6.983
     - 6.977
     - 6.978
     - 0.005
     - -0.001
   * - top
     - shift
     - slow hold
     - 0.310
     - 0.384
     - 0.371
     - -0.061
     - 0.013
   * - top
     - shift
     - fast setup
     - 8.010
     - 8.006
     - 8.006
     - 0.004
     - 0.000
   * - top
     - shift
     - fast hold
     - 0.107
     - 0.118
     - 0.118
     - -0.011
     - -0.001
   * - top
     - spi_miso
     - slow setup
     - 1.009
     - 0.941
     - 0.951
     - 0.058
     - -0.009
   * - top
     - spi_miso
     - fast hold
     - 2.371
     - 2.485
     - 2.483
     - -0.112
     - 0.003
   * - top
     - spi_miso
     - slow hold
     - 6.324
     - 6.460
     - 6.451
     - -0.127
     - 0.009
   * - top
     - irq
     - slow setup
     - 0.900
     - 0.823
     - 0.865
     - 0.035
     - -0.042
   * - top
     - irq
     - fast hold
     - 2.375
     - 2.466
     - 2.459
     - -0.084
     - 0.007
   * - top
     - irq
     - slow hold
     - 6.310
     - 6.414
     - 6.391
     - -0.081
     - 0.023
   * - top
     - bist_fail
     - slow setup
     - 1.133
     - 1.067
     - 1.076
     - 0.057
     - -0.010
   * - top
     - bist_fail
     - fast hold
     - 2.347
     - 2.447
     - 2.445
     - -0.097
     - 0.002
   * - top
     - bist_fail
     - slow hold
     - 6.255
     - 6.371
     - 6.362
     - -0.107
     - 0.008

The top now agrees within 0.013 ns at every mode and corner, and the host outputs within 0.042 ns (``irq`` setup at the slow corner), where seven figures were 0.058 to 0.127 ns apart before.

What stays apart
================

The lane's setup reads 0.055 ns (slow) and 0.066 ns (fast) below the sign-off in ``func`` and ``bist``, and 0.111 ns in ``shift``, the flow being the more pessimistic. The session was repeated from the DEF instead of the database, with the sign-off's LEF files, and gave the same figures, so the layouts read alike. The difference is the extraction: on the same DEF the router's extraction gives 2.0% more wire capacitance in total than the sign-off's (334.55 against 327.93 pF, summed over the 29,382 nets at nominal), and 4.8% more on the median net. The lane's worst path (a multiplier product register into ``p22p_q``) carries that as 1% more delay in each of about 30 cells. The shift figure is a port path, whose budget counts from the mean clock arrival: the sign-off's helper picks a reference register 0.096 ns later on its lighter wires. The difference is left as it stands, on the safe side, and listed in the README. The hold figures agree within 0.021 ns.

The lane's own stages still time routed wires with the router's extraction command (flow/lane/finish.tcl, flow/lane/views.tcl); the correlation sessions use the same rules file through ``extract_parasitics -ext_model_file``, as the top's stages do.

On release 1.4's layout
=======================

The same sessions on the working build of 88f4cda at 7.6923 ns, against the whole sign-offs of ``tracker_lane_130`` and ``calendula_130`` (``make correlate CORRELATE_SIGNOFF_LANE=build/signoff/tracker_lane_130/report.json CORRELATE_SIGNOFF_TOP=build/signoff/calendula_130``), put 30 of the 33 figures within 0.05 ns, the nine host-output figures within 0.016 ns. Three stay apart, each with the flow the more pessimistic:

* The lane's ``shift`` setup at the slow corner reads 0.144 ns low, a port path whose budget counts from the mean clock arrival, as on release 1.3's layout.
* The top's setup at the slow corner in ``func`` and ``bist`` reads 0.370 ns against 0.473 ns. The flow's worst path ends at ``u_result_port.res_data[13]`` D, which the sign-off times at 0.478 ns. On it a nand4_1 drives 66 fF with a slew of 1.2 ns at its output. The path was not traced further, so which term differs is not known. The sign-off's own worst path is the late side of the result window, 0.473 ns.

Both are left, on the safe side, and listed in the README.
