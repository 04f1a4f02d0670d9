=========================
Lane scan chain stitching
=========================

The lane's 4101 scan flops are stitched into four segments right after the first global placement, before any repair, so that repair buffers the new SCD nets and the later placement pulls the chains short. The flops are sorted by height and cut into four bands of equal count. Each band is walked in columns 20 um wide from the west edge, where ``scan_in`` enters, to the east edge, where ``scan_out`` leaves, up one column and down the next. The bands take the segments in the order of their ``scan_in`` pins from the bottom.

.. list-table::
   :header-rows: 1

   * - Segment
     - Flops
     - First flop
     - Last flop
   * - 0
     - 1025
     - ``smp_sample_q[14]``
     - ``u_datapath.phs_valid``
   * - 1
     - 1025
     - ``u_bist.macro_bist_addr[4]``
     - ``u_memory_port.word_dout[127]``
   * - 2
     - 1026
     - ``cfg_p0_q[4]``
     - ``u_memory_port.word_dout[253]``
   * - 3
     - 1025
     - ``cfg_noise_q[8]``
     - ``u_datapath.phs_data[2]``

The lane holds no synchronizer, so no segment can end on one. The RTL drives each ``scan_out`` from a tie cell through a buffer. That buffer is kept as the port's driver and now takes the segment's last flop, and the tie cell is removed once it has no load.

Placed timing, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Placement
     - Slow setup WNS (ns)
     - Slow hold WNS (ns)
     - Fast hold WNS (ns)
   * - without chains
     - 0.583
     - -0.564
     - -0.245
   * - stitched
     - 0.567
     - -0.561
     - -0.243

The chains cost 16 ps of setup. The hold misses are all at the SRAM inputs and are the same before and after, and the clock tree stage deals with them. The chains were not shifted in simulation, and the sign-off command does not trace them.
