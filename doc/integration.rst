=========================
Calendula-HPT integration
=========================

Calendula-HPT is a 3,070 x 3,070 um die in IHP SG13G2 with 60 wire-bonded pads in one ring, a seal ring and metal fill. It runs from one clock on ``clk_in``, 115 MHz or 130 MHz by part, receives eight serial ADCs on the west side, streams results on a 16-bit source-synchronous port on the east side and is configured over SPI on the north side. The core is 1,825.44 x 2,256.66 um in 597 rows, 4,119,397 um2 (``make signoff`` of commit b63803f, top whole sign-off). This is the outline that release 1.2's netlist gave, and it stays frozen (Calendula-HPT specification, section Floorplan, which also relates it to the 1,824.00 um of the sizing). The core holds two hardened ``tracker_lane`` blocks of 1,628.64 x 1,088.64 um, each placed from the same layout. Both levels carry spare cells for fixes in metal alone, and the register REV tells the base-layer and metal revision apart (section Spare cells and metal revision). The pins and registers are defined in the interface manual (Calendula-HPT interface), and every pad's number, cell and bond-pad centre is in the Pad list, which is generated from the final layout together with its bonding diagram.

Release 1.4 is one layout sold as a 115 MHz and a 130 MHz part. Its figures in this manual come from the four whole sign-offs of the working build at commit 88f4cda (``tracker_lane``, ``tracker_lane_130``, ``calendula``, ``calendula_130``) and from ``make checks-115`` and ``make checks-130`` on them, and each names its part where the two differ. Sections that still give release 1.3's figures say so: they come from ``make signoff`` of commit b63803f, whose lane and top differ from release 1.4's in placement and routing but not in floorplan, pads or function. A figure marked as an estimate rests on an abstract view of the lane or on the typical corner alone.

Release 1.3.1 is release 1.3 with one metal spin of the top: the register IRQ_CFG, which sets the level of ``irq`` that means asserted, built from spare cells with changes of Metal1 to Metal5 and their vias alone, and REV raised to 0x1301 (section Metal spins). Its lane, base layers, pins and pad ring are release 1.3's. Its own figures come from ``make signoff`` of commit 266ab13 on a fresh clone, which rebuilt release 1.3's layouts with final DEFs byte-equal to release 1.3's and then the spin, and each of them says so.

Supplies
========

The chip has two supply domains. The core domain feeds the logic, the SRAMs and the core side of every pad cell. The I/O domain feeds the drivers and receivers of the signal pads. Each supply has five pads, spread over the four sides.

.. list-table::
   :header-rows: 1

   * - Net
     - Domain
     - Nominal
     - Signed-off range
     - Pins
   * - VDD
     - core
     - 1.2 V
     - 1.08 to 1.32 V
     - 11, 15, 19, 22, 49
   * - VSS
     - core
     - 0 V
     -
     - 12, 16, 20, 21, 48
   * - IOVDD
     - I/O
     - 3.3 V
     - 3.0 to 3.6 V
     - 13, 17, 24, 45, 47
   * - IOVSS
     - I/O
     - 0 V
     -
     - 14, 18, 23, 44, 46

The ranges are those of the three sign-off corners: slow at 1.08 V, 3.0 V and 125 C, typical at 1.2 V, 3.3 V and 25 C, and fast at 1.32 V, 3.6 V and -40 C. The design sets no power-up order, and none was analysed. Two of the I/O supply pairs stand at either end of the result group on the east side.

Power
-----

Power was measured on the testbench's ``workload`` test, which runs the chip for 1.80 ms in the function mode, at the typical corner. Activity comes from a simulation without cell delays, so glitch power is left out. Each lane is counted with the figure of its own whole run, because the top sees it as a black box. The lane's run measures the lane's power on the ``workload`` test of ``lane_tb`` (section Sign-off), which runs for 0.94 ms with a pass every 8,984 cycles, as frames arrive in the chip. The figures are estimates, from the lane and top whole sign-offs of ``make signoff`` of commit b63803f.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Chip total
     - 59.06
   * - Two lanes, 19.25 mW each
     - 38.50
   * - Pad cells
     - 16.22
   * - Top clock network (tree, clock gates and delay buffers)
     - 2.07
   * - Top registers, spare flops included
     - 2.16
   * - Top combinational logic
     - 0.11
   * - Leakage of the top, of one lane
     - 0.004, 0.008

The workload takes 106.4 uJ. The run does not divide the pad power between VDD and IOVDD. Without the pad cells the chip takes 42.8 mW, about 36 mA from VDD at 1.2 V. The top's 38 spare flops take 0.234 mW of the top's register power (section Spare cells and metal revision).

Since release 1.2 the lanes gate the clocks of their occasional registers (specification, section Clocks, resets and modes). The lane's power splits as follows, by the sums of scripts/power_units.py over the lane run's power/instances.tsv, with the spare cells taken out of the units that hold them. The datapath's multipliers and their pipeline take most of it during passes. ``make power-idle`` gives the power of a stopped lane with its clock running, as a diagnosis outside the sign-off.

.. list-table::
   :header-rows: 1

   * - Part of one lane
     - Power (mW)
   * - Datapath registers (multipliers, pass pipeline, hold lines)
     - 6.92
   * - Synthesized logic (multipliers, sums, decode)
     - 4.21
   * - Clock tree
     - 3.55
   * - Repair, hold and port buffers
     - 0.89
   * - Input registers (configuration, sample, window fields)
     - 0.66
   * - Five SRAMs
     - 0.65
   * - Macro interface registers
     - 0.63
   * - Divider registers
     - 0.52
   * - Control registers, kept values among them
     - 0.50
   * - Spare cells (the clock pins of 63 spare flops)
     - 0.39
   * - BIST and window registers
     - 0.18
   * - Clock gates
     - 0.14
   * - Total
     - 19.25

Static IR drop of VDD and VSS was analysed by the sign-off with ideal supplies at the pads, without the pads' own current.

IOVDD and IOVSS carry only the pads' current, so ``make check-io-ir`` (scripts/io_ring_ir.py, part of ``make checks``) analyses them. The iovdd and iovss rings run through every pad, filler and corner cell on Metal3 to TopMetal2, and the script models each as a resistor chain from the kit's LEF shapes and sheet resistances, about 1.5 ohm around the die. The five IOVDD and five IOVSS pads feed it as ideal sources at their cell centres. Bond wires, the package and the path from a supply pad's bond pad to the ring are left out. Each pad draws an upper bound of its average current: its load (10 pF or 5 pF) switched at the pin's highest rate, the internal energy on iovdd of the kit's I/O Liberty (typical corner) at that rate, and its leakage. The rates follow from the design: ``clk_in`` rises at the clock frequency f, ``res_clk`` at f/2, the result pins at most at f/4, the ADC pins at f/8 and the SPI pins at their 10 MHz, while ``irq`` and ``bist_fail`` take a loose f/2. The check fails above 3% of 3.3 V, on an open ring and on any input it cannot read. The figures below come from ``make check-io-ir`` on the final top layout of commit 26de9e1 (release 1.5).

.. list-table::
   :header-rows: 1

   * - Part
     - Pad current, bound (into the loads)
     - IOVDD, worst drop
     - IOVSS, worst drop
     - Limit
   * - 115 MHz
     - 30.8 mA (21.4 mA)
     - 1.04 mV (0.031%) at ``u_pad_res_data6``
     - 0.97 mV (0.029%) at ``u_pad_res_data5``
     - 3%
   * - 130 MHz
     - 34.8 mA (24.2 mA)
     - 1.17 mV (0.036%) at ``u_pad_res_data6``
     - 1.09 mV (0.033%) at ``u_pad_res_data5``
     - 3%

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - Top
     - 0.734%
     - 1.036% (12.4 mV)
     - 1.5%
   * - Lane
     - 0.043%
     - 0.036% (0.43 mV)
     - 1.5%
   * - Sum of both levels (estimate, as ``make checks`` adds them)
     - 0.777%
     - 1.071%
     - 3%

Clocks
======

Every register and macro runs on ``clk``, which enters on ``clk_in``. The two other clocks are divided from it and leave the chip only. Registers that serve them use phase enables, so the design has one clock domain.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Edges
   * - ``clk``
     - ``clk_in``, input
     - 8.6956 ns (115 MHz part) or 7.6923 ns (130 MHz part) in function and BIST, 40 ns (25 MHz) in scan shift
     - rising edges clock the design (50% duty cycle assumed)
   * - ``adc_sclk``
     - ``adc_sclk``, output
     - 69.565 ns (14.375 MHz) or 61.538 ns (16.25 MHz), ``clk`` / 8
     - high for four ``clk`` cycles and low for four, first rising at the fourth functional edge after reset and free running from then on
   * - ``res_clk``
     - ``res_clk``, output
     - 17.391 ns (57.5 MHz) or 15.385 ns (65 MHz), ``clk`` / 2
     - result pins change at its falling edge and are sampled at its rising edge

The constraints reserve 0.3 ns of setup and 0.05 ns of hold uncertainty on every clock for jitter and skew, and derate cell and wire delays by 5% either way. The clock reaches the registers 2.90 ns (slow), 1.84 ns (typical) and 1.24 ns (fast) on average after the edge that the board's driver (sg13g2_buf_4, section Pad cells) launches into ``clk_in``, whose edge reaches the pin after 0.30 ns, 0.19 ns and 0.12 ns on the late path. The registers that serve the pins are clocked within 0.117 ns of that mean, and within 0.144 ns in scan shift (``make signoff`` of commit b63803f, top whole sign-off).

The forwarded clocks leave through their own registers and pad cells. Their delay from the rising edge at the ``clk_in`` pin to the edge at their own pin is given below for the early and the late path, each with the 5% derate (``make signoff`` of commit b63803f, top whole sign-off, path reports of the function mode). The board timing of both interfaces is referred to these pins, not to ``clk_in``.

.. list-table::
   :header-rows: 1

   * - Edge at the pin
     - Path
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``adc_sclk`` rising, after ``clk_in`` rising
     - early
     - 6.67
     - 4.07
     - 2.76
   * - ``adc_sclk`` rising, after ``clk_in`` rising
     - late
     - 7.43
     - 4.54
     - 3.07
   * - ``res_clk`` falling, after ``clk_in`` rising
     - early
     - 7.14
     - 4.25
     - 2.84
   * - ``res_clk`` falling, after ``clk_in`` rising
     - late
     - 7.90
     - 4.70
     - 3.14

Each lane's clock reaches its registers through 55 clock gates. The top reaches the lanes' clock pins on a branch of their own from the clock pad's net and delays each pin by one buffer (sg13g2_buf_16) after its tree, so that the lane's port registers meet the top's registers at the lanes (specification, section Top clock tree). The tree stage delays the clock of the ``res_clk`` flop by buffers (sg13g2_buf_4) in the same way, and the ECO stage takes out as many of them again as centre the result window on the routed wires; release 1.5's routed top netlist, which both whole sign-offs read, keeps none. A wrapper that instantiates the lane elsewhere must balance its clock pin in the same way. The lane's Liberty views give its tree's latest insertion delay, and the lane's port registers are clocked 0.19 ns (slow) to 0.05 ns (fast) earlier than that on average (``make checks`` of commit b63803f, clock tree check).

Reset
=====

``rst_n`` low resets every register at once, without a clock. Its release passes a two-stage synchronizer (``reset_sync``), so the first functional edge is the third rising ``clk`` edge after ``rst_n`` rises. ``clk_in`` must therefore run while reset is released. The pin is not filtered, and a glitch on it resets the chip. After reset the chip is stopped and the result pins are 0, as the interface manual gives in section Reset.

The synchronized reset reaches the reset pins of the top's registers through a buffer tree built after placement, and the lanes' ``rst_n`` pins through buffers of their own on the synchronizer's output (Calendula-HPT specification, section Clocks, resets and modes). The path from the pin to the synchronizer is bounded by one ``clk`` period.

.. list-table::
   :header-rows: 1

   * - Reset check
     - Recovery slack (ns)
     - Removal slack (ns)
     - Run
   * - Top registers, worst corner
     - 4.46 (slow)
     - 0.97 (fast)
     - ``make signoff`` of commit b63803f, top whole sign-off
   * - Lane registers from the lane's ``rst_n`` pin, worst corner
     - 2.85 (slow)
     - 0.50 (fast)
     - ``make signoff`` of commit b63803f, lane whole sign-off

In scan shift (``test_mode`` = 1) the synchronizer is bypassed and the pin drives the internal reset directly. In function and BIST, ``test_mode`` and ``scan_en`` must be held low.

ADC interface
=============

Each ADC k receives ``adc_sclk`` and ``adc_fsync`` and returns its serial data on ``adc_data[k]``. The ADC samples ``adc_fsync`` at the rising edge of ``adc_sclk`` and launches each frame bit after a rising edge. The chip captures each bit three ``clk`` cycles (26.1 ns in the 115 MHz part, 23.1 ns in the 130 MHz part) after the ``clk`` edge that raised ``adc_sclk``. The frame format is given in the interface manual (section ADC interface).

.. list-table::
   :header-rows: 1

   * - Requirement at the chip's pins
     - Value
     - Margin at sign-off
   * - ``adc_data`` valid after ``adc_sclk`` rises at its pin, earliest
     - 4.0 ns
     - 5.87 ns (both parts)
   * - ``adc_data`` valid after ``adc_sclk`` rises at its pin, latest
     - 14.0 ns
     - 4.13 ns (115 MHz part), 1.12 ns (130 MHz part)
   * - ``adc_fsync`` setup and hold at the ADC, around the ``adc_sclk`` rise
     - 5.0 ns each
     - 28.0 ns (115 MHz part), 24.0 ns (130 MHz part)
   * - Load on ``adc_sclk`` and ``adc_fsync``
     - 5 pF
     -

The data window includes the ADC's clock-to-output and the board's delay in both directions. ``adc_fsync`` is launched at the ``clk`` edge that lowers ``adc_sclk``, half an ``adc_sclk`` period ahead of the edge that samples it. The margins are the worst over the three corners in the function mode (working build of 88f4cda, whole sign-offs of ``calendula`` and ``calendula_130``). The capture stays three ``clk`` cycles after the edge that raises ``adc_sclk`` in both parts, so the late side shrinks by three times the shorter period. The worst data paths end at the lanes' scan inputs, which the top times by the lane's Liberty view, so the data margins are estimates. The flat timing check across both levels passes in every mode at the slow and fast corners at both periods (``make checks-115`` and ``make checks-130``, setup 0.450 and 0.375 ns).

Result port
===========

``res_data[15:0]``, ``res_valid`` and ``res_sof`` change only at the ``clk`` edge that makes ``res_clk`` fall, and the receiver samples them at the rising edge of ``res_clk``. Each of the 19 pins, ``res_clk`` included, drives 10 pF.

At the pins every data transition lies within 1.5 ns of the falling edge of ``res_clk``. The receiver therefore sees data stable for at least 7.2 ns (115 MHz part) or 6.2 ns (130 MHz part) before and after each rising edge of ``res_clk`` (half the period less the window), from which the board's skew between ``res_clk`` and the data traces must be taken.

.. list-table::
   :header-rows: 1

   * - Result window at the pins
     - Limit
     - Signed off
     - Pin and corner
   * - Latest transition after ``res_clk`` falls
     - 1.5 ns
     - 1.03 ns (0.473 ns margin)
     - slow
   * - Earliest transition before ``res_clk`` falls
     - 1.5 ns
     - 1.35 ns (0.152 ns margin)
     - slow

The window is set on one ``clk`` edge, so both parts have the same figures. These are those of the function and BIST modes (working build of 88f4cda, whole sign-offs of both top parts). They rest on the 30 mA pad cells driving 10 pF, which lies above the cells' own Liberty limit (section Pad cells).

SPI and status pins
===================

The SPI slave uses mode 0 at up to 10 MHz, with the transactions and registers of the interface manual. ``spi_sck``, ``spi_cs_n``, ``spi_mosi`` and ``sample_tick`` are asynchronous to ``clk`` and are oversampled through two-stage synchronizers. The path from each of these pins to its first synchronizer stage is bounded by one ``clk`` period, with at least 6.97 ns to spare (``make signoff`` of commit b63803f, top whole sign-off).

``spi_mosi`` passes a synchronizer of the same depth as ``spi_sck`` and is taken at the ``clk`` edge that first sees ``spi_sck`` high. It must therefore be stable from one ``clk`` period before each rising edge of ``spi_sck`` to two periods after it (8.7 ns and 17.4 ns at the pins in the 115 MHz part, 7.7 ns and 15.4 ns in the 130 MHz part). ``spi_miso`` changes within three ``clk`` cycles of the falling edge of ``spi_sck``, and reaches its pin within the following cycle, so it is valid at most 34.8 ns (115 MHz) or 30.8 ns (130 MHz) after that edge. At 10 MHz the host samples it 50 ns after the edge, which leaves 15.2 ns or 19.2 ns for the board and the host's setup. A rising edge of ``sample_tick`` is seen when the pin stays high and then low for at least two ``clk`` periods each. These figures follow from the design and are not checked by the sign-off, whose crossing check judges the synchronizers' structure only.

``irq`` and ``bist_fail`` are registered sticky flags. These two pins and ``spi_miso`` settle within the ``clk`` period that launches them, into 5 pF. Since release 1.4 their flops are clocked from the clock tree's root, about 1.7 ns ahead of the other registers, because each pad takes 3.8 ns into 5 pF at the slow corner. The table gives the margins of the function mode (working build of 88f4cda, whole sign-offs of both top parts).

.. list-table::
   :header-rows: 1

   * - Pin
     - Settles within the period, 115 MHz part
     - Settles within the period, 130 MHz part
     - Hold, fast corner
   * - ``spi_miso``
     - 2.62 ns to spare
     - 1.61 ns
     - 1.82 ns
   * - ``irq``
     - 2.68 ns
     - 1.67 ns
     - 1.76 ns
   * - ``bist_fail``
     - 2.55 ns
     - 1.54 ns
     - 1.81 ns

From release 1.3.1 the host chooses the level of ``irq`` that means asserted by IRQ_CFG[0] at 0x31 (interface manual, section Interrupt). At 0, after every reset, ``irq`` is active high as in earlier releases. A host that wants an active-low line, such as a wired-OR interrupt with a pull-up, writes IRQ_CFG with 0x0001 after each reset and before it unmasks the interrupt, because the pin is low from the start of reset until that write takes effect and one ``clk`` cycle more. The host can check for the register by reading REV (0x1301 in release 1.3.1, 0x1400 in release 1.4) or by reading IRQ_CFG back, since release 1.3 reads 0 there. After scan test the chip must be reset before IRQ_CFG is used, since the shift leaves it at any value. The pin's timing is unchanged by IRQ_CFG, because ``irq`` is still taken from the same register.

Scan test
=========

With ``test_mode`` and ``scan_en`` high and ``clk_in`` at 25 MHz, the eight scan chains shift from ``adc_data[7:0]`` to ``res_data[7:0]``. The tester must hold each scan input for 4 ns after the rising edge of ``clk_in`` and present it within 16 ns (40% of the cycle) of that edge. The scan outputs, ``adc_fsync`` and the result pins are valid within 24 ns of the edge, which leaves the tester 16 ns, and ``spi_miso``, ``irq`` and ``bist_fail`` within 30 ns. The chains are 1,407 to 1,409 flops long, 11,263 scan flops in all (``make checks`` of commit b63803f, on the netlists of its sign-off runs). The spare flops are in no chain (section Spare cells and metal revision).

Pad cells
=========

All signal pads are cells of the kit's sg13g2_io library. The supply pads are sg13g2_IOPadVdd, sg13g2_IOPadVss, sg13g2_IOPadIOVdd and sg13g2_IOPadIOVss, and sg13g2_Corner cells fill the corners.

.. list-table::
   :header-rows: 1

   * - Cell
     - Pins
     - Drive
     - Liberty limit at the pad, slow to fast
     - Board at sign-off
   * - sg13g2_IOPadIn
     - 16 inputs
     - 0.22 pF input capacitance
     - 3.5 ns input transition
     - driven by a sharp edge (sg13g2_buf_4)
   * - sg13g2_IOPadOut16mA
     - ``adc_sclk``, ``adc_fsync``, ``spi_miso``, ``irq``, ``bist_fail``
     - 16 mA
     - 2.10 to 6.50 pF
     - 5 pF
   * - sg13g2_IOPadOut30mA
     - ``res_data[15:0]``, ``res_valid``, ``res_sof``, ``res_clk``
     - 30 mA
     - 2.63 to 9.69 pF
     - 10 pF

The board loads lie above the output cells' Liberty capacitance limits at the slow and typical corners (and at every corner for the result group), though inside the range of their delay tables. The sign-off therefore holds the output pins' load to the table range and does not judge their slew. A board design should check the edge rates of these pins with its own model of the pad cells.

Spare cells and metal revision
==============================

Both levels carry clusters of spare cells, so that a later fix of a register bit and its next-state logic needs new metal and via masks only. Every cluster holds the same 16 cells in two rows about 25 um wide, and the chip holds 2,624 spare cells in all.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Inputs as built
   * - ``flop``
     - sg13g2_dfrbp_1
     - D and RESET_B low, CLK on the level's clock tree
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
     - none, each driving at most eight inputs of its own cluster

The clusters stand on a 130 um grid over each level's rows, with one more at the centre of each group where a fix is likeliest (specification, section Spare cells). Every placed standard cell lies within 150 um of a complete cluster, measured Manhattan from the cell's centre to the centre of each cluster cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Worst distance from a placed cell
     - Run
   * - ``tracker_lane``, each of the two
     - 63
     - 1,008
     - 137.22 um
     - ``make checks`` of commit b63803f, spare coverage on the routed DEF
   * - ``calendula``
     - 38
     - 608
     - 144.48 um
     - ``make checks`` of commit b63803f, spare coverage on the routed DEF

Spare instances are named ``spare_NNN_ROLE``, where NNN numbers the clusters of a level, and every spare is placed fixed. The ties, the combinational spares and the tie nets are dont_touch. The spare flops are not, because the clock tree must reach them. They are sinks of the lane's ``clk`` and of the top's clock behind its root, so a spare flop is ready for use with its clock. Each spare flop is held in reset with D and RESET_B tied low and stands outside every scan chain, so neither scan nor BIST tests the spares. Every spare output is left open. The two diodes of a cluster are connected to nothing, because a metal-only change cannot add a diode and a new route to a spare input may be long enough to need one.

The hand-off lists each level's spares as its final layout holds them, in tracker_lane_spares.txt and calendula_spares.txt (section Hand-off views). Each line gives the instance, its master, its placement origin x and y in um, its orientation, its cluster and its role. The lane's list is in the lane's own coordinates. ``u_lane0`` and ``u_lane1`` are placed unrotated with their origins at (758.40, 1,538.46) and (758.40, 408.24) um in the chip (top whole sign-off, layout/final.def).

The spares cost power. In the lane's whole sign-off they take 0.389 mW of each lane, all of it in the clock pins of the 63 spare flops, and in the top's whole sign-off 0.234 mW. The combinational spares draw leakage only.

Metal revision
--------------

REV (0x30) reads the base-layer revision 0x13 in bits 15:8 and the metal revision in bits 3:0, which is 0 in release 1.3 and 1 in release 1.3.1; release 1.4 reads base-layer revision 0x14 and release 1.5 0x15, both with metal revision 0 (interface manual, section Revision). Each metal revision bit i is set by a pair of tie cells placed side by side in the top, ``u_spi_regs.u_metal_revision.g_bit[i].u_low`` (sg13g2_tielo) and ``g_bit[i].u_high`` (sg13g2_tiehi). For 0 the bit's net is driven from the L_LO pin of ``u_low``. A spin sets the bit to 1 by moving that net to the L_HI pin of ``u_high`` beside it, which changes metal and via layers only. The RTL holds the value as ``METAL_REVISION`` in ``spi_regs``, and the spin changes that line with the tie (eco/metal_revision_rtl.patch), so that the equivalence checks compare like with like.

Every metal spin raises the metal revision, including a spin that changes only the lane. The tie pairs sit in the top, so such a spin also changes the top's metal. The lane is one layout placed twice, so a metal change to the lane's masks changes ``u_lane0`` and ``u_lane1`` alike, and both lanes get the same fix.

Metal spins
-----------

A metal spin is built and checked in the metal ECO stage of the flow, which starts from a copy of the released routed database of its level and leaves the release's own build alone. The stage, its patches and its configurations of release 1.3.1 stand on that release's commit 266ab13, since they are bound to release 1.3's databases. A spin of release 1.4 needs its own stage on release 1.4's databases. The change itself is a script of the stage (flow/metal/spin.tcl for release 1.3.1, flow/metal/lane.tcl for the lane's dry run), which edits the copy and routes the changed nets again (``make spin-top``, ``make metal-lane``). Changes to the RTL, the model and the cases are patches in eco/, applied to a copy of the sources, and the patched top is synthesized again with the release's settings for the equivalence checks. Each spin has its own sign-off configuration (signoff/calendula_rev1301.toml, signoff/tracker_lane_metal.toml), whose ``[frozen]`` table compares the spin with the released layout. It keeps the base layers, the ports, the pins and the outline, and the layers TopMetal1, TopMetal2, TopVia1 and TopVia2, and it counts the cells added, removed, resized or moved and the nets routed again. The strict antenna check runs on the spin's GDS (``make check-antenna-strict-spin``, ``make check-antenna-strict-lane-metal``).

Release 1.3.1 is the first metal spin of the top. It uses 14 spare cells of two clusters: cluster 036, the extra cluster at the SPI registers, for the write decode, the hold multiplexer and the IRQ_CFG flop, and cluster 018 for the read decode, the read multiplexer of bit 0 and the XOR that sets the polarity of ``irq``. REV bit 0 moves from its tielo to its tiehi. Four pins of release 1.3's cells change net, the rest of the netlist is as released, and no cell is added, removed, resized or moved (specification, section Metal spin 1.3.1). 45 nets were routed again, 35 of them planned and 10 neighbours that the router moved to make way, against a bound of 70, and no clock, reset-tree or host-output net moved (whole sign-off of the spin in ``make signoff`` of commit 266ab13). The masks that change are those of Metal1 to Metal5 and Via1 to Via4, and the metal fill of Metal2 to Metal4 near the new wires. Every front-end layer, Metal1 and Metal5 fill, TopMetal1, TopMetal2, TopVia1 and TopVia2 are unchanged (mask_list.txt of the hand-off). The spin's timing, power and IR drop are those of release 1.3 within 0.01 mW and a few ps, and every path into the spin's new connections has at least 1.14 ns of setup slack at the slow corner and 0.22 ns of hold slack at the fast corner (the spin's whole sign-off).

The lane's dry run of release 1.3 stays in the flow and is signed off in ``make signoff``, but not released: on a copy of the routed lane the input of the spare inverter nearest ``u_control`` joins the output of a control register nearby, and its own output stays open.

After the spin, clusters 036 and 018 are no longer complete, so the nearest complete cluster lies up to 195.36 um from some cells of the top, where release 1.3 had 144.48 um. The 150 um rule belongs to the base layers and is judged on release 1.3's layout. The spin's spare list marks its used cells (calendula_spares.txt of the release 1.3.1 hand-off, with a column ``used`` or ``free``).

Sign-off
========

Each level has its own whole sign-off run. The top sees each lane as a black box with the lane's LEF, Liberty views and GDS, and reads the lane's run for what lies inside it. Its levels check passes only if the lane's run has passed. The kit's pad cells, bond pads and SRAMs are checked as black boxes. From release 1.0.1 on, the lane's bench is ``lane_tb``, a self-checking testbench of the lane's ports, in every run of the lane, releases included. Its ``workload`` run starts a pass every 8,984 cycles, as frames arrive in the chip, and gives the lane's power. After the whole runs, ``signoff run --release`` runs at both levels on the same build, each in an output folder of its own. The spin and the dry run of section Metal spins have whole sign-offs of their own, whose frozen check compares them with the released layouts, and ``signoff run --release`` also runs on the spin.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Covers
   * - ``make signoff`` of commit 65113a5 (release 1.5), ``tracker_lane`` and ``tracker_lane_130``
     - PASS, 30 checks each
     - the lane as the 115 MHz and the 130 MHz part on one layout, each with its period, port budgets and goals
   * - ``make signoff`` of commit 65113a5, ``calendula`` and ``calendula_130``
     - PASS, 31 checks each
     - the chip as either part, each reading its own lane run and the lane's views
   * - ``signoff run --release`` of the top on the working build, whose final DEFs equal those of that clone, and of the lane on the build of commit 26de9e1, whose lane is the same
     - PASS, 30 checks each at the lane and 31 at the top
     - the release bars of each; mutants by the locked runs 27 of 30 at both levels, 17 and 18 of 20 in control
   * - project's own checks, ``make checks-115`` and ``make checks-130`` in ``make signoff`` of commit 65113a5
     - PASS
     - flat timing (setup 0.354 and 0.294 ns, hold 0.042 ns), the clock trees (top insertion 2.709 ns against 3.000 ns at the slow corner, boundary offset 0.031 ns), the IR sum, the I/O rails, chains, scan shift, utilization, spares, REV 0x1500 and IRQ_CFG with routed delays
   * - ``make signoff`` of commit b63803f, lane whole sign-off
     - PASS
     - the lane's bench ``lane_tb``, coverage and mutants, equivalence and gate-level simulation of the routed netlist, timing in three modes at three corners against the lane port budgets, electrical and clock checks, static IR drop, DRC without density, LVS, antennas, power and the comparison of its figures with the recorded ones (30 checks)
   * - ``make signoff`` of commit b63803f, top whole sign-off
     - PASS
     - the chip's bench, coverage and mutants, equivalence and gate-level simulation, timing of every pin in three modes at three corners with the lanes by their Liberty views, electrical and clock checks, static IR drop, DRC of the whole die with fill, seal ring and density, LVS, antennas, power, the levels check and the comparison of its figures with the recorded ones
   * - ``signoff run --release`` of the lane on the build of ``make signoff`` of commit b63803f
     - PASS
     - the checks of the lane whole sign-off, mutants judged on ``lane_tb``, DRC without the kit's extra rules
   * - ``signoff run --release`` of the top on the build of ``make signoff`` of commit b63803f
     - PASS
     - the checks of the top whole sign-off, DRC without the kit's extra rules
   * - ``make signoff`` of commit b63803f, whole sign-off of the lane's dry run (signoff/tracker_lane_metal.toml)
     - PASS
     - the checks of the lane whole sign-off on the changed lane, and the frozen check against the released lane
   * - ``make signoff`` of commit 266ab13, whole sign-off of release 1.3.1's spin (signoff/calendula_rev1301.toml)
     - PASS
     - the checks of the top whole sign-off on the spin against the patched sources, the chip bench's IRQ_CFG and revision cases as extra runs, the frozen check against release 1.3's top and the spin's goals (no cell added, removed, resized or moved, at most 70 nets routed again)
   * - ``make checks-spin`` in ``make signoff`` of commit 266ab13
     - PASS
     - the project's own checks on the spin's netlist (flat timing, clock trees, chains, scan shift, IR sum, utilization), the spin's spare list against release 1.3's, IRQ_CFG and ``irq`` at both polarities and REV read as 0x1301 with routed delays at the slow and fast corners, and the BIST and scan tests on the spin's netlist
   * - project's own checks, ``make checks`` of commit b63803f
     - PASS
     - the SRAM pin rule, chain lengths, scan shift of all eight chains, flat timing across both levels (setup 0.187 ns, hold 0.040 ns), the clock trees of both levels at the slow and fast corners (top insertion delay 2.739 ns, boundary offset 0.072 ns at the slow corner), the IR sum, the lane's utilization, the spare lists of every stage and the spare coverage of both levels, and REV read as 0x1300 on the final top netlist with routed delays at the slow and fast corners
   * - strict antenna check of the release's chip GDS, ``make check-antenna-strict`` in ``make signoff`` of commit b63803f
     - PASS
     - the kit's antenna deck with protection counted only from diffusion joined at or below each layer, over the whole chip with the lanes
   * - strict antenna check of the lane dry run's GDS, ``make check-antenna-strict-lane-metal``
     - PASS
     - the same deck on the changed lane
   * - strict antenna check of the spin's GDS, ``make check-antenna-strict-spin``
     - PASS
     - the same deck on release 1.3.1's chip
   * - ``make signoff`` of commit b63803f as one target from a clean build folder
     - PASS
     - the builds and whole sign-offs of both levels, ``make checks``, the clock-gate check, the BIST and scan tests on the routed netlists, both dry runs with their sign-offs, the REV read of the top dry run and the three strict antenna checks, in that order, stopping at the first step that fails
   * - ``make signoff`` of commit 266ab13 as one target from a clean build folder
     - PASS
     - the same builds, sign-offs and checks of both levels and of the lane's dry run, then the spin of release 1.3.1 with its whole sign-off, ``make checks-spin``, the mask list and the strict antenna checks of the chip, the lane dry run and the spin
   * - ``signoff run --release`` of the spin on the build of ``make signoff`` of commit 266ab13
     - PASS
     - the checks of the spin's whole sign-off at a release, where the extra IRQ_CFG and revision runs do not count

The figures of the whole runs are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, ``make signoff`` of commit b63803f
     - Top, ``make signoff`` of commit b63803f
   * - Worst setup-type slack at the slow, typical and fast corners, function and BIST (ns)
     - 1.359, 2.306 and 2.626
     - 0.227, 0.421 and 0.555
   * - Worst hold slack at the slow, typical and fast corners, function and BIST (ns)
     - 0.204, 0.112 and 0.053
     - 0.315, 0.218 and 0.118
   * - Worst setup and hold slack in scan shift (ns)
     - 14.226 and 0.053
     - 6.978 and 0.118
   * - Power at the typical corner (estimate)
     - 19.25 mW
     - 59.06 mW for the chip
   * - Static IR drop, VDD and VSS
     - 0.043% and 0.036%
     - 0.734% and 1.036%
   * - Mutants caught, all and control (bars 26 of 30 and 14 of 20)
     - 27 of 30 and 17 of 20 by ``lane_tb``
     - 27 of 30 and 19 of 20 by the chip's bench
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - Lane utilization by the sizing rule, on the floorplan
     - 48.5% (53% with 52 to 54% allowed)
     -

At the slow corner the lane's worst setup-type check is a register path of the datapath, from a multiplier's product register, and the top's is the late side of the result window. The sizing rule takes the floorplan's cells with their scan flops and 5% for hold cells against the lane's free area (Calendula-HPT specification, section Floorplan). The lane's outline was fixed at RTL freeze for a larger netlist, so the rule now gives less than its window, and the check passes the frozen outline with a note. In ``make checks`` of commit b63803f the utilization check also reports 51.2% once placed and 55.0% once routed, without judging them.

Not signed off
--------------

The whole sign-offs of release 1.5 and the project's own checks have no open items, and signoff/pending is empty. The rows below are limits of what the runs check.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - Lane utilization once placed and routed
     - 51.2% and 55.0%, reported and not judged
     - judged on the floorplan only
     - ``make checks`` of commit b63803f
   * - Output pad load and slew
     - 5 pF and 10 pF, slew not judged
     - 2.10 to 9.69 pF in the Liberty
     - ``make signoff`` of commit b63803f, top whole sign-off
   * - IR drop on IOVDD and IOVSS
     - 0.036% at most, from upper bounds of the pad currents, with ideal supply pads
     - bond wires and package left out
     - ``make check-io-ir`` in ``make signoff`` of commit 65113a5
   * - Power (estimate)
     - 59.06 mW, typical corner, no glitch power
     -
     - ``make signoff`` of commit b63803f, top whole sign-off
   * - Slow and fast parasitics
     - the nominal extraction with capacitance scaled by 1.12 and 0.88
     -
     - every run
   * - Multicycle paths of the ADC and result interfaces
     - not proved by the sign-off
     -
     - every top run
   * - SPI and ``sample_tick`` stability at the pins
     - derived from the design
     -
     - none
   * - Chip abstract LEF and pad list
     - generated from the signed-off DEF
     -
     - none
   * - Equivalence of the routed lane with the RTL
     - 294 of 13,756 compare points rest on 64 random runs of 20,000 cycles, not on proof
     -
     - ``make signoff`` of commit b63803f, lane whole sign-off
   * - Spare cells
     - not tested by scan or BIST, placement judged by the 150 um rule only and not by the routing room beside each cluster
     -
     - ``make checks`` of commit b63803f

The multicycle paths of the ADC and result interfaces are covered by the testbench instead. The ADC receiver asserts the capture phase of every bit, and the pad checker fails when a result pin or ``adc_fsync`` moves at any edge but a falling one of its clock.

Hand-off views
==============

``make handoff`` collects the views below into build/handoff/. It copies what the flow and the sign-off runs left and writes only the chip abstract, the pad list, the spare lists and the SDC. It stops when an input is missing, or when a view's hash does not stand in the report of the run that signed it off, which happens after any layout change until both runs are repeated. The folder also holds SHA256SUMS and the verdicts of both runs. ``HANDOFF_UNSIGNED=1`` hands off a changed layout for a trial and lists what differs in NOT_SIGNED_OFF. The views are those of the release's own layouts, never those of a dry run. ``make handoff-spin`` collects release 1.3.1's views in the same way into build/handoff_rev1301/, from the spin's layout and its whole sign-off: its GDS, DEF, netlists, parasitics and SDC, its spare list with the used cells marked, and the mask list, which gives every GDS layer of the spin as changed or unchanged against release 1.3 with the area that differs.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
     - Checked by
   * - Chip layout
     - calendula.gds
     - the routed top streamed with the kit's cells and the lanes' GDS, metal fill and seal ring (``finish-top``)
     - top whole sign-off: DRC and LVS
   * - Chip abstract
     - calendula.lef
     - flow/top/abstract.tcl on the top's final DEF, each signal pin on its bond pad in TopMetal2
     - no run
   * - Lane abstract
     - tracker_lane.lef
     - the lane's views (``views-lane``)
     - top whole sign-off: grid, routing and LVS at the lane's edge
   * - Lane timing, slow, typical and fast
     - tracker_lane_slow.lib, tracker_lane_typ.lib, tracker_lane_fast.lib
     - the lane's views, one corner a session, on the routed lane extracted with nominal rules
     - top whole sign-off: slack, and ``make checks`` flat timing
   * - Top netlists, without and with supply pins
     - calendula.v, calendula.pg.v
     - the top whole sign-off's layout folder
     - top whole sign-off: LVS, equivalence and gate-level simulation
   * - Lane netlists, without and with supply pins
     - tracker_lane.v, tracker_lane.pg.v
     - the lane whole sign-off's layout folder
     - lane whole sign-off: LVS, equivalence and gate-level simulation
   * - Top parasitics
     - calendula_slow_1p08V_125C.spef, calendula_typ_1p20V_25C.spef, calendula_fast_1p32V_m40C.spef
     - the top whole sign-off's parasitics folder
     - top whole sign-off: parasitics and slack
   * - Lane parasitics
     - tracker_lane_slow_1p08V_125C.spef, tracker_lane_typ_1p20V_25C.spef, tracker_lane_fast_1p32V_m40C.spef
     - the lane whole sign-off's parasitics folder
     - lane whole sign-off: parasitics and slack
   * - Top constraints
     - calendula_PART_MODE.sdc, PART 115mhz or 130mhz, MODE func, bist or shift
     - constraints/calendula.sdc as the timer reads it on the signed-off layout in that part and mode, with every clock propagated
     - top whole sign-off: SDC, constrained and exception checks; ``make handoff``: each copy timed alone at each corner
   * - Lane constraints
     - tracker_lane_PART_MODE_CORNER.sdc, CORNER slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C
     - constraints/tracker_lane.sdc as the timer reads it on the signed-off layout in that part, mode and corner, with the clock propagated and the port budgets' reference written as numbers
     - lane whole sign-off: SDC, constrained and exception checks; ``make handoff``: each copy timed alone
   * - Pad list
     - pads.csv
     - scripts/pad_list.py on the top's final DEF
     - no run
   * - Spare lists
     - tracker_lane_spares.txt, calendula_spares.txt
     - scripts/spare_list.py on each level's final DEF, in ``make handoff``
     - ``make check-spares``

Every SDC of the hand-off is standard SDC that the timer wrote (write_sdc) after reading the project's constraints, and it needs no other file. The lane's port budgets count from the clock's arrival at the lane register nearest the mean arrival at its registers, which the sign-off resolves at each corner, so the lane has one copy a corner. There the reference is written into each budget as a number, late in setup checks and early in hold checks as the timer takes it, and the first lines of the file name the register and give its early and late arrival. ``make handoff`` times every copy alone in OpenSTA, with no file of the sign-off command, on the sign-off's netlist and parasitics at each corner. It fails unless the worst setup and hold slacks of all paths, of the input paths and of the output paths are those of the project's constraints within 5 ps for the lane and 1 ps for the top, and the reference's mean arrival is the one that the sign-off resolved within 5 ps. ``make test-handoff-sdc`` shows the check failing on a lane copy whose budgets count from the ideal clock edge and on a copy that sources a file. The reason of each timing exception is given in the project's constraints and above, not in the copies. The chip's constraints model every input as driven by sg13g2_buf_4 and load the outputs as given above.

Earlier releases
================

Release 1.1 (commit e23d4b6) added the read-only LOST register at 0x26, which counts the events that set overrun and saturates at 0xFFFF (interface manual, section Lost frames). It was made by an ECO on the routed top of release 1.0.1, with the lane, the pins, the die, the pad ring and the pad list unchanged. Release 1.0.1 reads 0 at 0x26, and it does not set overrun for a frame that ends while run is 0. The hand-off views of release 1.1 come from ``make handoff-eco`` on its own commit, since main no longer holds its ECO stage.

Release 1.2 (commit 9144a79) was a full-layer revision with the function of release 1.1. It builds LOST from the RTL, and the lanes gate the clocks of their registers that load only now and then, which took the lane's workload power from 30.09 to 18.85 mW. Its pins, pad ring, pad list, die, lane outline and registers are those of release 1.1. Release 1.2 stays buildable from commit 9144a79.

The figures of both releases are in their records, runs/2026-12-23-release-1.1.rst and runs/2026-12-24-release-1.2.rst. Release 1.3 keeps the function, the pins, the pad ring, the pad list, the die, the lane outline and the core outline of release 1.2, and adds the spare cells and the register REV. Release 1.3 stays buildable from commit b63803f, and main still rebuilds its layouts.
