=========================
Calendula-HPT integration
=========================

Calendula-HPT is a 3,070 x 3,070 um die in IHP SG13G2 with 60 wire-bonded pads in one ring, a seal ring and metal fill. It runs from one 115 MHz clock on ``clk_in``, receives eight serial ADCs on the west side, streams results on a 16-bit source-synchronous port on the east side and is configured over SPI on the north side. The core is 1,824.00 x 2,256.66 um in 597 rows (Calendula-HPT specification, section Floorplan), where release 1.0 had 1,823.52 x 2,252.88 um in 596 rows. The core holds two hardened ``tracker_lane`` blocks of 1,628.64 x 1,088.64 um, each placed from the same layout. The pins and registers are defined in the interface manual (Calendula-HPT interface), and every pad's number, cell and bond-pad centre is in the Pad list, which is generated from the final layout together with its bonding diagram.

Figures in this manual come from the whole sign-off runs of both levels and from the reports of those runs, and each figure names its run. Section Power and section Release 1.2 give release 1.2's figures. The other sections come from ``make signoff`` of commit 7039069, which is release 1.0.1, run as one target on a fresh clone with an empty build folder. Its lane and top whole sign-offs passed, and so did the project's own checks (``make checks``) that it runs after them. ``signoff run --release`` then passed at both levels on the same build. Release 1.0 (``make signoff`` of commit c09e0ff) and the runs before it are no longer the source of any figure. The runs are described in section Sign-off. A figure marked as an estimate rests on an abstract view of the lane or on the typical corner alone.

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

Power was measured on the testbench's ``workload`` test, which runs the chip for 1.80 ms in the function mode, at the typical corner. Activity comes from a simulation without cell delays, so glitch power is left out. Each lane is counted with the figure of its own whole run, because the top sees it as a black box. The lane's run measures the lane's power on the ``workload`` test of ``lane_tb`` (section Sign-off), which runs for 0.94 ms with a pass every 8,984 cycles, as frames arrive in the chip. The figures are estimates, from ``make signoff`` of commit 9144a79 on a fresh clone (release 1.2), lane and top whole sign-offs.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Chip total
     - 57.84
   * - Two lanes, 18.85 mW each
     - 37.69
   * - Pad cells
     - 16.22
   * - Top clock network (tree and gates)
     - 1.90
   * - Top registers
     - 1.92
   * - Top combinational logic
     - 0.11
   * - Leakage of the top, of one lane
     - 0.004, 0.008

The workload takes 104.1 uJ. The run does not divide the pad power between VDD and IOVDD. Without the pad cells the chip takes 41.6 mW, about 35 mA from VDD at 1.2 V.

Since release 1.2 the lanes gate the clocks of their occasional registers (specification, section Clocks, resets and modes). The lane's power splits as follows, by the sums of ``make power-units`` over the lane run's instances. The datapath's multipliers and their pipeline take most of it during passes. A stopped lane with its clock running takes about 2.6 mW (``make power-idle``, a diagnosis outside the sign-off).

.. list-table::
   :header-rows: 1

   * - Part of one lane
     - Power (mW)
   * - Datapath registers (multipliers, pass pipeline, hold lines)
     - 6.90
   * - Synthesized logic (multipliers, sums, decode)
     - 4.43
   * - Clock tree
     - 3.36
   * - Repair, hold and port buffers
     - 0.86
   * - Input registers (configuration, sample, window fields)
     - 0.67
   * - Macro interface registers
     - 0.63
   * - Divider registers
     - 0.51
   * - Control registers, kept values among them
     - 0.50
   * - Five SRAMs
     - 0.65
   * - Clock gates
     - 0.15
   * - BIST and window registers
     - 0.18
   * - Total
     - 18.85

Static IR drop was analysed with ideal supplies at the pads. The pads' own current is left out, and IOVDD and IOVSS are not analysed.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - Top
     - 0.717%
     - 1.013% (12.2 mV)
     - 1.5%
   * - Lane
     - 0.028%
     - 0.031% (0.37 mV)
     - 1.5%
   * - Sum of both levels (estimate, as ``make checks`` adds them)
     - 0.745%
     - 1.044%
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
     - 8.6956 ns (115 MHz) in function and BIST, 40 ns (25 MHz) in scan shift
     - rising edges clock the design (50% duty cycle assumed)
   * - ``adc_sclk``
     - ``adc_sclk``, output
     - 69.565 ns, ``clk`` / 8
     - high for four ``clk`` cycles and low for four, free running from eight cycles after reset
   * - ``res_clk``
     - ``res_clk``, output
     - 17.391 ns, ``clk`` / 2
     - result pins change at its falling edge and are sampled at its rising edge

The constraints reserve 0.3 ns of setup and 0.05 ns of hold uncertainty on every clock for jitter and skew, and derate cell and wire delays by 5% either way. The clock reaches the registers 2.83 ns (slow), 1.79 ns (typical) and 1.20 ns (fast) after ``clk_in`` on average, with at most 0.125 ns spread over the registers that serve the pins (``make signoff`` of commit 7039069, top whole sign-off).

The forwarded clocks leave through their own registers and pad cells. Their delay from ``clk_in`` at the pins, on the late path with the 5% derate, is given below (``make signoff`` of commit 7039069, top whole sign-off). The board timing of both interfaces is referred to these pins, not to ``clk_in``.

.. list-table::
   :header-rows: 1

   * - Edge at the pin
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``adc_sclk`` rising, after ``clk_in`` rising
     - 6.67
     - 4.07
     - 2.76
   * - ``res_clk`` falling, after ``clk_in`` rising
     - 6.84
     - 4.07
     - 2.73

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
     - 3.49 (slow)
     - 1.11 (fast)
     - ``make signoff`` of commit 7039069, top whole sign-off
   * - Lane registers from the lane's ``rst_n`` pin, worst corner
     - 1.19 (slow)
     - 0.24 (fast)
     - ``make signoff`` of commit 7039069, lane whole sign-off

In scan shift (``test_mode`` = 1) the synchronizer is bypassed and the pin drives the internal reset directly. In function and BIST, ``test_mode`` and ``scan_en`` must be held low.

ADC interface
=============

Each ADC k receives ``adc_sclk`` and ``adc_fsync`` and returns its serial data on ``adc_data[k]``. The ADC samples ``adc_fsync`` at the rising edge of ``adc_sclk`` and launches each frame bit after a rising edge. The chip captures each bit three ``clk`` cycles (26.1 ns) after the ``clk`` edge that raised ``adc_sclk``. The frame format is given in the interface manual (section ADC interface).

.. list-table::
   :header-rows: 1

   * - Requirement at the chip's pins
     - Value
     - Margin at sign-off
   * - ``adc_data`` valid after ``adc_sclk`` rises at its pin, earliest
     - 4.0 ns
     - 6.18 ns
   * - ``adc_data`` valid after ``adc_sclk`` rises at its pin, latest
     - 14.0 ns
     - 3.66 ns
   * - ``adc_fsync`` setup and hold at the ADC, around the ``adc_sclk`` rise
     - 5.0 ns each
     - 28.7 ns
   * - Load on ``adc_sclk`` and ``adc_fsync``
     - 5 pF
     -

The data window includes the ADC's clock-to-output and the board's delay in both directions. ``adc_fsync`` is launched at the ``clk`` edge that lowers ``adc_sclk``, half an ``adc_sclk`` period ahead of the edge that samples it. The margins are the worst over the three corners in the function mode (``make signoff`` of commit 7039069, top whole sign-off). The worst data paths end at the lanes' scan inputs, which the top times by the lane's Liberty view, so the data margins are estimates. The flat timing check across both levels (``make checks`` of commit 7039069) passes in every mode.

Result port
===========

``res_data[15:0]``, ``res_valid`` and ``res_sof`` change only at the ``clk`` edge that makes ``res_clk`` fall, and the receiver samples them at the rising edge of ``res_clk``. Each of the 19 pins, ``res_clk`` included, drives 10 pF.

At the pins every data transition lies within 1.5 ns of the falling edge of ``res_clk``. The receiver therefore sees data stable for at least 7.2 ns before and after each rising edge of ``res_clk`` (half the period less the window), from which the board's skew between ``res_clk`` and the data traces must be taken.

.. list-table::
   :header-rows: 1

   * - Result window at the pins
     - Limit
     - Signed off
     - Pin and corner
   * - Latest transition after ``res_clk`` falls
     - 1.5 ns
     - 1.25 ns (0.249 ns margin)
     - ``res_data[4]``, slow
   * - Earliest transition before ``res_clk`` falls
     - 1.5 ns
     - 0.56 ns (0.938 ns margin)
     - ``res_data[11]``, slow

These figures are those of the function and BIST modes (``make signoff`` of commit 7039069, top whole sign-off). They rest on the 30 mA pad cells driving 10 pF, which lies above the cells' own Liberty limit (section Pad cells).

SPI and status pins
===================

The SPI slave uses mode 0 at up to 10 MHz, with the transactions and registers of the interface manual. ``spi_sck``, ``spi_cs_n``, ``spi_mosi`` and ``sample_tick`` are asynchronous to ``clk`` and are oversampled through two-stage synchronizers. The path from each of these pins to its first synchronizer stage is bounded by one ``clk`` period, with at least 6.95 ns to spare (``make signoff`` of commit 7039069, top whole sign-off).

``spi_mosi`` passes a synchronizer of the same depth as ``spi_sck`` and is taken at the ``clk`` edge that first sees ``spi_sck`` high. It must therefore be stable from one ``clk`` period before each rising edge of ``spi_sck`` to two periods after it (8.7 ns and 17.4 ns at the pins). ``spi_miso`` changes within three ``clk`` cycles of the falling edge of ``spi_sck``, and reaches its pin within the following cycle, so it is valid at most 34.8 ns after that edge. At 10 MHz the host samples it 50 ns after the edge, which leaves 15.2 ns for the board and the host's setup. A rising edge of ``sample_tick`` is seen when the pin stays high and then low for at least two ``clk`` periods each. These figures follow from the design and are not checked by the sign-off, whose crossing check judges the synchronizers' structure only.

``irq`` and ``bist_fail`` are registered sticky flags. These two pins and ``spi_miso`` settle within the ``clk`` period that launches them, into 5 pF, with at least 0.81 ns to spare (``make signoff`` of commit 7039069, top whole sign-off).

Scan test
=========

With ``test_mode`` and ``scan_en`` high and ``clk_in`` at 25 MHz, the eight scan chains shift from ``adc_data[7:0]`` to ``res_data[7:0]``. The tester must hold each scan input for 4 ns after the rising edge of ``clk_in`` and present it within 16 ns (40% of the cycle) of that edge. The scan outputs, ``adc_fsync`` and the result pins are valid within 24 ns of the edge, which leaves the tester 16 ns, and ``spi_miso``, ``irq`` and ``bist_fail`` within 30 ns. The chains are 1,404 to 1,406 flops long (``make checks`` of commit 7039069, on the netlists of its sign-off runs).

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

Sign-off
========

Each level has its own whole sign-off run. The top sees each lane as a black box with the lane's LEF, Liberty views and GDS, and reads the lane's run for what lies inside it. Its levels check passes only if the lane's run has passed. The kit's pad cells, bond pads and SRAMs are checked as black boxes. From release 1.0.1 on, the lane's bench is ``lane_tb``, a self-checking testbench of the lane's ports, in every run of the lane, releases included. Its ``workload`` run starts a pass every 8,984 cycles, as frames arrive in the chip, and gives the lane's power. After the whole runs, ``signoff run --release`` was run at both levels on the same build, each in an output folder of its own.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Covers
   * - ``make signoff`` of commit 7039069, lane whole sign-off
     - PASS
     - the lane's bench ``lane_tb``, coverage and mutants, equivalence and gate-level simulation of the routed netlist, timing in three modes at three corners against the lane port budgets, electrical and clock checks, static IR drop, DRC without density, LVS, antennas, power and the comparison of its figures with the recorded ones
   * - ``make signoff`` of commit 7039069, top whole sign-off
     - PASS
     - the chip's bench, coverage and mutants, equivalence and gate-level simulation, timing of every pin in three modes at three corners with the lanes by their Liberty views, electrical and clock checks, static IR drop, DRC of the whole die with fill, seal ring and density, LVS, antennas, power, the levels check and the comparison of its figures with the recorded ones
   * - ``signoff run --release`` of the lane on the build of ``make signoff`` of commit 7039069
     - PASS
     - the checks of the lane whole sign-off (30 passed), mutants judged on ``lane_tb``, DRC without the kit's extra rules
   * - ``signoff run --release`` of the top on the build of ``make signoff`` of commit 7039069
     - PASS
     - the checks of the top whole sign-off (31 passed), DRC without the kit's extra rules
   * - project's own checks, ``make checks`` of commit 7039069
     - PASS
     - the SRAM pin rule, chain lengths, scan shift of all eight chains, flat timing across both levels (setup 0.242 ns, hold 0.095 ns), the clock trees of both levels at the slow and fast corners (top insertion delay 2.655 ns, boundary offset -0.090 ns at the slow corner), the IR sum and the lane's utilization

The earlier top whole sign-off (commit 57dbe31) was OPEN on its mutant bar and on the levels check. In ``make signoff`` of commit 7039069 the chip's bench catches 26 of the top's 30 mutants and the lane's run passes, so both checks pass. Release 1.0's lane release run failed its mutant bar because it judged the chip bench alone, which caught 25 of 30. The lane release run of release 1.0.1 passed, with ``lane_tb`` catching 27 of 30 mutants and 17 of 20 in control. The figures of the runs are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane, ``make signoff`` of commit 7039069
     - Top, ``make signoff`` of commit 7039069
   * - Worst setup-type slack at the slow, typical and fast corners, function and BIST (ns)
     - 1.194, 2.257 and 2.606
     - 0.249, 0.409 and 0.536
   * - Worst hold slack at the slow, typical and fast corners, function and BIST (ns)
     - 0.326, 0.193 and 0.104
     - 0.364, 0.215 and 0.125
   * - Worst setup and hold slack in scan shift (ns)
     - 14.153 and 0.104
     - 6.959 and 0.125
   * - Power at the typical corner (estimate)
     - 30.09 mW
     - 80.16 mW for the chip
   * - Static IR drop, VDD and VSS
     - 0.051% and 0.032%
     - 1.133% and 1.277%
   * - Mutants caught, all and control (bars 26 of 30 and 14 of 20)
     - 27 of 30 and 17 of 20 by ``lane_tb``
     - 26 of 30 and 18 of 20 by the chip's bench
   * - Line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - Lane utilization by the sizing rule, on the floorplan
     - 52.9% (53% with 52 to 54% allowed)
     -

Each release run gave the same figures as the whole run of its level, the RTL simulation time aside. At the slow corner the lane's worst setup-type check is the recovery of its registers from ``rst_n``, and the top's is the late side of the result window. The sizing rule takes the floorplan's cells with their scan flops and 5% for hold cells against the lane's free area (Calendula-HPT specification, section Floorplan). In ``make checks`` of commit 7039069 the utilization check also reports 54.3% once placed and 56.5% once routed, without judging them.

Not signed off
--------------

The sign-off has no open items, and its list of them (signoff/pending) is empty. The rows below are limits of what the runs check, and the last row gives how far ``make signoff`` ran as one target.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - Lane utilization once placed and routed
     - 54.3% and 56.5%, reported and not judged
     - judged on the floorplan only
     - ``make checks`` of commit 7039069
   * - Output pad load and slew
     - 5 pF and 10 pF, slew not judged
     - 2.10 to 9.69 pF in the Liberty
     - ``make signoff`` of commit 7039069, top whole sign-off
   * - IR drop on IOVDD and IOVSS, and the pads' own current
     - not analysed
     -
     - ``make signoff`` of commit 7039069, top whole sign-off
   * - Power (estimate)
     - 80.16 mW, typical corner, no glitch power
     -
     - ``make signoff`` of commit 7039069, top whole sign-off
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
   * - ``make signoff`` as one target from a clean build folder
     - ran to the end on a fresh clone in 1 h 58 min, through the builds and whole sign-offs of both levels, ``make checks`` and the BIST and scan tests on the routed netlists
     -
     - ``make signoff`` of commit 7039069

The multicycle paths of the ADC and result interfaces are covered by the testbench instead. The ADC receiver asserts the capture phase of every bit, and the pad checker fails when a result pin or ``adc_fsync`` moves at any edge but a falling one of its clock.

Hand-off views
==============

``make handoff`` collects the views below into build/handoff/. It copies what the flow and the sign-off runs left and writes only the chip abstract, the pad list and the per-mode SDC. It stops when an input is missing, or when a view's hash does not stand in the report of the run that signed it off, which happens after any layout change until both runs are repeated. The folder also holds SHA256SUMS and the verdicts of both runs. ``HANDOFF_UNSIGNED=1`` hands off a changed layout for a trial and lists what differs in NOT_SIGNED_OFF.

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
     - calendula_func.sdc, calendula_bist.sdc, calendula_shift.sdc
     - constraints/calendula.sdc with the mode set in the file
     - top whole sign-off: SDC, constrained and exception checks
   * - Lane constraints
     - tracker_lane_func.sdc, tracker_lane_bist.sdc, tracker_lane_shift.sdc
     - constraints/tracker_lane.sdc with the mode set in the file
     - lane whole sign-off: SDC, constrained and exception checks
   * - Pad list
     - pads.csv
     - scripts/pad_list.py on the top's final DEF
     - no run

The lane's constraints take their port budgets from the sign-off command's SDC library (/opt/signoff/sdc.tcl), which must be present where they are read. The chip's constraints model every input as driven by sg13g2_buf_4 and load the outputs as given above.

Release 1.1
===========

Release 1.1 adds the LOST register at address 0x26. It is read-only and counts the events that set overrun (STATUS[0]), saturating at 0xFFFF. A write of 1 to STATUS[0] clears it together with overrun. Its behaviour is specified in the interface manual (Calendula-HPT interface, section Lost frames).

Release 1.1 is the chip of release 1.0.1 changed by an ECO on its routed database. The lane is unchanged, and the pins, the die, the pad ring and the pad list stay the same. Release 1.0.1 reads 0 at 0x26, and it does not set overrun for a frame that ends while run is 0.

The other sections give release 1.0.1's figures. Release 1.1 is ``make signoff`` of commit e23d4b6 on a fresh clone, whose ECO top passed its whole sign-off and its release run, and where it differs the figures are these:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0.1
     - Run
   * - setup slack, worst mode and corner
     - 0.194 ns (slow corner, SPI read path through the LOST read multiplexer)
     - 0.249 ns
     - ECO top whole sign-off
   * - hold slack, worst mode and corner
     - 0.124 ns
     - 0.125 ns
     - ECO top whole sign-off
   * - static IR drop of the top
     - 1.133% VDD, 1.278% VSS
     - 1.133%, 1.277%
     - ECO top whole sign-off
   * - power, workload, typical corner (estimate)
     - 80.27 mW
     - 80.16 mW
     - ECO top whole sign-off
   * - flat setup and hold across both levels
     - 0.103 ns and 0.095 ns
     - 0.242 ns and 0.095 ns
     - scripts/flat_timing.tcl (``make checks-eco``)
   * - top clock insertion and boundary offset, slow corner
     - 2.673 ns and -0.099 ns
     - 2.655 ns and -0.090 ns
     - scripts/clock_tree.tcl (``make checks-eco``)
   * - scan chains
     - 1,406 to 1,408 flops, 11,253 scan flops
     - 1,404 to 1,406, 11,237
     - scripts/chain_lengths.py (``make checks-eco``)

The hand-off views of release 1.1 came from ``make handoff-eco`` on its commit e23d4b6 (main no longer holds the ECO stage), which takes the top's GDS, database, netlists and parasitics from the ECO top's sign-off run and the lane's from the lane's run.

Release 1.2
===========

Release 1.2 is a full-layer revision with the function of release 1.1. LOST is built from the RTL, and the lanes gate the clocks of their registers that load only now and then, which takes the lane's workload power from 30.09 to 18.85 mW. The pins, the pad ring, the pad list, the die, the lane outline and the registers are those of release 1.1, and the lanes behave the same at their ports. Section Power gives release 1.2's power. Where other figures differ from release 1.1, they are these, from ``make signoff`` of commit 9144a79 on a fresh clone and its ``make checks``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - lane setup and hold slack, worst mode and corner
     - 1.377 ns and 0.085 ns
     - 1.194 ns and 0.104 ns
   * - top setup and hold slack, worst mode and corner
     - 0.214 ns (result window, late side) and 0.071 ns
     - 0.194 ns and 0.124 ns
   * - result pins against ``res_clk``, slow corner
     - 0.214 ns late side, 0.797 ns early side
     - 0.249 ns and 0.938 ns (release 1.0.1)
   * - static IR drop of the top
     - 0.717% VDD, 1.013% VSS
     - 1.133% VDD, 1.278% VSS
   * - flat setup and hold across both levels
     - 0.199 ns and 0.051 ns
     - 0.103 ns and 0.095 ns
   * - top clock insertion and boundary offset, slow corner
     - 2.563 ns and 0.041 ns
     - 2.673 ns and -0.099 ns
   * - scan chains
     - 1,407 to 1,409 flops, 11,263 scan flops (4,106 a lane)
     - 1,406 to 1,408, 11,253
   * - lane cells after synthesis
     - 21,738
     - 26,112

The lane's clock now reaches its registers through 55 clock gates in place of one, and the top delays each lane's clock pin by three buffers after its tree, so that the lanes' port registers meet the top's registers at the lanes (specification, section Top clock tree). A wrapper that instantiates the lane elsewhere must do the same: the lane's Liberty views give the tree's latest insertion delay, and the lane's port registers are clocked about 0.1 ns earlier than that.
