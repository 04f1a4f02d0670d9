===========================
Calendula-HPT specification
===========================

Calendula-HPT tracks 64 harmonic bins on each of 32 ADC channels with a Kalman filter and streams every bin's phasor to a protection processor. It runs from one 115 MHz clock in IHP SG13G2. Eight four-channel ADCs deliver 24-bit samples at 12.8 kHz, a host configures the chip over SPI, and results leave on a 16-bit port at 57.5 MHz. The chip holds ten single-port SRAMs with BIST access, eight scan chains and a 60-pad ring. The pins, registers and lane ports are defined in doc/interface.rst.

The chip is built at two levels. ``tracker_lane`` is hardened once and placed twice, as ``u_lane0`` and ``u_lane1``. ``calendula`` holds the pad ring, the ADC receivers, the sample buffer, the result port, the SPI registers, the BIST controller and the two lanes.

Data flow
=========

Each bin k of a channel is an in-phase and quadrature state (I, Q), rotated every sample by its angle at the grid frequency. The sample is modeled as the sum of the in-phase terms of the 64 bins. The covariance of each bin is a symmetric 2 x 2 block (P11, P12, P22), so the measurement update of every bin uses one innovation and one reciprocal of the innovation variance per channel and sample.

When a frame is complete, both lanes start a pass over their 16 channels. A pass visits every bin of every channel once, in channel order and bin order. For each bin it reads the state word, the covariance word and the rotation pair, applies the measurement update, rotates the posterior to the next sample, adds the process noise and writes the prediction back. The posterior is the bin's phasor. While a channel's bins go by, the lane sums the predicted I terms (the predicted sample of the channel's next pass) and the predicted P11 terms (which, with R, form the next innovation variance S). Both are kept per channel, with a valid bit.

Kept values and priming
-----------------------

The kept values of a channel are valid only for the words they were computed from.

* A clear writes the reset state to every word (qn from the QN register) and sets each channel's kept values to a predicted sample of 0 and S = 64 P0 + R, valid.
* An accepted host write to a state or covariance word marks that channel's kept values invalid.
* A pass over an invalid channel is a priming pass for it. It applies no measurement update (both gains and the innovation are 0), rotates and writes back as usual, and leaves the channel's kept values valid at the pass end.
* In an output pass a priming channel still takes credits and sends its 64 phasors, which are then its states as read. Every output set therefore holds 6144 words.

Arithmetic
==========

All values are two's complement integers. ``sat(x, n)`` limits x to the signed n-bit range, ``clamp(x, lo, hi)`` to [lo, hi], and ``rsh(x, k)`` is ``(x + 2^(k-1)) >> k`` with an arithmetic shift (rounding half up).

Word fields
-----------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - sample z
     - 24
     - signed, ADC counts
   * - I, Q
     - 24 each
     - signed, ADC counts
   * - qn
     - 16
     - unsigned process noise, in covariance units
   * - P11, P22
     - 20 each
     - signed field, held in 0 to 2^19 - 1, covariance units
   * - P12
     - 20
     - signed, covariance units
   * - cos, sin
     - 16 each
     - signed, 1.0 = 16384 (Q2.14)
   * - R, P0
     - 16 each
     - unsigned, covariance units
   * - predicted sample y
     - 30
     - signed, kept per channel
   * - variance S
     - 26
     - unsigned, kept per channel, at least 1
   * - gains K1, K2
     - 20 each
     - signed, 1.0 = 2^18 (Q2.18)

The covariance unit is free. R, P0 and qn are given by the host in the same unit as P.

Channel start
-------------

For channel c with kept values y, S and valid bit v, and its sample z:

* e = sat(z - y, 25) if v is 1, else 0.
* L = the bit length of S (1 to 26), Sn = S << (26 - L), so that 2^25 <= Sn < 2^26.
* m = min(floor(2^48 / Sn), 2^23 - 1), a 24-bit unsigned reciprocal mantissa. Then 1/S is close to m / 2^(22 + L).

Per bin
-------

The 17 products of a bin use 25 x 20-bit signed multipliers. The first operand column below is the 25-bit one.

.. list-table::
   :header-rows: 1

   * - #
     - Product
     - 25-bit operand
     - 20-bit operand
     - Use
   * - 1
     - g1
     - m
     - P11
     - gain
   * - 2
     - g2
     - m
     - P12
     - gain
   * - 3
     - cc
     - cos - sin
     - cos + sin
     - double angle
   * - 4
     - cs
     - sin
     - cos
     - double angle
   * - 5
     - u1
     - e
     - K1
     - state update
   * - 6
     - u2
     - e
     - K2
     - state update
   * - 7
     - v1
     - P11
     - K1
     - covariance update
   * - 8
     - v2
     - P12
     - K1
     - covariance update
   * - 9
     - v3
     - P12
     - K2
     - covariance update
   * - 10
     - r1
     - I+
     - cos
     - state rotation
   * - 11
     - r2
     - Q+
     - sin
     - state rotation
   * - 12
     - r3
     - I+
     - sin
     - state rotation
   * - 13
     - r4
     - Q+
     - cos
     - state rotation
   * - 14
     - t1
     - D
     - C
     - covariance rotation
   * - 15
     - t2
     - P12+
     - S2
     - covariance rotation
   * - 16
     - t3
     - D
     - S2
     - covariance rotation
   * - 17
     - t4
     - P12+
     - C
     - covariance rotation

The bin's results follow from its read words (I, Q, qn, P11, P12, P22, cos, sin) in this order. In bin 0 the read Q, P12 and P22 are used as they are.

#. Gains: if the channel is valid, K1 = clamp(rsh(g1, L + 4), 0, 2^18) and K2 = sat(rsh(g2, L + 4), 20); otherwise both are 0.
#. Double angle: C = rsh(cc, 14), S2 = rsh(cs, 13).
#. State update: I+ = sat(I + rsh(u1, 18), 24), Q+ = sat(Q + rsh(u2, 18), 24). (I+, Q+) is the phasor.
#. Covariance update: P11+ = clamp(P11 - rsh(v1, 18), 0, 2^19 - 1), P12+ = sat(P12 - rsh(v2, 18), 20), P22+ = clamp(P22 - rsh(v3, 18), 0, 2^19 - 1).
#. State rotation: I' = sat(rsh(r1 - r2, 14), 24), Q' = sat(rsh(r3 + r4, 14), 24).
#. Covariance rotation, with D = P11+ - P22+ and A = P11+ + P22+: P11' = clamp(rsh(A * 2^14 + t1 - 2 t2, 15) + qn, 0, 2^19 - 1), P22' = clamp(rsh(A * 2^14 - t1 + 2 t2, 15) + qn, 0, 2^19 - 1), P12' = sat(rsh(t3 + 2 t4, 15), 20).
#. Bin 0 is the DC term and has no quadrature part: its Q', P12' and P22' are written as 0.
#. Write-back: the state word gets I' and Q' with qn masked off (a pass never writes qn), and the covariance word gets {4'b0, P11', P12', P22'}.
#. Sums: y_next is the sum of I' over the 64 bins and S_next is the sum of P11' plus R of the channel's port, set to 1 if it is 0. Both are exact (no saturation is needed, y fits 30 bits and S 26 bits).

Bin 0 is forced to a single real state because its angle is 0: with no path from Q to the sample, nothing would reduce its P22 while qn is added every sample, and a 20-bit P22 would overflow after 2^19 / qn samples. The innovation is kept at 25 bits because a phase reversal of a large fundamental gives a difference of nearly twice the sample range, which would wrap at 24 bits.

Lane schedule
=============

Each lane has MULT_COUNT multipliers (a parameter of ``calendula`` and ``tracker_lane``, 4 to 10). Each product is pipelined over three cycles: operands are registered, the 25 x 20 product is formed as two 25 x 10 partial products that are registered, and their sum is registered. Bins issue on a fixed grid of slots, one slot every T = ceil(17 / MULT_COUNT) cycles (5, 4, 3, 3, 3, 2, 2 for 4 to 10). The grid runs from reset and never shifts. A bin issues at the first cycle of a slot if the lane has a bin to issue, and in an output pass only if it holds a credit. A held lane skips whole slots.

A bin's products run under a static modulo schedule that is derived from MULT_COUNT when the design is elaborated: each product gets a fixed cycle offset from the bin's issue and a fixed multiplier, no two products of any bins in flight share a multiplier in one cycle, and each product starts once its operands are ready. The read of a bin takes the first cycle of its slot and its write-back a fixed later cycle W, with W not a multiple of T, so a lane read and a lane write never meet on one macro. Because bins alternate between the even and odd banks, each bank sees one read and one write every 2T cycles, and the rotation macro one read every T cycles. A window access takes a cycle in which its macro has no lane access.

The kept values of channel c are written when its last bin writes back. The reciprocal of a channel is computed by a sequential divider from its kept S while the previous channel's bins go by, and for channel 0 at the pass start.

Cycle 0 of a bin is the cycle in which its read is presented to the macros, and the read words are held in the first flops in cycle 2. A product that starts in cycle s has its operands registered at the end of cycle s and its result ready in cycle s + 3. The schedule is derived by taking the products in the order of the product table and placing each at the earliest cycle at which its operands are ready, on the lowest-numbered multiplier that is still free at that cycle modulo T. The table gives the start cycle and multiplier of each product for the smallest MULT_COUNT of each T.

.. list-table::
   :header-rows: 1

   * - Product
     - T = 5 (MULT_COUNT 4)
     - T = 4 (MULT_COUNT 5)
     - T = 3 (MULT_COUNT 6)
     - T = 2 (MULT_COUNT 9)
   * - 1 g1
     - 2, mult 0
     - 2, mult 0
     - 2, mult 0
     - 2, mult 0
   * - 2 g2
     - 2, mult 1
     - 2, mult 1
     - 2, mult 1
     - 2, mult 1
   * - 3 cc
     - 2, mult 2
     - 2, mult 2
     - 2, mult 2
     - 2, mult 2
   * - 4 cs
     - 2, mult 3
     - 2, mult 3
     - 2, mult 3
     - 2, mult 3
   * - 5 u1
     - 8, mult 0
     - 7, mult 0
     - 7, mult 0
     - 7, mult 0
   * - 6 u2
     - 8, mult 1
     - 7, mult 1
     - 7, mult 1
     - 7, mult 1
   * - 7 v1
     - 8, mult 2
     - 7, mult 2
     - 7, mult 2
     - 7, mult 2
   * - 8 v2
     - 8, mult 3
     - 7, mult 3
     - 7, mult 3
     - 7, mult 3
   * - 9 v3
     - 9, mult 0
     - 7, mult 4
     - 7, mult 4
     - 7, mult 4
   * - 10 r1
     - 14, mult 1
     - 12, mult 0
     - 11, mult 4
     - 11, mult 5
   * - 11 r2
     - 14, mult 2
     - 12, mult 1
     - 11, mult 5
     - 11, mult 6
   * - 12 r3
     - 14, mult 3
     - 12, mult 2
     - 12, mult 0
     - 11, mult 7
   * - 13 r4
     - 15, mult 0
     - 12, mult 3
     - 12, mult 1
     - 11, mult 8
   * - 14 t1
     - 15, mult 1
     - 12, mult 4
     - 12, mult 2
     - 12, mult 4
   * - 15 t2
     - 15, mult 2
     - 13, mult 0
     - 12, mult 3
     - 12, mult 5
   * - 16 t3
     - 15, mult 3
     - 13, mult 1
     - 12, mult 4
     - 12, mult 6
   * - 17 t4
     - 16, mult 0
     - 13, mult 2
     - 12, mult 5
     - 12, mult 7

With more multipliers at the same T, a few products start one cycle earlier (r3 at MULT_COUNT 7, r3 and r4 at 8, t2 at 10), while W and the phasor cycle stay as for the smallest count. The write command of a bin is at the macros in cycle W = 21, 18, 17 and 17 for T = 5, 4, 3 and 2, and its phasor leaves the lane (``phs_valid`` high) in cycle 13, 12, 12 and 12. A pass that is not held by credits takes about 1024 T + 60 cycles from ``smp_start`` to ``smp_done``. Most of the overhead is the reciprocal of channel 0, which takes longer for a small S because the divider normalizes S by one bit a cycle.

Bench figures
=============

The testbenches print these figures, each on a line ``FIGURE name value``. The chip's figures come from ``calendula_tb`` and the lane's from ``lane_tb``, which drives the lane's ports alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench
     - Meaning
     - Goal
   * - ``mbins_per_s``
     - chip
     - bins updated per microsecond over whole sample periods of the workload run (12.8 kHz ticks, D = 2)
     - at least 26.2
   * - ``latency_cycles``
     - chip
     - worst cycles from a frame's last bit at the west pad register to the first result word of either lane's first channel
     - at most 400
   * - ``bist_cycles``
     - chip
     - cycles from the BIST start write to done
     - at most 6,000
   * - ``pass_cycles``
     - lane
     - cycles from the edge that samples ``smp_start`` to the ``smp_done`` pulse, for a pass that credits do not hold, in the workload run
     - about 1024 T + 60
   * - ``mphasors_per_s``
     - lane
     - phasors sent per microsecond at 115 MHz over the output passes of the workload run, each counted from the edge that samples its ``smp_start`` to its ``smp_done``, with credits returned as that run returns them
     - at least 13.1, one lane's share of the 26.2 million bins a second that 32 channels need at 12.8 kHz

Memories
========

Each lane holds five macros, named alike in both lanes. The address of a state or covariance word is {channel[3:0], bin[5:1]} and the bank is bin[0]. The rotation address is {half, port[1:0], bin[5:0]}, where port is the local ADC port (channel[3:2]).

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word
   * - ``u_state0``, ``u_state1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - I[63:40], Q[39:16], qn[15:0]
   * - ``u_cov0``, ``u_cov1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 0[63:60], P11[59:40], P12[39:20], P22[19:0]
   * - ``u_rot``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - cos[31:16], sin[15:0]

A clear writes every address of the four banks in 512 cycles: I = Q = 0, qn = QN, P11 = P0, P12 = 0, P22 = P0 (0 in bin 0). SRAM read data drives its first flop directly, and only buffers sit between the last functional flop and any macro input. A_DLY is tied to 1 and A_BIST_CLK takes the same clock as A_CLK.

Memory BIST
===========

``bist_ctrl`` runs March C- on all ten macros at once through their BIST ports, with a solid background and all mask bits set: up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0). That is 10 operations a word and 5120 command cycles, plus the guard cycles of the lane mode change and the compare pipeline. The controller broadcasts one command stream to both lanes. Each lane registers it once, drives its macros' BIST pins through buffers, catches read data in the same first flops as in function, compares it in the next cycle and keeps a sticky fail flag for each macro.

A_BIST_EN has no timing arc in the Liberty views, so it is quasi-static by rule: it changes only while A_MEN and A_BIST_MEN have been low for two cycles and stay low for two more.

BIST clears tables valid when it starts, and after BIST every macro holds the March background, which is not a valid table, so run is refused until the host has cleared both lanes, reloaded qn and the rotation tables and set tables valid again.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - port ``clk_in``
     - 8.6956 ns (115 MHz part) or 7.6923 ns (130 MHz part) in func and bist, 40 ns in shift
     - every register and macro
   * - ``adc_sclk``
     - generated on port ``adc_sclk``, ``clk`` / 8
     - 69.565 ns or 61.538 ns
     - timing of the ADC pins
   * - ``res_clk``
     - generated on port ``res_clk``, ``clk`` / 2
     - 17.391 ns or 15.385 ns
     - timing of the result pins

All logic runs on ``clk``. The divided clocks leave the chip only, and the registers that serve them use phase enables. The SPI pins, ``sample_tick`` and ``rst_n`` are asynchronous and enter through ``sync_2ff`` or ``reset_sync``, so the design has one clock domain. Each lane gates its datapath clock (multipliers, pass pipeline, sums) with one ``clock_gate`` (sg13g2_slgcp_1), enabled while a pass or a clear runs, with ``test_mode`` as its test enable. Since release 1.2 the lane's wide registers that load only now and then have clock gates of their own, in place of load enables, so that a register takes a clock edge only in a cycle that loads it. Every gate has ``test_mode`` as its test enable, so scan shifts and captures through all of them. The enables are:

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Open in a cycle that
   * - ``u_clock_gate``
     - the datapath, the divider and the pass pipeline
     - runs a pass or a clear, has a bin in flight or a division running
   * - ``u_control.g_kept[c]``, c = 0 to 15
     - the kept prediction and variance of channel c (56 bits)
     - writes channel c's kept pair, at its last write-back or in the last 16 cycles of a clear
   * - ``u_datapath`` hold lines (``g_line`` of each ``lane_hold`` with stages, 24 at MULT_COUNT 4)
     - the stages of one hold line
     - is the slot phase at which the line loads, behind the datapath gate
   * - ``u_memory_port.g_word[m].u_address_gate``
     - A_ADDR of bank m
     - issues a clear, lane read, lane write or window access to bank m
   * - ``u_memory_port.u_state_data_gate``, ``u_cov_data_gate``
     - A_DIN and A_BM of the state pair or the covariance pair
     - issues a clear, a write-back or a window write to that pair
   * - ``u_memory_port.u_rot_address_gate``
     - A_ADDR of ``u_rot``
     - issues a rotation read or a window access to ``u_rot``
   * - ``u_memory_port.u_rot_data_gate``
     - A_DIN and A_BM of ``u_rot``
     - issues a window write to ``u_rot``
   * - ``u_memory_port.g_word[m].u_dout_gate``, ``u_rot_dout_gate``
     - the first flops after A_DOUT of one macro
     - follows a cycle with A_MEN and A_REN both high at that macro, or has the macros in BIST mode
   * - ``u_host.u_rdata_gate``
     - the window read data
     - catches a window word

A_DOUT changes only at a read, so a read-data flop that takes its clock only in the cycle after a read holds the same word as one that loads every cycle. Its gate has no logic on the data path, because a load enable would put a multiplexer between A_DOUT and the flop, which the SRAM rule forbids. In BIST the read-data flops take every clock while A_BIST_EN is high. That covers every BIST read, because A_BIST_MEN is low for two cycles on either side of each A_BIST_EN change, so the data of the last BIST read is caught before A_BIST_EN falls. The enables of the macro input registers are the same conditions that load them, so a macro's inputs hold still between its accesses. The control registers, the macro enables (A_MEN, A_WEN, A_REN), the lane's input registers, the read-done flags and the BIST compare stay on the ungated clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clock
   * - ``func``
     - test_mode = 0, scan_en = 0
     - ``clk`` 115 MHz
   * - ``bist``
     - test_mode = 0, scan_en = 0, BIST running
     - ``clk`` 115 MHz
   * - ``shift``
     - test_mode = 1, scan_en = 1, rst_n = 1
     - ``clk`` 25 MHz

The synchronized reset of the top reaches about 3,060 loads, the reset pins of the top's registers and a few gates. It is distributed by a buffer tree built after placement: the loads are split by location into groups of at most eight, the library's fanout limit, never across a gap of more than 50 um, and each group gets a buffer at its centre. The buffers are grouped by four in the same way up to one root, with a repeater every 400 um on longer branches. The tree's buffers are kept out of later repair, and hold repair may still add delay ahead of a reset pin. The lanes' ``rst_n`` pins are not part of the tree. Their port budget leaves the top 40% of the period, so they stay on the synchronizer's output net, and repair buffers the two wires for timing. Each lane builds the same kind of tree from its ``rst_n`` port over its 1,314 reset pins, with its buffers kept 32 um from the SRAMs (their 30 um halo and 2 um), because design repair left the lane's reset as a chain of 17 small buffers whose recovery slack fell under 1 ns once the clock gates of release 1.2 moved the mean clock arrival.

Scan
====

There are eight chains of mux-D scan flops on ``clk``. Chain k enters on ``adc_data[k]``, runs through segment k mod 4 of lane k / 4, then through top segment k, and leaves on ``res_data[k]``. The lane segment comes first because the RTL connects the lanes' ``scan_in`` to ``adc_data`` and their ``scan_out`` to the result pins' test-mode muxes, so the lanes' inputs stay as the RTL has them and only the top's own flops are inserted between a lane and its result pin. The top's flops are split into eight equal segments and each lane's into four, so the chain lengths differ by at most two flops. A lockup latch (sg13g2_dllrq_1), open while ``clk`` is low, joins each lane segment to its top segment. In test mode ``reset_sync`` passes ``rst_n`` straight through, so that shifting never resets the chip, and ``res_data[7:0]`` show the chain outputs.

Revision
========

From release 1.3 the host can tell mask sets and metal spins apart by the read-only register REV at 0x30 (interface manual, section Revision). The next fixes are meant to need only metal and via masks, so the metal field must be changeable on those layers alone.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Source
   * - 15:8
     - base-layer revision, 0x13
     - constant in ``spi_regs``, changed only with a full mask set
   * - 7:4
     - reserved, 0
     - constant
   * - 3:0
     - metal revision, 0
     - tie cells of ``metal_revision``, raised by every metal spin

Each metal revision bit i has a pair of tie cells, ``u_spi_regs.u_metal_revision.g_bit[i].u_high`` (sg13g2_tiehi) and ``g_bit[i].u_low`` (sg13g2_tielo), placed side by side. Both cells are present whatever the bit's value, and the bit's net is connected to the L_LO pin of the tielo for 0 or to the L_HI pin of the tiehi for 1. A later spin flips a bit by moving that connection from one pin to the other, which touches only metal and via layers. In the RTL the value is the constant ``METAL_REVISION`` in ``spi_regs``, so the matching source change is one line.

One output of every pair is open, and the other is a constant, so synthesis would remove the open cell and could fold the other into the read multiplexer as a constant. The cells' output nets carry a keep attribute in the RTL, and the synthesis script marks the eight cells and their nets dont_touch and stops when it does not find all of them. In the netlist each REV bit then enters the read multiplexer from the net of its tielo, and the four tiehi cells drive nets with no load. The top's floorplan stage marks the same cells and nets dont_touch before any repair, because design repair removes a tie cell whose loads a neighbouring tie cell can serve. The placement stage puts each tiehi beside its tielo, at the tielo's place after global placement, and fixes both, because the open tiehi has no connection that pulls it there.

The equivalence checks compare netlists against the RTL that instantiates the same kit cells. Both sides therefore take each bit from the same tie cell rather than from a constant of the source, and a spin that moves a connection and patches ``METAL_REVISION`` keeps the routed netlist and the RTL in step.

Spare cells
===========

Both levels carry clusters of spare cells, so that a later fix of a register bit and its next-state logic needs new metal and via masks only. A cluster holds the cells below, in two rows of about 25 um.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Inputs
   * - ``flop``
     - sg13g2_dfrbp_1
     - D and RESET_B low, CLK on the level's clock
   * - ``mux``
     - sg13g2_mux2_1
     - low
   * - ``xor``
     - sg13g2_xor2_1
     - low
   * - ``aoi``
     - sg13g2_a21oi_1
     - high
   * - ``buffer``
     - sg13g2_buf_4
     - high
   * - ``nand_0``, ``nand_1``
     - sg13g2_nand2_1
     - low
   * - ``nor_0``, ``nor_1``
     - sg13g2_nor2_1
     - low
   * - ``inv_0``, ``inv_1``
     - sg13g2_inv_1
     - high
   * - ``diode_0``, ``diode_1``
     - sg13g2_antennanp
     - unconnected
   * - ``tie_high``, ``tie_low_0``, ``tie_low_1``
     - sg13g2_tiehi, sg13g2_tielo
     - none, each driving at most 8 inputs of its own cluster

Instances are named ``spare_NNN_ROLE``, where NNN numbers the clusters of a level. Outputs are left open. The diodes are there because a metal-only change cannot add one, and a new route to a spare input may be long.

The clusters are inserted in the placement stage after the scan stitch (``flow/spares.tcl``), so that neither the scan swap nor the stitch sees them, and the spare flops stay plain flops outside every chain. Each spare flop is a sink of its level's clock tree (the lane's ``clk``, and at the top the net behind the clock root that reaches ``u_lane0/clk``), so the timer sees no unclocked register and a spare flop is ready for use with its clock. Its D and RESET_B are tied low, so it stays reset and toggles nothing but its clock pin. The combinational spares, the ties and the tie nets are dont_touch. The flops are not, because a dont_touch flop stops the tree builder. Every spare is FIRM, so no later stage moves it.

The clusters stand on a regular grid of 130 um over the extent of each level's rows. Each grid point moves to the nearest place where two stacked rows share the cluster's width without a fixed cell or a placement blockage. A point with no such place within one pitch is dropped, and one within half a pitch of a kept cluster merges with it. One more cluster goes to the centre of each group where a fix is likeliest: the lane's control (``u_control``), and the top's SPI registers (``u_spi_regs``) and result port (``u_result_port``). Every placed standard cell must lie within 150 um of a complete cluster, measured Manhattan from the cell's centre to the centre of each cluster cell that completeness needs. ``make check-spares`` checks this on each level's routed DEF and checks after each stage that no spare moved, changed cell or went missing.

Metal spin 1.3.1
================

Release 1.3.1 adds IRQ_CFG (interface manual, section Interrupt) to release 1.3's routed top from spare cells, with new wires on Metal1 to Metal5 and their vias alone, and raises the metal revision to 1. The lane is unchanged. The stage (``flow/metal/spin.tcl``) works on a copy of release 1.3's final top database. The RTL, model and case changes are patches that make applies to a copy of the sources, so the sources themselves stay those of release 1.3.

Synthesis keeps registers and the revision's tie nets by name, but not the combinational nets of the write decode or the read multiplexer. The stage therefore names the nets it taps in release 1.3's database and checks each one against the registers that its cone reaches, and it stops if a net is missing, has more than one driver or reaches other registers. The write of 0x31 is decoded from the existing decode of address bits 3 to 0 (``_00462_``, low when shift_in[19:16] is 0001) and the existing inverters of address bits 4 and 5. The read is decoded from the read multiplexer's decode of bits 3 to 0 (``_03447_``), copies of bits 4 and 5, and the read load condition (``net572``, low when a read loads the shift register). The write strobe already drives 8 loads, so it feeds a spare buffer, and the scan input of ``read_live``, which the strobe drove, moves to the buffer's output.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
     - Output net
   * - ``spare_036_buffer``
     - buffer
     - ``u_spi_regs.write_strobe``
     - ``irq_cfg_strobe``
   * - ``spare_036_nor_0``
     - NOR2
     - ``_00437_`` (not shift_in[20]), ``_00438_`` (not shift_in[21])
     - ``irq_cfg_address_high``
   * - ``spare_036_nor_1``
     - NOR2
     - ``_00462_``, ``u_spi_regs.shift_in[22]``
     - ``irq_cfg_address_low``
   * - ``spare_036_nand_0``
     - NAND2
     - ``irq_cfg_strobe``, ``irq_cfg_address_low``
     - ``irq_cfg_low_write_n``
   * - ``spare_036_nand_1``
     - NAND2
     - ``irq_cfg_address_high``, ``irq_cfg_strobe``
     - ``irq_cfg_high_write_n``
   * - ``spare_036_aoi``
     - NOR2 (A2 on its tie)
     - ``irq_cfg_high_write_n``, ``irq_cfg_low_write_n``
     - ``irq_cfg_write``
   * - ``spare_036_mux``
     - hold multiplexer
     - A0 ``irq_cfg``, A1 ``net266`` (shift_in[0]), S ``irq_cfg_write``
     - ``irq_cfg_next``
   * - ``spare_036_flop``
     - IRQ_CFG[0]
     - D ``irq_cfg_next``, RESET_B ``reset_tree_1_334398``, CLK unchanged
     - ``irq_cfg``
   * - ``spare_018_nor_0``
     - NOR2
     - ``_03447_``, ``net572``
     - ``irq_cfg_read_low``
   * - ``spare_018_nand_0``
     - NAND2
     - ``net3287`` (shift_in[5]), ``net313`` (shift_in[4])
     - ``irq_cfg_read_high_n``
   * - ``spare_018_nor_1``
     - NOR2
     - ``irq_cfg_read_high_n``, ``u_spi_regs.shift_in[6]``
     - ``irq_cfg_read_high``
   * - ``spare_018_nand_1``
     - NAND2
     - ``irq_cfg_read_low``, ``irq_cfg_read_high``
     - ``irq_cfg_read_n``
   * - ``spare_018_mux``
     - read bit 0
     - A0 ``irq_cfg``, A1 ``_03601_``, S ``irq_cfg_read_n``
     - ``irq_cfg_read_bit``
   * - ``spare_018_xor``
     - polarity
     - ``_04425_`` (pending interrupt), ``irq_cfg``
     - ``irq_cfg_pending``

Cluster 036 is the extra cluster at ``u_spi_regs`` and lies beside the write address registers. Cluster 018 is the grid cluster nearest the read shift register and the next-state logic of ``irq``. In cluster 036 a clock wire of the tree runs on Metal2 over the B pin of ``nand_1``, which is then reachable only on Metal1 from the A pin of ``nand_0`` beside it. Both pins therefore carry the write strobe, and the AND of strobe, address bits 4 and 5 and the low address bits is built as two NANDs joined by the a21oi. The same clock wire crosses ``nand_1`` in most clusters, because the spare flop's clock pin lies below it.

Four pins of release 1.3's cells move:

.. list-table::
   :header-rows: 1

   * - Pin
     - Leaves
     - Joins
   * - ``u_spi_regs.read_shift[0]`` D
     - ``_03601_``
     - ``irq_cfg_read_bit``
   * - ``rebuffer578`` A
     - ``_04425_``
     - ``irq_cfg_pending``
   * - ``_07637_`` B2 (REV bit 0 in the read multiplexer)
     - ``u_spi_regs.u_metal_revision.low[0]``
     - ``u_spi_regs.u_metal_revision.high[0]``
   * - ``u_spi_regs.read_live`` SCD
     - ``u_spi_regs.write_strobe``
     - ``irq_cfg_strobe``

The D net of the ``irq`` register is a 2.6 mm wire from the next-state logic beside the SPI registers to the register near the north-east corner, driven by an inverter pair (``rebuffer578``, ``rebuffer577``). The XOR goes ahead of that pair, so that the pair still drives the long wire, and the register's own D pin keeps its net. A read of 0x31 finds the old read value of bit 0 at 0, because the release's multiplexer reads 0 there, so the new multiplexer simply selects IRQ_CFG in that case.

The IRQ_CFG flop takes its reset from ``reset_tree_1_334398``, an upper net of the reset tree with three buffers on it, because every leaf net of the tree already drives 8 reset pins. That flop then sees the reset release about one buffer earlier than the leaves, which shortens its removal margin. The stage reports removal at the fast corner.

.. list-table:: Loads on the joined nets (fanout limit 8) and their span, the half perimeter of the pins' box, as an estimate of each new route
   :header-rows: 1

   * - Net
     - Loads before
     - Loads after
     - Span (um)
   * - ``u_spi_regs.write_strobe``
     - 8
     - 8
     - 139.7
   * - ``_00437_``, ``_00438_``
     - 1
     - 2
     - 127.5, 129.7
   * - ``_00462_``
     - 2
     - 3
     - 118.4
   * - ``u_spi_regs.shift_in[22]``
     - 5
     - 6
     - 243.3
   * - ``net266``
     - 6
     - 7
     - 207.2
   * - ``_03447_``
     - 3
     - 4
     - 29.5
   * - ``net572``
     - 5
     - 6
     - 96.3
   * - ``net3287``
     - 4
     - 5
     - 79.7
   * - ``net313``
     - 6
     - 7
     - 466.4
   * - ``u_spi_regs.shift_in[6]``
     - 1
     - 2
     - 93.1
   * - ``reset_tree_1_334398``
     - 3
     - 4
     - 99.5
   * - ``irq_cfg``
     - 0
     - 3
     - 106.2
   * - ``irq_cfg_strobe``
     - 0
     - 3
     - 85.9
   * - ``irq_cfg_pending``
     - 0
     - 1
     - 332.3
   * - ``irq_cfg_read_bit``
     - 0
     - 1
     - 84.2
   * - the other ten new nets, inside a cluster
     - 0
     - 1
     - 1.9 to 22.7

The stage joins and leaves 35 nets: 14 new nets, 13 existing signal nets, the reset net, the two REV bit 0 tie nets and the tie nets ``spare_036_low_0``, ``spare_036_low_1``, ``spare_036_high``, ``spare_018_low_0`` and ``spare_018_low_1``, whose spare inputs leave them. Each of these loses its wire and is routed again. The router may also move neighbours to make way. In the lane's dry run two such neighbours moved for two planned nets, and none in the top's dry run, so the spin's bound on rerouted nets is the planned 35 and one neighbour for each: 70. While the router works, every other wire is held as fixed, except the wires that cross a used spare, which are let go so that the spares' pins can be reached. Clock nets, the reset tree and the host outputs are never let go, and the stage stops if any of them moved, if a pin of a release 1.3 cell other than the four above changed net, or if a joined net drives more than 8 loads.

The 130 MHz grade
=================

Release 1.4 closes the chip at 130 MHz (7.6923 ns) in the function and BIST modes, with the function, pinout, die, both outlines, the macros, MULT_COUNT and the schedule of release 1.3.1. One layout is built with the flow's constraints at 7.6923 ns and signed off twice, as the 115 MHz part (``tracker_lane``, ``calendula``) and as the 130 MHz part (``tracker_lane_130``, ``calendula_130``), whose limits are the 115 MHz ones with every clock 13% faster. Each SDC takes the functional period from the variable ``CLK_PERIOD``, which each sign-off configuration and the flow set. Figures that depend on the period stand in each configuration: the lane's port budgets (40% and 60% of the period), the setup goals and the lane run that each top reads.

Margins
-------

The period is 1.0033 ns shorter. Release 1.3's sign-off figures, less that much for each period in a path, give the budget before any change:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack at 115 MHz
     - At 130 MHz
   * - lane, worst (a multiplier product register)
     - 1.359 ns
     - 0.355 ns
   * - SRAM clock to A_DOUT, 6.45 ns at the slow corner (6.77 ns with the late derate), into its first flop
     - at least 1.359 ns
     - at least 0.355 ns, and the macros alone bound the chip near 136 MHz
   * - ``spi_miso``, ``irq``, ``bist_fail`` within the launching period, into 5 pF
     - 0.86 ns
     - -0.14 ns
   * - ADC data, late side
     - 3.76 ns
     - 0.75 ns
   * - ``adc_fsync`` at the ADC
     - 28.8 ns
     - about 24.8 ns
   * - ``u_spi_regs.read_shift[0]`` D
     - 1.142 ns
     - 0.139 ns
   * - result window (same edge)
     - 0.227 ns
     - 0.227 ns

The goals of the 130 MHz part are a setup slack of at least 0.15 ns in the lane, at the top and in flat timing, in every mode. A single-cycle path at 130 MHz that meets 0.15 ns has 1.153 ns at 115 MHz, so the 115 MHz goals (1.0 ns in the lane, 0.15 ns at the top and flat) hold on the same layout. The lane's SRAM read path sits about 0.6 ns above the lane's goal. Latency, BIST and the result port's load are counted in cycles and keep their figures (69 of 400, 5,140 of 6,000 cycles), and a sample takes 10,156 cycles instead of 8,984. Power scales with the clock, to about 21.8 mW a lane and 66.8 mW for the chip against goals of 26.0 and 72.5 mW, and the top's IR drop to about 1.17%.

Paths fixed by design
---------------------

* Host outputs. Each of the three pads takes 3.8 ns into its 5 pF at the slow corner, and the tree's insertion is 3.1 ns, so no placement closes these pins within 7.39 ns. Their flops are clocked from the root buffer's net through one buffer of their own, about 1.7 ns ahead of the other registers, and are listed as clocked apart in the sign-off configuration. Their inputs come from nearby logic of ``spi_regs`` and ``bist_ctrl``, which keeps several nanoseconds after losing that lead, and hold repair pads the scan paths that leave them.
* Result window. Release 1.3's worst flat slack, 0.187 ns, was the late side of the result window at ``res_data[13]``, where placement had put an inverter pair between the result flop and its pin's drive buffer. It is a same-edge path whose slack does not depend on the period. Placement now leaves the forwarded pins out of its timing, since before the tree they miss by the whole pad delay and it chased them with such pairs, the result flops sit beside their multiplexers, and the res_clk flop lags the latest result flop by 0.25 ns (section Top clock tree).
* ``read_shift[0]`` and the paths across the lane boundary are ordinary register paths. They close by placement and repair at 7.6923 ns and need no change.
* The ADC capture phase stays at three ``clk`` cycles after the edge that raises ``adc_sclk``, so one RTL serves both parts and the receiver's assertion is unchanged.

Correlation
-----------

Every stage reads the platform's standard-cell Liberty, which the sign-off reads, and times vias at the technology LEF's resistance. On release 1.3's layouts the flow's top then agrees with the sign-off within 0.013 ns at every mode and corner and within 0.042 ns at the host outputs. The lane reads 0.055 to 0.111 ns pessimistic, from the router's extraction, which gives 2.0% more wire capacitance than the sign-off's on the same layout.

Size
====

MULT_COUNT is 4 (T = 5). The first synthesis at the slow corner gave a lane of 25,706 cells at MULT_COUNT 4, 27,867 at 5 and 30,763 at 6, and a top of 7,006 cells of its own, so the chip comes to about 58,400 cells at 4, the value nearest the planned 33,000. The kit has no full-adder cell, and a 25 x 20 multiplier takes about 2,150 cells, which is why the lane is close to twice its first estimate. At T = 5 a pass takes 5,180 cycles, so an output pass at D = 2 (about 12,300 cycles, paced by the port) and the next pass end about 480 cycles before the third frame of the pair.

The top gates the clocks of its wide storage (the sample bank slots, the result FIFO entries, the plain SPI registers and the window holding register) with 43 ``clock_gate`` instances, each with ``test_mode`` as its test enable and held open while reset is asserted. A hold multiplexer in front of each of these bits would cost two more cells a bit, about 6,000 cells in all.

Floorplan
=========

Lane
----

The lane is sized from its synthesized cell area. At MULT_COUNT 4 the netlist holds 408,365 um2 of standard cells, and swapping its 4,101 flops for scan flops adds 59,527 um2. With 5% for hold cells, the logic needs 491,000 um2, which at 53% utilization takes 926,956 um2 of free area. The four banks sit flush with the die edges in two rows, state banks along the north edge (R0, pins facing down) and covariance banks along the south edge (MX, pins facing up), with the banks of one parity stacked. The die width is two bank widths and the two 30 um halos between them, rounded down to the 0.48 um site grid: 1,628.64 um, which leaves 59.68 um between the banks of a row, closed by their halos. Each bank row takes a band of 191.34 um plus a 30 um halo toward the channel. ``u_rot`` stands at the channel's west end, clear of the west pins, and blocks its area with its halo. The channel is therefore (926,956 + rotation area with halo) / 1,628.64 = 646 um, and the die is 1,628.64 x 1,088.64 um (288 rows of 3.78 um), 1,773,003 um2. The floorplan holds 467,892 um2 of cells with the scan flops swapped in, which with 5% for hold cells is 52.7% of its free area of 932,238 um2. Clock tree, hold and repair cells take the routed lane to about 56%. This outline was fixed at RTL freeze and stays in release 1.2, whose clock gates replace about 4,400 load-enable multiplexers. The floorplan then holds 430,241 um2 with the scan flops, 48.5% of the free area with the hold share, and the routed lane about 54%. Inputs enter on the west edge and outputs leave on the east edge. Signals route on Metal1 to Metal5, and the lane's supply pins are its TopMetal1 straps.

Chip
----

The core outline follows from 53% utilization of the area that the lanes and their 10 um halos leave free. The two lanes take 3,655,496 um2 with their halos. The synthesized top logic with its flops swapped for scan flops is 232,407 um2, of which the result port is 52,536 um2 and the rest 179,871 um2. With 5% for hold cells it needs 460,429 um2 of free area at 53%. The core height is a whole number of 3.78 um rows: 288 for each lane, 11 (41.58 um) for the channel between them, the fewest that give 40 um, and 10 (37.80 um) for the margin above ``u_lane0``, the most that keep the die at 3,070 um. That is 597 rows or 2,256.66 um, so the core width is (3,655,496 + 460,429) / 2,256.66 = 1,823.90 um, which leaves 195.26 um for the columns beside the lanes. The rows of the columns outside the lanes' halos share that width in proportion to the cell area that each column holds once routed. The result port grows far more than the other logic in hold cells, repair and the pad drivers of the result pins: on the first routed layout of this core its cell area was 1.57 times its synthesized area, against 1.15 for the west column's logic. The west column, with the clock root, the ADC receivers, the sample buffer, the SPI registers, BIST and the reset synchronizer, is therefore 135.36 um wide, and the east column, with the result port, 60.00 um, which gives a core of 1,824.00 x 2,256.66 um (4,116,148 um2). The floorplan stage computes these figures from the netlist and the lane's LEF. The netlist of release 1.2 gave columns of 136.32 and 60.48 um, and the outline is frozen there: the core is 1,825.44 x 2,256.66 um, 4,119,397 um2, the area of the rows' bounding box, which is the core area that the sign-off reports. Later netlists keep this outline, and the floorplan stage prints the columns that they would need. Its lower edge lies on the row grid, 408.24 um above the die's.

The die is square and follows from the core. Each side outside the core needs 405 um: 70 um of seal ring, 70 um of bond pad, 180 um of pad cell and 85 um for the core ring and the pad wires. The taller core side sets the die at 2,256.66 + 2 x 405 = 3,066.66 um, rounded up to 3,070 um (9,424,900 um2). The pad ring alone would need 2,640 um, set by the 25 east pads at 80 um between two 180 um corners, so the die is limited by the core.

The lane's GDS carries no metal fill. The chip's fill covers the whole die inside the seal ring, the lanes included on Metal2 to Metal5, and keeps Metal2 to Metal4 off the SRAMs, so that every 800 um window meets the kit's 25% coverage rule.

Lane clock tree
---------------

The SRAMs are clocked about 0.5 ns ahead of their interface flops (0.47 to 0.70 ns measured). With balanced clocks the placed lane missed hold only at the SRAM inputs, by up to 0.56 ns at the slow corner, while the read path of ``u_rot`` was the slowest setup path. The lead takes most of the hold miss away and gives the same time to the read path, and the address and write paths into the macros have several nanoseconds to spare. The tree is built with the macro clock pins apart, and each macro then gets its own buffer from the net of the free tree whose arrival, less the lead, lies nearest the mean arrival at its interface flops. The flops behind each A_DOUT pin are placed just outside the SRAM halo, and the nets into and out of the macros are kept out of setup repair, so that only buffers and delay cells sit in front of a macro input and nothing between A_DOUT and its flop. Hold repair leaves 278 buffers and delay cells (3,513 um2) in front of the 1,292 macro inputs.

Top clock tree
--------------

The lanes' clock pins hang on a branch of their own from the clock pad's net. The tree stage puts a buffer (sg13g2_buf_16) for them on that net at the head of the channel west of the lanes, where their pins lie, and the tree builder, which then builds from the pad's net, replaces it and the floorplan's root buffer with a root of its own at that place. The lanes' pins are reached in four levels, 1.3 ns after the edge at ``clk_in`` at the slow corner, and the top's registers, which the tree balances against the lanes' insertion delay, stay within the project's limit of 3.0 ns of insertion delay after the clock pad.

The top's tree balances each lane's clock pin against the lane view's insertion delay, which is the lane tree's latest arrival. The port budgets of both levels count from the mean arrival at the port registers instead, and since release 1.2 the lane's clock gates put its port registers about 0.1 ns ahead of its latest registers. The lane's view session therefore writes the mean arrival at its 662 port registers for each corner, and after the tree is built each lane's clock pin gets delay buffers (sg13g2_buf_16), one at a time, until the port registers at that mean are clocked no earlier than the top's registers at the lanes, within 0.05 ns. The first layout with release 1.2's lanes had them 0.27 ns early, over the 0.26 ns limit of the boundary offset, and three buffers a lane brought that to 0.04 ns. Release 1.3's layout takes four a lane, for a boundary offset of 0.072 ns.

The result pins are timed against ``res_clk``, which the res_clk flop drives from a leaf of its own. That flop's clock pin gets delay buffers (sg13g2_buf_4) in the same way until it is clocked 0.25 ns after the latest of the 18 result flops, so that the late side of the window keeps its margin. Without them the late side kept 0.02 ns at the slow corner and the early side 0.90 ns, and clocked level with the latest result flop the first 130 MHz layout kept 0.0 and 1.2 ns. That count rests on the placement's wires, so the routed layout's ECO stage takes out as many of these buffers again, from the tree's side, as bring the window's late and early sides at the slow corner closest to each other, each buffer counted at its delay on the routed wires. Release 1.5's layout keeps none of its three. Each result flop behind a test-mode multiplexer (``res_data[7:0]``) is placed beside that multiplexer, and each result flop's other loads get a buffer of their own, so that the flop drives only the short wire to its pin's drive buffer.

The flops of ``spi_miso``, ``irq`` and ``bist_fail`` are clocked from the net of the tree's root buffer through one buffer of their own (sg13g2_buf_8), about 1.7 ns ahead of the other registers (section The 130 MHz grade).

Lane port budgets
-----------------

Every registered lane port is timed as one cycle shared between a register in the top and a register in the lane. The top's share holds its clock-to-output or setup, the route across the channel with its repeaters, and the skew between the two clock trees. An input therefore arrives at 40% of the period, which leaves the lane 60% for its port buffer, wire and first register, and an output must be ready at 40% of the period, which leaves the top 60% (an output delay of 60%). Both count from the mean clock arrival at the lane's registers. The early bound is 0.1 ns for inputs, a top register's fastest clock-to-output with no wire, and 0 ns for outputs, so that no help from the channel is assumed for hold. The reset input is timed like any other input and checked for recovery and removal at the flops. The same shares apply to the 40 ns period of the shift mode.

ECO plan
========

This section describes release 1.1, commit e23d4b6. From release 1.2 on, the LOST register is part of the RTL, the model and the chip bench, the chip is built from them through the flow of the earlier sections, and the ECO stage, its patches and its sign-off configuration are no longer part of the sources.

Release 1.1 adds the LOST register (interface manual, section Lost frames) to the signed-off chip of release 1.0.1 as an ECO. The RTL, constraints and flow of release 1.0.1 stay as they are. The changes to the RTL, the model and the testbench are patches in eco/, applied to a copy of the sources, and the ECO stage edits a copy of the routed top database of release 1.0.1. The lane does not change.

The RTL change is small. ``spi_regs`` gets a 16-bit saturating counter with its read address, and its overrun input becomes two event inputs, the ignored tick and the discarded frame, so that two events on one edge add 2. ``sample_buffer`` also signals a discarded frame when a frame that holds a bank ends while run is 0.

Method
------

The patched top is synthesized with the frozen settings. Every register, clock-gate, pad and lane input of the resynthesized netlist is then compared with the same input of the routed netlist of release 1.0.1, by simulating both netlists on the same 8,192 random values at every register, pad and lane output. Seventeen inputs change (the data inputs of the 16 SPI read shift registers, whose read multiplexer gains LOST, and of ``discard``), and the 16 LOST registers are new. The changed inputs take their new cones from the resynthesized netlist, and a node of a new cone whose values equal those of a routed net is taken from that net, so only new logic is added. Gates of the old cones that then drive nothing are removed. The sign-off's equivalence check proves the result against the resynthesized netlist, so a wrong match of two nets cannot pass unseen.

* The new registers are scan flops (sg13g2_sdfrbpq_1) and keep their synthesized names. Their clock and scan enable come from the nets of the nearest routed registers that have room under the fanout limit of 8 and carry the same function as in the resynthesized netlist, so that no new register hangs on a gated clock. The reset tree's leaves are all full, so two new buffers, of the tree's own type, feed their resets from the nearest tree net with room.
* Each of the eight chains takes two of the new registers, ahead of its register nearest to them, so the chains stay as balanced as the frozen stitch left them (1,406 to 1,408 flops).
* New cells are placed at the mean of the cells they connect to and legalized with every frozen cell locked. The rows of the channel between the lanes are full, so the cells whose connections centre there go to the nearest free rows, at the channel's west end.
* Repair may only touch what the edits changed: every other net and every frozen cell is held. Design repair runs on the placed cells, then design and timing repair on the global routes, where the new cones' long wires first show (the read multiplexer's worst path was 0.67 ns short at the slow corner), and design and timing repair once more on the extracted routed layout, where a kept flop's output net grew from under 300 fF to 529 fF. The last round keeps margins of 15% on slew and capacitance and 0.8 ns on setup, since the sign-off read the read multiplexer's worst path 0.6 ns slower than the stage's extraction. After each round the new cells are legalized, and the wires of every net with a new, moved or removed pin are destroyed and routed again. The filler cells are placed again, with their frozen names where they return unchanged.
* Fill, seal ring and GDS follow as for the frozen top.

Goals
-----

The sign-off configuration of the ECO holds these goals. They come from the plan of the edits and, for repair and routing, from development runs of the stage with its three repair rounds, before the ECO's whole sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Estimate
   * - cells_added
     - at most 520
     - 302 cells of the plan (284 gates, 16 registers and 2 reset buffers) and up to 218 repair buffers, of which the three rounds inserted 183 in development runs. Filler cells are not counted.
   * - cells_removed
     - at most 320
     - the 314 gates of the old cones that the plan finds driving nothing
   * - cells_moved
     - 0
     - frozen cells are locked through every legalization
   * - nets_rerouted
     - at most 2,400
     - about 1,020 nets whose pins change, and as many again whose wires the detailed router changes around them while it clears the violations of the new wires (2,164 in all in a development run)
