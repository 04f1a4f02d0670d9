==================
Calendula-HPT test
==================

Calendula-HPT is tested through two structures. Memory BIST runs March C- on all ten SRAM macros at once, five in each ``tracker_lane`` block, and is started and read over SPI. Eight mux-D scan chains hold the chip's 11,263 scan flops (release 1.2; 11,237 in release 1.0.1) and are shifted from ``adc_data[7:0]`` to ``res_data[7:0]``. Pins, registers and the run, clear and BIST rules are defined in the interface manual (Calendula-HPT interface), and the BIST controller and the chain order in the specification (Calendula-HPT specification, sections Memory BIST and Scan).

The sequences below are those of the test-engineering scripts, which drive the pins as a tester does and run on the routed netlists of both levels. Figures in this manual come from ``make bist-test`` and ``make scan-test`` in ``make signoff`` of commit 7039069 (release 1.0.1), on the layouts that its whole sign-off runs passed. Release 1.1 changes the chains, and its figures are in section Release 1.1.

Test pins
=========

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
     - BIST
     - Scan shift
   * - ``clk_in``
     - 115 MHz
     - 115 MHz
     - 25 MHz
   * - ``rst_n``
     - low pulse, then 1
     - low pulse, then 1
     - 1
   * - ``test_mode``
     - 0
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 1
   * - ``adc_data[7:0]``
     - ADC serial data
     - 0
     - scan inputs of chains 0 to 7
   * - ``res_data[7:0]``
     - result word, bits 7 to 0
     - not strobed
     - scan outputs of chains 0 to 7
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - host access
     - BIST start and status reads
     - 0, 1 and 0
   * - ``spi_miso``
     - read data
     - read data
     - not strobed
   * - ``bist_fail``
     - 0
     - OR of the ten fail flags once BIST is done
     - not strobed
   * - ``irq``
     - enabled status bits
     - BIST done, with IRQ_EN[6] set
     - not strobed
   * - ``sample_tick``
     - frame request
     - 0
     - 0

In test mode the reset synchronizer passes ``rst_n`` straight through, and ``rst_n`` must stay 1 while the chains shift, because a low level resets every flop of the chains. ``res_data[15:8]``, ``res_valid``, ``res_sof``, ``bist_fail``, ``irq`` and ``spi_miso`` come from flops in the chains during a shift and toggle with the shifted data.

Memory BIST
===========

Tester timing
-------------

The tester cycle is one ``clk_in`` period of 8.6956 ns. Inputs change at 50% of the cycle, on the falling edge of ``clk_in``, and outputs are strobed at 90%. SPI runs in mode 0 with 12 tester cycles a bit, 6 with ``spi_sck`` low and 6 high (9.58 MHz). A transaction keeps ``spi_cs_n`` low for 6 cycles before the first rising edge of ``spi_sck`` and 6 after the last falling edge, and then high for 6 cycles, so each takes 306 cycles. ``spi_mosi`` changes at the start of each low half, and ``spi_miso`` is strobed in the last cycle of the low half of each of the 16 data bits.

The first 16 cycles hold ``clk_in`` low with ``rst_n`` low, so that the simulated netlist settles from its unknown power-up state before the first clock edge. A tester may run the clock from the start.

Sequence
--------

The sequence is the same for a good chip and a failing one, and only the expected values of BIST_FAIL and ``bist_fail`` differ. The expected BIST_FAIL of a good chip is 0x0000 and ``bist_fail`` stays 0.

.. include:: test_bist_sequence.rst

The polling step repeats the STATUS read until BIST done (bit 6) reads 1. BIST takes 5,140 cycles, which are the 5,120 March commands and 20 cycles to start, to enter and leave the lanes' BIST mode, to drain the compare and to set BIST done, so done is seen at the 17th read. BIST_CYCLES must not exceed 6,000, and 30 reads (9,180 cycles) bound the polling. Each poll that still finds BIST running also checks that ``bist_fail`` was 0 at the start of that read.

BIST clears tables valid (STATUS bit 13) when it starts and leaves every macro holding the March background. The chip can track again only after the host has cleared both lanes, reloaded qn and the rotation tables and set tables valid.

Status registers
----------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - STATUS (0x03)
     - 6, BIST done
     - sticky, set when BIST finishes and cleared by writing 1
   * -
     - 10, BIST running
     - live, from the accepted start to done
   * -
     - 3, BIST refused
     - sticky, a start while the chip was not stopped
   * -
     - 13, tables valid
     - live, cleared by the BIST start
   * - BIST_FAIL (0x20)
     - 9 to 0
     - fail flag of each macro, valid once BIST done is set
   * - BIST_CYCLES (0x21)
     - 15 to 0
     - cycles from the start write to done

.. list-table::
   :header-rows: 1

   * - BIST_FAIL bit
     - Lane
     - Macro
     - Kind
   * - 0, 1
     - ``u_lane0``
     - ``u_state0``, ``u_state1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - 2, 3
     - ``u_lane0``
     - ``u_cov0``, ``u_cov1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - 4
     - ``u_lane0``
     - ``u_rot``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
   * - 5, 6
     - ``u_lane1``
     - ``u_state0``, ``u_state1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - 7, 8
     - ``u_lane1``
     - ``u_cov0``, ``u_cov1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
   * - 9
     - ``u_lane1``
     - ``u_rot``
     - RM_IHPSG13_1P_512x32_c2_bm_bist

Failing macro
-------------

A read whose data differs from the expected background in any bit sets the fail flag of its macro, and the flag holds until the next BIST start. When BIST is done, BIST_FAIL shows the flag of each macro and ``bist_fail`` rises one cycle after done and stays high until the next start. BIST_CYCLES and the polling are the same as for a good chip, since BIST never stops early.

The failing path is checked with one forced fault a run. In each run one bit of one macro's read data is held at a constant value, forced on the lane net that joins the macro's A_DOUT pin to its first flop. Each run must read exactly that macro's bit in BIST_FAIL and strobe ``bist_fail`` high at both strobes after done, with every other step as for a good chip. Every run checks all 16 bits of STATUS before the start, after done and after the clear, STATUS bits 6 and 10 while BIST runs, all ten bits of BIST_FAIL and the range of BIST_CYCLES, and strobes ``spi_miso``, ``bist_fail`` and ``irq``.

.. include:: test_bist_faults.rst

Results
-------

A fault run passes when the chip reports its fault exactly as the fault table expects. In ``make signoff`` of commit 65113a5 (release 1.5) ``make bist-test`` ran the twelve runs below at 7.6923 ns, in 155 s of simulation in all, with 4 threads each.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - BIST_FAIL
     - ``bist_fail``
     - BIST_CYCLES
     - Status reads
     - Result
     - Time
   * - pass
     - slow
     - 0x0000
     - 0
     - 5,140
     - 17
     - pass
     - 12 s
   * - fault0
     - slow
     - 0x0001
     - 1
     - 5,140
     - 17
     - pass
     - 11 s
   * - fault1
     - slow
     - 0x0002
     - 1
     - 5,140
     - 17
     - pass
     - 14 s
   * - fault2
     - slow
     - 0x0004
     - 1
     - 5,140
     - 17
     - pass
     - 13 s
   * - fault3
     - slow
     - 0x0008
     - 1
     - 5,140
     - 17
     - pass
     - 15 s
   * - fault4
     - slow
     - 0x0010
     - 1
     - 5,140
     - 17
     - pass
     - 12 s
   * - fault5
     - slow
     - 0x0020
     - 1
     - 5,140
     - 17
     - pass
     - 15 s
   * - fault6
     - slow
     - 0x0040
     - 1
     - 5,140
     - 17
     - pass
     - 11 s
   * - fault7
     - slow
     - 0x0080
     - 1
     - 5,140
     - 17
     - pass
     - 14 s
   * - fault8
     - slow
     - 0x0100
     - 1
     - 5,140
     - 17
     - pass
     - 13 s
   * - fault9
     - slow
     - 0x0200
     - 1
     - 5,140
     - 17
     - pass
     - 13 s
   * - pass
     - fast
     - 0x0000
     - 0
     - 5,140
     - 17
     - pass
     - 12 s

The delays are those of the routed layout. The router writes an SDF file of both levels from the sign-off parasitics of each corner (scripts/bist_sdf.tcl), and the simulator annotates every cell of it onto the kit's cell, pad and SRAM models, timing checks included. The kit's SRAM Liberty has no read arc from A_BIST_CLK, so the script copies each macro's A_CLK read delays to A_BIST_CLK, which takes the same clock net. Without them the SRAM model would return BIST read data after its default 1 ns instead of the routed 6.4 ns of the slow corner. Only the 40 wires from the signal ports to the bond pads carry no delay, since the kit has no model of the bond pads. A timing violation makes its flop unknown, so that it fails the run. The slow corner takes the late delays and the fast corner the early ones. No timing check fired in any run.

Scan
====

Chains
------

Chain k enters on ``adc_data[k]``, runs through segment k mod 4 of lane k / 4, passes a lockup latch (sg13g2_dllrq_1, open while ``clk`` is low), runs through top segment k and leaves on ``res_data[k]``. The flops are sg13g2_sdf* cells on ``clk``, 3,035 in the top and 4,101 in each lane, 11,237 in all. Lengths below are traced in the netlists and count flops, since the lockup latch adds no shift cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - Entry
     - Lane segment
     - Lane flops
     - Lockup latches
     - Top flops
     - Exit
     - Length
   * - 0
     - ``adc_data[0]``
     - ``u_lane0`` segment 0
     - 1,025
     - 1
     - 379
     - ``res_data[0]``
     - 1,404
   * - 1
     - ``adc_data[1]``
     - ``u_lane0`` segment 1
     - 1,025
     - 1
     - 379
     - ``res_data[1]``
     - 1,404
   * - 2
     - ``adc_data[2]``
     - ``u_lane0`` segment 2
     - 1,026
     - 1
     - 380
     - ``res_data[2]``
     - 1,406
   * - 3
     - ``adc_data[3]``
     - ``u_lane0`` segment 3
     - 1,025
     - 1
     - 379
     - ``res_data[3]``
     - 1,404
   * - 4
     - ``adc_data[4]``
     - ``u_lane1`` segment 0
     - 1,025
     - 1
     - 379
     - ``res_data[4]``
     - 1,404
   * - 5
     - ``adc_data[5]``
     - ``u_lane1`` segment 1
     - 1,025
     - 1
     - 380
     - ``res_data[5]``
     - 1,405
   * - 6
     - ``adc_data[6]``
     - ``u_lane1`` segment 2
     - 1,026
     - 1
     - 379
     - ``res_data[6]``
     - 1,405
   * - 7
     - ``adc_data[7]``
     - ``u_lane1`` segment 3
     - 1,025
     - 1
     - 380
     - ``res_data[7]``
     - 1,405

Applying a pattern
------------------

Set ``test_mode`` = 1, ``scan_en`` = 1 and ``rst_n`` = 1, hold every other input as in the test pin table, and run ``clk_in`` at 25 MHz. Drive the next bit of each chain on ``adc_data[k]`` half a period before a rising edge of ``clk_in`` and strobe ``res_data[k]`` half a period after it. The bit driven before rising edge n is strobed on ``res_data[k]`` after rising edge n + L - 1, where L is the chain's length. A full load or unload takes 1,406 cycles (56.2 us), set by the longest chain, and a new pattern is shifted in while the last one is shifted out.

The script applies a flush pattern (0011 repeated) for the first third of the shift and pseudo-random bits for the rest, 3 x 1,406 = 4,218 cycles on every chain at once, after 8 cycle times with the clock stopped for the netlist to settle. For each chain it finds the shortest delay at which every bit strobed on ``res_data[k]`` equals the bit driven that many cycles earlier, and that delay must equal the chain's length traced in the netlists. The trace checks that each chain runs from its own entry pin through its lane segment, a lockup latch and its top segment to its own exit pin, that every scan flop is on exactly one chain, and that the lengths differ by at most 2%. A lane reset seen during the shift fails the run as well. A cut chain (a scan input tied low) and two swapped lane segments each fail both the trace and the shift (``make test-test-scripts``).

Results
-------

``make scan-test`` ran both corners with 4 threads. Every chain shifted through exactly its traced length at both corners.

.. list-table::
   :header-rows: 1

   * - Corner
     - Delays
     - Shift cycles
     - Bits compared
     - Mismatches
     - Timing violations
     - Simulation time
   * - slow
     - late
     - 4,218
     - 22,515
     - 0
     - 0
     - 240 s
   * - fast
     - early
     - 4,218
     - 22,515
     - 0
     - 0
     - 194 s

Release 1.1
===========

Release 1.1 adds the 16 LOST registers to the top as scan flops, two on each chain, so every top segment is two flops longer. The BIST sequence, the fault runs and the test pins do not change, and ``make bist-test`` on the release 1.1 netlist gave the results of the tables above: BIST_CYCLES 5,138 at both corners, BIST_FAIL 0x0000 for a good chip and each forced fault on its own bit alone. The figures of this section come from ``make checks-eco``, which runs ``make bist-test`` and ``make scan-test`` on the ECO netlist, in ``make signoff`` of commit e23d4b6 (release 1.1).

The top holds 3,051 scan flops and each lane 4,101, 11,253 in all. The chains are:

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Lane flops
     - Length
   * - 0
     - 381
     - 1,025
     - 1,406
   * - 1
     - 381
     - 1,025
     - 1,406
   * - 2
     - 382
     - 1,026
     - 1,408
   * - 3
     - 381
     - 1,025
     - 1,406
   * - 4
     - 381
     - 1,025
     - 1,406
   * - 5
     - 382
     - 1,025
     - 1,407
   * - 6
     - 381
     - 1,026
     - 1,407
   * - 7
     - 382
     - 1,025
     - 1,407

A full load or unload takes 1,408 cycles (56.3 us at 25 MHz). The script shifted 3 x 1,408 = 4,224 cycles on every chain and compared 22,547 bits at each corner with routed delays, with no mismatch and no timing violation (239 s of simulation at the slow corner, 203 s at the fast, 4 threads). The lane segments and lockup latches are those of release 1.0.1.

Release 1.2
===========

Release 1.2 builds the LOST registers from the RTL and adds clock gates to the lanes (specification, section Clocks, resets and modes). Every gate takes ``test_mode`` as its test enable, so in test mode every lane register takes the free clock and shifts as before. Each lane gains five scan flops, the per-macro read flags of the read-data gates, and holds 4,106 scan flops. The top holds 3,051, 11,263 in all. The test pins, the BIST sequence and the fault runs do not change. The figures of this section come from ``make signoff`` of commit 9144a79 on a fresh clone (release 1.2).

.. list-table::
   :header-rows: 1

   * - Chain
     - Top flops
     - Lane flops
     - Length
   * - 0
     - 381
     - 1,026
     - 1,407
   * - 1
     - 381
     - 1,026
     - 1,407
   * - 2
     - 382
     - 1,027
     - 1,409
   * - 3
     - 381
     - 1,027
     - 1,408
   * - 4
     - 381
     - 1,026
     - 1,407
   * - 5
     - 382
     - 1,026
     - 1,408
   * - 6
     - 381
     - 1,027
     - 1,408
   * - 7
     - 382
     - 1,027
     - 1,409

A full load or unload takes 1,409 cycles (56.4 us at 25 MHz). ``make scan-test`` shifted 3 x 1,409 = 4,227 cycles on every chain and compared 22,561 bits at each corner with routed delays, with no mismatch and no timing violation (127 s of simulation at the slow corner, 124 s at the fast, 4 threads). ``make bist-test`` gave BIST_CYCLES 5,138 at both corners and BIST_FAIL 0x0000 for a good chip, and each of the ten forced read faults set its own BIST_FAIL bit and ``bist_fail`` alone. The read-data flops now sit behind their clock gates, which in BIST take every clock while A_BIST_EN is high.

Release 1.3
===========

Release 1.3 adds spare cells to both levels and the revision register REV at 0x30 (specification, sections Spare cells and Revision). The spares are inserted after the scan stitch and take no part in scan. Their flops are plain sg13g2_dfrbp_1 cells on the clock tree with D and RESET_B tied low, 63 in each lane and 38 in the top, and they are in no chain. The chains keep the flops and lengths of release 1.2, so the tables and patterns above stand. The spares drive nothing, so neither scan nor BIST tests them, and a metal fix that puts a spare to use must bring its own test of it.

The tester can read REV over SPI to tell mask sets and metal spins apart. Release 1.3 reads 0x1300. ``make check-revision`` reads it on the final netlist with routed delays at the slow and fast corners.

Release 1.3.1
=============

Release 1.3.1 builds IRQ_CFG from spare cells of the top (specification, section Metal spin 1.3.1). Its flop, ``spare_036_flop``, is a plain flop outside every chain. The scripts shift and never capture, so scan does not test it or the 12 gates around it (the write decode, the hold multiplexer, the read decode and multiplexer, and the polarity XOR). The spare buffer that now drives the scan input of ``read_live`` lies on a chain, and the shift tests it. The write decode and the read path are tested by an SPI write and read of IRQ_CFG, and the XOR by the level of ``irq`` at both polarities with an interrupt pending, which ``make check-irq-config`` does on the final netlist with routed delays at the slow and fast corners. A tester can run the same sequence: write IRQ_CFG with 1, read it back as 0x0001, write CTRL with 0x0001 while tables valid is 0 so that run refused (STATUS bit 1) is set, enable it in IRQ_EN, and strobe ``irq`` at 0, then write IRQ_CFG with 0 and strobe ``irq`` at 1. REV reads 0x1301.

The read shift register's bit 0 and the scan input of ``read_live`` now come through spare cells, and the chains keep their flops, order and lengths, so the tables above stand. During a shift IRQ_CFG takes any value, because its write decode sees shifted data, so the chip must be reset after scan before IRQ_CFG is used.

Release 1.4
-----------

Release 1.4 is one layout for a 115 MHz and a 130 MHz part (specification, section The 130 MHz grade). IRQ_CFG is part of the RTL, so its flop is a scan flop on a chain like every other top register, and the scan shift tests it. The spare clusters are as in release 1.3 and stay out of the chains. The chains are 1,407 to 1,409 flops long, and ``make scan-test`` compares 22,560 bits at each corner. The flops of ``spi_miso``, ``irq`` and ``bist_fail`` are clocked from the clock tree's root, about 1.7 ns ahead of the others, and the shift paths that leave them carry hold buffers. Nothing of this changes the shift sequence.

The BIST script runs its tester cycle at the part's ``clk`` period, 7.6923 ns in ``make signoff``, with the sequence and cycle counts of the tables above (``CLK_PERIOD`` sets it). With 12 tester cycles a bit its SPI then runs at 10.8 MHz, above the interface's 10 MHz. The slave oversamples in ``clk`` cycles, so the sequence is the one that the 115 MHz part runs at 9.6 MHz, but a tester of the 130 MHz part that keeps to the interface must stretch each SPI bit to 14 cycles. REV reads 0x1400. In ``make signoff`` of commit 88f4cda (release 1.4) ``make bist-test`` at 7.6923 ns gave BIST_CYCLES 5,138 at both corners and BIST_FAIL 0x0000 for a good chip, and each of the ten forced read faults at the slow corner set its own BIST_FAIL bit and ``bist_fail`` alone. ``make scan-test`` shifted 4,227 cycles on every chain and compared 22,560 bits at each corner with no error.

Release 1.5
-----------

Release 1.5 is a new layout of the top with release 1.4's floorplan, pads, lane and chains. Its only change of function is BIST_CYCLES, which now counts the edges after the one at which the CMD write takes effect, up to and including the one that sets BIST done (interface manual, section Run, clear and BIST), so it reads 5,140 where release 1.4 read 5,138. The BIST sequence and its expected values do not change, since the script checks BIST_CYCLES against the range 5,120 to 6,000, and done is still seen at the 17th status read. REV reads 0x1500. In ``make signoff`` of commit 65113a5 (release 1.5) ``make bist-test`` at 7.6923 ns gave the results of the table above, and ``make scan-test`` shifted 4,227 cycles on every chain and compared 22,560 bits at each corner with no error.

Not covered
===========

Capture cycles and ATPG patterns are not covered. The scripts shift with ``scan_en`` held at 1 and never capture, and no ATPG pattern set has been generated, because the flow has no ATPG step. The stuck-at coverage of the scan logic is therefore not known. The shift proves only that every chain loads and unloads.

At-speed faults are not covered. Scan shifts at 25 MHz, and ``scan_en`` is held by case analysis in every mode and is not timed, so transition and path-delay patterns would need launch and capture pulses at 115 MHz or 130 MHz and an at-speed ``scan_en``, neither of which has been constrained or simulated.

BIST covers the macros through their BIST ports with a solid background, so the functional address, data and mask pins of the macros and their port multiplexers are not tested by it, and neither are coupling faults between bits of one word. The macros are outside the scan chains. Their functional ports can be tested through the host window (WIN_ADDR to WIN_RDATA) with patterns that the host writes and reads back.

The forced faults sit on the macros' read data nets, outside the macros. They test the compare, the fail flags, BIST_FAIL and ``bist_fail``, not the March algorithm's coverage of faults inside the array.

The sign-off's benches run the RTL with the kit's SRAM models, which hold what BIST writes, so no run of the chip bench can fail a compare. The lane bench tests the fail flags by presenting an expected bit that a macro does not hold. At the chip level the extra bench tests/bist_fault_tb.sv runs BIST over SPI with one read data bit of one macro held by a force (bit 33 of lane 1's ``u_cov1`` at 1 in the sign-off's run), then runs BIST again without the fault. It checks BIST done, exactly that macro's bit in BIST_FAIL, ``bist_fail`` low before done, high once done and low after the next start, and BIST_FAIL 0x0000 in the good run. The force is bound into the kit's SRAM model, because the mutants check runs the bench on a flat netlist in which the macros have no hierarchical path. Two mutants that survived the chip bench of release 1.3.1 because no compare could fail are described in runs/2026-12-24-mutant-tests.rst. A lane that clears its flags in every BIST cycle fails the extra bench and all ten fault runs. A start that leaves BIST_FAIL uncleared passes both, because it changes BIST_FAIL only while BIST runs after a failing run, where the interface manual leaves the register undefined.

The lane's mutant draw of release 1.4, the same for both parts, left six survivors. None of them changes an output that the interface manual defines while the driver keeps to the lane protocol rules, so the lane bench has no case for them. Three add or remove clock edges of registers that are loaded again before they are read (the kept pair of channel 6, and the datapath clock outside passes and during clears). One saturates the first gain product early, where the clamp of K1 at 1.0 gives the same gain, and one removes a term of the macro read enable that matters only when a start and a clear are presented together. The last holds A_BIST_REN high, which makes every BIST write a write-through and shows only in ``host_rdata`` after a window write, where the manual defines no value. The reasons and their proofs are in runs/2026-12-24-lane-mutants-1.4.rst.

Scripts
=======

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make bist-test``
     - the BIST sequence on the routed netlists with routed delays, the good run and the ten fault runs at the slow corner and the good run at the fast corner
   * - ``make scan-test``
     - the scan shift of all eight chains on the routed netlists, with routed delays at the slow and fast corners
   * - ``make test-test-scripts``
     - each script on spoiled inputs, which it must fail
   * - ``make check-scan-shift``
     - the scan shift without delays, one of the project's own checks

``make test-test-scripts`` runs each script on a copy of its input spoiled in one place, and each must fail on that place.

.. list-table::
   :header-rows: 1

   * - Spoiled input
     - Failure seen
   * - sequence table in the manual with a changed expected ID
     - the table differs from what scripts/bist_sequence.py writes
   * - lane netlist with the first flop after ``u_state0`` A_DOUT[0] tied low
     - BIST_FAIL reads 0x0021 (``u_state0`` of both lanes) in the good run
   * - top netlist with the ``bist_fail`` pad input tied low
     - ``bist_fail`` strobed 0 in fault run fault4
   * - SDF with every setup limit of a flop's D pin at 9 ns
     - timing violations turn the SPI reads unknown
   * - top netlist with one scan input of a top flop tied low
     - chain 4 returns what was shifted in at no length, and the trace fails
   * - top netlist with the outputs of lane segments 2 and 3 of ``u_lane0`` swapped
     - chains 2 and 3 return what was shifted in at no length, and the trace fails

The netlists are given by ``TEST_TOP_NETLIST`` and ``TEST_LANE_NETLIST`` (by default the sign-off netlists under build/signoff), and the parasitics are read from the ``parasitics`` folder beside each netlist's ``layout`` folder. The sequence table, its vectors and the fault list are written by scripts/bist_sequence.py, and ``make bist-test`` fails if the included tables differ from what it writes.
