==========================
Calendula-HPT interface
==========================

This manual gives what is seen at the pads, at the lane ports and in the registers of Calendula-HPT, with every rule that a testbench needs. Times are in core cycles of ``clk`` unless a unit is given. The chip is sold in two parts from one layout, one for a 115 MHz ``clk`` (8.6956 ns) and one for 130 MHz (7.6923 ns), and every rule in cycles holds for both (section Clocks). The arithmetic that produces the phasors is defined in the specification (doc/plan.rst, section Arithmetic).

Pads
====

All pads are sg13g2_io cells. Inputs use sg13g2_IOPadIn, outputs use sg13g2_IOPadOut16mA, and the result group and ``res_clk`` use sg13g2_IOPadOut30mA.

.. list-table::
   :header-rows: 1

   * - Pad
     - Side
     - Direction
     - Function
   * - ``clk_in``
     - north
     - in
     - core clock, 115 MHz or 130 MHz by part (25 MHz in scan shift)
   * - ``rst_n``
     - north
     - in
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - north
     - in
     - 1 selects scan and bypasses the reset synchronizer
   * - ``scan_en``
     - north
     - in
     - 1 shifts the scan chains (with ``test_mode`` = 1)
   * - ``sample_tick``
     - north
     - in
     - asynchronous, a rising edge requests one ADC frame
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - north
     - in
     - SPI slave, mode 0, up to 10 MHz, asynchronous to ``clk``
   * - ``spi_miso``
     - north
     - out
     - SPI read data, 0 outside a read data phase
   * - ``irq``
     - north
     - out
     - OR of the enabled sticky status bits
   * - ``bist_fail``
     - north
     - out
     - OR of the ten BIST fail flags once BIST is done, else 0
   * - ``adc_data[7:0]``
     - west
     - in
     - serial data of ADC 0 to 7; scan inputs of chains 0 to 7 in test mode
   * - ``adc_sclk``
     - west
     - out
     - ADC bit clock, ``clk`` / 8, free running
   * - ``adc_fsync``
     - west
     - out
     - ADC frame sync, one ADC_SCLK cycle wide
   * - ``res_data[15:0]``
     - east
     - out
     - result word; bits 7 to 0 are scan outputs of chains 0 to 7 in test mode
   * - ``res_valid``
     - east
     - out
     - 1 while ``res_data`` holds a word of an output set
   * - ``res_sof``
     - east
     - out
     - 1 with the first word of an output set
   * - ``res_clk``
     - east
     - out
     - result clock, ``clk`` / 2, free running

The supply pads are five VDD/VSS pairs (north, west, east and two south) and five IOVDD/IOVSS pairs (north, west, two east around the result group, south).

Clocks
======

The two parts differ only in the frequency of ``clk`` at which they are specified. Both forwarded clocks are divided from ``clk``.

.. list-table::
   :header-rows: 1

   * - Clock
     - 115 MHz part
     - 130 MHz part
   * - ``clk`` (functional and BIST)
     - 115 MHz, 8.6956 ns
     - 130 MHz, 7.6923 ns
   * - ``adc_sclk`` (``clk`` / 8)
     - 14.375 MHz
     - 16.25 MHz
   * - ``res_clk`` (``clk`` / 2)
     - 57.5 MHz
     - 65 MHz
   * - ``clk`` in scan shift
     - 25 MHz
     - 25 MHz

A frame takes the same number of cycles in both parts, so at a 12.8 kHz sample rate the 130 MHz part has 10,156 cycles a sample instead of 8,984, and its result port is less busy. The ADCs must accept the faster ``adc_sclk`` of the 130 MHz part.

Reset
=====

``rst_n`` low resets every register of the chip at once. Its release reaches the logic through a two-stage synchronizer, so the first functional edge is the third rising ``clk`` edge after ``rst_n`` rises. In test mode the synchronizer is bypassed and the pad drives the internal reset directly.

After reset the chip is stopped: run and tables valid are 0, both lanes are idle, the result pins are 0, ``adc_fsync`` is 0 and no frame is received. The SPI slave ignores the bus until it has seen ``spi_cs_n`` high for at least two ``clk`` cycles, so a transfer that was in progress at the release is ignored up to its end and no register changes before the next fall of ``spi_cs_n``.

ADC interface
=============

``adc_sclk`` is high for four ``clk`` cycles and low for four. After reset it first rises at the fourth functional edge and then runs. Its rising edges are numbered E0, E1 and so on from the frame start, and its falling edges F0, F1 and so on, where F(i) follows E(i).

A frame is requested by a rising edge of ``sample_tick`` (after its synchronizer) while run is 1 and no frame is in progress. A tick while run is 0 is ignored. A tick during a frame is ignored and sets overrun. A frame is in progress from the edge at which its tick is seen until the capture of its bit 95, so a tick seen at that capture edge starts the next frame. A request that run cancels before ``adc_fsync`` rises sends no frame.

* The request is registered one edge after the tick is seen. ``adc_fsync`` rises at the first falling edge of ``adc_sclk`` from edge 2 after the tick is seen (F(-1)) and falls at F0, so each ADC samples it high at E0 only.
* Each ADC launches frame bit i, for i = 0 to 95, after rising edge E(i + 1). Bit 0 is the MSB of the ADC's channel 0, bit 23 its LSB, bit 24 the MSB of its channel 1, and so on to bit 95.
* The chip captures bit i exactly three ``clk`` cycles after E(i + 1), which leaves five cycles before the next launch.

ADC k (k = 0 to 7) carries global channels 4k to 4k + 3. Samples are signed two's complement, 24 bits. The frame ends at the capture of bit 95, which is the reference point of the latency figure.

Sample banks
------------

Two banks hold one frame each. A frame is written into a free bank, chosen when ``adc_fsync`` rises. A bank holds its frame from the frame's end until both lanes have finished the pass over it. If no bank is free when a frame starts, that frame is received and discarded, and overrun is set. A frame that ends while run is 0 is discarded. Passes run in the order their frames ended, and a pass does not start while a clear runs.

Result interface
================

``res_clk`` is ``clk`` / 2. ``res_data``, ``res_valid`` and ``res_sof`` change only on the ``clk`` edge that makes ``res_clk`` fall, so the receiver samples them on the rising edge of ``res_clk``. One word is sent in each ``res_clk`` cycle in which ``res_valid`` is 1.

An output set holds 6144 words. For c = 0 to 15 and, inside that, k = 0 to 63, it holds the phasor of global channel c at bin k, then the phasor of channel 16 + c at bin k. A phasor is three words:

.. list-table::
   :header-rows: 1

   * - Word
     - ``res_data[15:0]``
   * - 0
     - I[23:8]
   * - 1
     - {I[7:0], Q[23:16]}
   * - 2
     - Q[15:0]

``res_sof`` is 1 with word 0 of the first phasor. Words of a set can be separated by cycles with ``res_valid`` = 0 when the lanes fall behind, and ``res_data`` holds its last word while ``res_valid`` is 0. Sets are sent only for output passes (section Decimation).

SPI
===

The slave uses mode 0: ``spi_mosi`` is sampled on the rising edge of ``spi_sck`` and ``spi_miso`` changes after the falling edge, within 3 ``clk`` cycles plus one output path. ``spi_sck`` may run at up to 10 MHz. Pins are oversampled by ``clk`` through two-stage synchronizers. ``spi_sck`` is high and low for at least 50 ns each, and ``spi_cs_n`` falls at least 50 ns before the first rising edge of ``spi_sck``, rises no earlier than its last falling edge and stays high for at least 50 ns.

A transaction is 24 bits, MSB first, while ``spi_cs_n`` is low. Bit 23 is 1 for a write and 0 for a read, bits 22 to 16 are the register address and bits 15 to 0 the data. Several transactions may follow each other with ``spi_cs_n`` held low. A rise of ``spi_cs_n`` aborts a transaction that has fewer than 24 bits, with no effect. A write takes effect when its 24th bit is sampled. For a read, the register is sampled when the 8th bit has been sampled, and ``spi_miso`` sends it in the 16 data bits.

In ``clk`` edges, counted from the edge that first samples a rising edge of ``spi_sck`` at 1 as edge 0, a write takes effect at edge 3 of its 24th bit. A read samples its register at edge 3 of its 8th bit and returns the value that the register holds just before that edge. A rising edge of ``sample_tick`` is seen in the same way, at edge 1 after the edge that first samples it at 1.

Registers
=========

Registers are 16 bits. Unlisted addresses read 0 and ignore writes. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - r
     - 0xCA1D
     - fixed identification
   * - 0x01
     - CTRL
     - rw
     - 0
     - [0] run, [1] tables valid
   * - 0x02
     - CMD
     - w
     - 0
     - [0] clear both lanes, [1] start BIST; reads 0
   * - 0x03
     - STATUS
     - r, w1c
     - 0
     - bits below; writing 1 clears a sticky bit
   * - 0x04
     - IRQ_EN
     - rw
     - 0
     - [7:0] enables of STATUS[7:0] onto ``irq``
   * - 0x05
     - DECIM
     - rw
     - 2
     - [4:0] decimation D; a written value (all 16 bits) below 2 stores 2, above 16 stores 16
   * - 0x06
     - ROT_HALF
     - rw
     - 0
     - [0] rotation half for the next passes
   * - 0x07
     - P0
     - rw
     - 0x0100
     - initial covariance P0 used by a clear; must not be written while a clear runs (STATUS[9])
   * - 0x08 to 0x0F
     - R0 to R7
     - rw
     - 0x0100
     - measurement noise R of ADC port 0 to 7; a channel takes R when a pass or clear forms its S
   * - 0x10
     - WIN_ADDR
     - rw
     - 0
     - [8:0] word address, [11:9] macro, [12] lane, [13] both lanes, [14] auto increment; a write starts a read
   * - 0x11 to 0x14
     - WIN_WDATA0 to 3
     - rw
     - 0
     - write data bits [15:0], [31:16], [47:32], [63:48]
   * - 0x15 to 0x18
     - WIN_MASK0 to 3
     - rw
     - 0
     - write mask, same slices; a 1 writes that bit
   * - 0x19
     - WIN_WRITE
     - w
     - 0
     - any write commits WIN_WDATA under WIN_MASK to WIN_ADDR; reads 0
   * - 0x1A to 0x1D
     - WIN_RDATA0 to 3
     - r
     - 0
     - holding register, same slices
   * - 0x1E
     - WIN_STAT
     - r
     - 0
     - [0] read data ready, [1] access in progress
   * - 0x20
     - BIST_FAIL
     - r
     - 0
     - [9:0] fail flag of macro m of lane l at bit 5l + m
   * - 0x21
     - BIST_CYCLES
     - r
     - 0
     - cycles from the start write to done (section Run, clear and BIST)
   * - 0x22, 0x23
     - VALID0, VALID1
     - r
     - 0
     - kept values valid, one bit a channel, lane 0 and lane 1
   * - 0x24
     - SAMPLES
     - r
     - 0
     - passes started since run was set, bits [15:0]
   * - 0x25
     - QN
     - rw
     - 0x0010
     - process noise that a clear writes into the qn field of every state word; must not be written while a clear runs (STATUS[9])
   * - 0x26
     - LOST
     - r
     - 0
     - events that set overrun, saturating at 0xFFFF (section Lost frames); release 1.1 and later
   * - 0x30
     - REV
     - r
     - 0x1500
     - [15:8] base-layer revision, [3:0] metal revision (section Revision); release 1.3 and later
   * - 0x31
     - IRQ_CFG
     - rw
     - 0
     - [0] ``irq`` active low (section Interrupt); release 1.3.1, 1.4 and later

STATUS bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - overrun
     - sticky
     - a frame was discarded or a tick was ignored during a frame (section Lost frames)
   * - 1
     - run refused
     - sticky
     - run was written to 1 while tables valid is 0 or BIST runs
   * - 2
     - clear refused
     - sticky
     - a clear was requested while not stopped or during BIST
   * - 3
     - BIST refused
     - sticky
     - a BIST start was requested while not stopped
   * - 4
     - window refused
     - sticky
     - a window access was refused
   * - 5
     - rotation refused
     - sticky
     - a rotation write was refused by the half rule
   * - 6
     - BIST done
     - sticky
     - BIST finished
   * - 7
     - clear done
     - sticky
     - a clear finished in both lanes
   * - 8
     - busy
     - live
     - a pass is running or pending
   * - 9
     - clearing
     - live
     - a clear is running
   * - 10
     - BIST running
     - live
     - BIST is running
   * - 11
     - half in use
     - live
     - half in use (section Rotation halves)
   * - 12
     - swap pending
     - live
     - ROT_HALF differs from the half in use
   * - 13
     - tables valid
     - live
     - copy of CTRL[1]
   * - 14
     - run
     - live
     - copy of CTRL[0]

The chip is stopped when run is 0, no pass is running or pending and no clear is running.

Run, clear and BIST
-------------------

* Writing CTRL with run = 1 while run is 0 is accepted only if tables valid (after the write) is 1 and BIST is not running. Otherwise run stays 0 and run refused is set. An accepted start resets the sample count to 0.
* Writing run = 1 while run is 1 leaves it running.
* Writing run = 0 is always accepted. A pass that is running finishes, a pending pass is dropped with its bank, and no further frame is requested.
* A clear is accepted only when the chip is stopped and BIST is not running. It takes 512 cycles in both lanes at once, sets every channel's kept values valid and sets clear done.
* A BIST start is accepted only when the chip is stopped, both lanes are idle (no pass, no clear, no window access) and BIST is not running. It clears tables valid. While BIST runs, run, clear and window accesses are refused. A CTRL write during BIST sets tables valid as at any other time, and only run is refused. BIST_FAIL and BIST_CYCLES are valid once BIST done is set, and ``bist_fail`` is their OR from then on until the next start.
* tables valid is set only by a host write of CTRL.
* A CMD write with both bits set is taken as a clear, and the BIST start in it is refused.
* BIST leaves VALID0 and VALID1 unchanged.
* BIST_CYCLES is the number of ``clk`` edges after the one at which the CMD write takes effect, up to and including the one that sets BIST done: 5,140 for a run of the March C- algorithm. Release 1.4 and earlier count two edges fewer and read 5,138. ``irq`` and ``bist_fail`` are registered and follow their sources one cycle later.

Lost frames
-----------

Three events set overrun (STATUS[0]) and add 1 to LOST:

* a rising edge of ``sample_tick`` that is ignored because a frame is in progress while run is 1,
* a frame that starts while no bank is free, counted once, at its start,
* a frame that has a bank and whose bit 95 is captured while run is 0, that is, with run at 0 in the cycle after the capture.

A tick while run is 0, a request that run cancels before ``adc_fsync`` rises and a frame that waits in a full bank when run is cleared are not events. LOST saturates at 0xFFFF. Writing STATUS with bit 0 set clears overrun and LOST together. Writes to 0x26 are ignored, and a write of STATUS with bit 0 at 0 leaves LOST as it is.

Each event is counted at one ``clk`` edge, its counting edge, at which overrun is set and LOST grows:

.. list-table::
   :header-rows: 1

   * - Event
     - Counting edge
   * - ignored tick
     - edge 3 after the edge that first samples the rise of ``sample_tick`` at 1
   * - frame without a bank
     - edge 2 after the edge that raises ``adc_fsync``
   * - frame that ends while run is 0
     - edge 2 after the capture of bit 95

Where events and accesses meet, the outcome is as follows.

* At most two events share a counting edge, an ignored tick and a frame without a bank, and LOST then grows by 2. This happens when the tick is first sampled at 1 one edge before the edge that raises ``adc_fsync`` for that frame. A frame that ends while run is 0 shares its edge with no other event, because an ignored tick needs run at 1 in the same cycle.
* A clearing write and events on the same edge: the write clears first and the events then count, so LOST holds the number of those events (1 or 2) after that edge and overrun stays set. Events at earlier edges are cleared, and events at later edges count from 0.
* At 0xFFFF an event leaves LOST at 0xFFFF, and two events at 0xFFFE give 0xFFFF. Overrun is set by every event, saturated or not.
* A read whose sampling edge is an event's counting edge returns LOST before that event, and the next read includes it. The 16 bits are sampled at one edge, so a read never mixes two counts.
* A chip reset sets LOST to 0 and ends any frame in progress without counting it. The first event after the release counts from 0.
* Events counted between a read of LOST and the following clearing write are cleared without being read.

Release 1.0.1 has no LOST register, so 0x26 reads 0 there, and it does not set overrun for a frame that ends while run is 0.

Decimation
----------

The n-th pass after run was set (n = 0, 1, 2 and so on) is an output pass when n is a multiple of D. D is sampled at each pass start. A write that takes effect within two edges of a pass start may apply to that pass or only to the next. Only output passes send a set.

Rotation halves
---------------

Each lane's rotation macro holds two tables, selected by address bit 8 (the half). At each pass start the half in use is taken from ROT_HALF. A write that takes effect within two edges of a pass start may apply to that pass or only to the next. While the chip is stopped, the half in use follows ROT_HALF at once.

While the chip is not stopped, a rotation write is refused (rotation refused set) if its half is the half in use, or if a swap is pending. A write to the other half with no swap pending is accepted, and is used from the first pass that starts after ROT_HALF names it. So the host writes the unused half, then writes ROT_HALF, then waits for swap pending to clear before writing again. Every pass uses exactly one half.

Host window
-----------

WIN_ADDR selects a lane, a macro (0 ``u_state0``, 1 ``u_state1``, 2 ``u_cov0``, 3 ``u_cov1``, 4 ``u_rot``) and a word. The word layouts are in the specification (section Memories).

* A write of WIN_ADDR clears ready and fetches the whole word into the holding register, then sets ready. All four WIN_RDATA slices come from that one fetch, whenever they are read.
* A write of WIN_WRITE writes the word under the mask.
* With WIN_ADDR[13] set, a write goes to the same word of both lanes (a read still takes lane WIN_ADDR[12]).
* With WIN_ADDR[14] set, every accepted write increments the word address (bits 8 to 0, wrapping from 511 to 0), and a write of WIN_WDATA0 also commits a write as WIN_WRITE does. A table is then loaded with one or two transactions a word: the higher slices first, WIN_WDATA0 last.
* Either access is refused, with window refused set, while another access is in progress, while BIST runs, or when the macro number is 5 to 7. A refused read leaves ready at 0. A refused WIN_ADDR write still stores the new address, and a read that it overtakes does not set ready.
* A state or covariance write is also refused unless the chip is stopped. An accepted one marks the channel of its address (address bits 8 to 5) invalid, so that the channel's next pass is a priming pass.
* A written word is taken as it is, with every field read as in the specification (section Arithmetic). A negative P11 or P22 field or a full-scale P12 is therefore allowed, and the covariance update of the priming pass clamps P11 and P22 to 0 or more before the rotation.
* A rotation write follows the half rule above. A write refused by that rule sets both rotation refused and window refused.
* Reads are accepted during tracking. A lane serves a window access in a cycle in which the addressed macro has no lane access, so it can be delayed by up to 2T cycles, and by up to 512 cycles during a clear.

Revision
--------

REV tells the host which mask set and which metal spin it talks to. It is read-only, writes to 0x30 are ignored, and reset leaves it as it is.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Release 1.3
     - Release 1.3.1
     - Release 1.4
     - Release 1.5
   * - 15:8
     - base-layer revision
     - 0x13
     - 0x13
     - 0x14
     - 0x15
   * - 7:4
     - reserved
     - 0
     - 0
     - 0
     - 0
   * - 3:0
     - metal revision
     - 0
     - 1
     - 0
     - 0

The base-layer revision is fixed in the RTL and changes only with a new full mask set. Each bit of the metal revision is set by a pair of tie cells, and a change of the metal and via layers alone can flip it (specification, section Revision). Every metal spin raises the metal revision, including a spin that changes only the masks of the lanes. Releases before 1.3 read 0 at 0x30.

Interrupt
---------

``irq`` is registered at the pad. In the cycle after an edge at which an enabled sticky bit is set (STATUS[i] and IRQ_EN[i] both 1 for some i), ``irq`` shows the interrupt as asserted, and it shows it deasserted in the cycle after the edge at which no enabled sticky bit is left. IRQ_CFG[0] selects the level that means asserted:

.. list-table::
   :header-rows: 1

   * - IRQ_CFG[0]
     - ``irq`` asserted
     - ``irq`` deasserted
   * - 0
     - 1
     - 0
   * - 1
     - 0
     - 1

The pin is the registered value of the pending interrupt XOR IRQ_CFG[0], both taken just before the same edge. A write of IRQ_CFG takes effect at edge 3 of its 24th bit (section SPI), and ``irq`` changes to the new polarity one edge later. IRQ_CFG[15:1] are reserved: they read 0 and writes to them are ignored.

Where IRQ_CFG meets other events, the outcome is as follows.

* Reset. ``rst_n`` low clears IRQ_CFG to 0 and the ``irq`` register to 0, so the pin is 0 during reset and stays 0 afterwards until a write of IRQ_CFG. A chip reset with IRQ_CFG[0] at 1 does the same. An active-low host reads this 0 as an asserted interrupt, so it must ignore or mask ``irq`` from the start of a reset until it has written IRQ_CFG with bit 0 set and has seen the pin rise (or has waited two ``clk`` cycles after that write).
* A write of IRQ_CFG at the same edge at which a sticky bit is set. Both take effect together, so ``irq`` one edge later is the new pending state XOR the new polarity, with no cycle of the old polarity in between. A sticky bit is cleared only by a write of STATUS, and two writes never take effect at the same edge.
* A change of polarity with an enabled sticky bit set. The pin changes level and still shows the interrupt as asserted.
* Test mode. From release 1.4 the IRQ_CFG bit is on a scan chain (in release 1.3.1 it is a spare flop outside the chains). During scan shift the ``irq`` register and IRQ_CFG are shifted with their chains, so the pin carries chain data and IRQ_CFG holds whatever was shifted in. After a scan test the chip must be reset, and IRQ_CFG written again, before ``irq`` is used.

A host can tell whether IRQ_CFG exists from REV: 0x1301 or a later metal revision of base-layer revision 0x13, and every revision from 0x1400 on. Release 1.3 and earlier read 0 at 0x31 and ignore writes there, so their ``irq`` is always active high.

Lane ports
==========

``tracker_lane`` is hardened once and placed as ``u_lane0`` (channels 0 to 15, ADC ports 0 to 3) and ``u_lane1`` (channels 16 to 31, ports 4 to 7). Channel numbers at the lane are local (0 to 15) and port numbers are local (0 to 3). All inputs and outputs are registered inside the lane, except ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and the scan ports.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chain segments 0 to 3 (outputs 0 until the chains are stitched)
   * - ``smp_start``
     - in
     - 1
     - one-cycle pulse that starts a pass
   * - ``smp_output``
     - in
     - 1
     - the pass is an output pass, valid with ``smp_start``
   * - ``smp_channel``
     - out
     - 4
     - channel whose sample the lane reads
   * - ``smp_sample``
     - in
     - 24
     - sample of ``smp_channel`` as it was two cycles earlier
   * - ``smp_done``
     - out
     - 1
     - one-cycle pulse when the last write-back of a pass is done
   * - ``phs_valid``, ``phs_first``
     - out
     - 1
     - a phasor is sent; it is channel 0 bin 0 of the pass
   * - ``phs_data``
     - out
     - 48
     - I[47:24], Q[23:0]
   * - ``phs_credit``
     - in
     - 1
     - one-cycle pulse returning one phasor credit
   * - ``cfg_run``
     - in
     - 1
     - run; while 0 and no pass runs, the half in use follows ``cfg_rot_half``
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse that starts a clear
   * - ``cfg_rot_half``
     - in
     - 1
     - rotation half, latched at ``smp_start``
   * - ``cfg_noise``
     - in
     - 64
     - R of local port p at bits [16p + 15 : 16p]
   * - ``cfg_p0``
     - in
     - 16
     - initial covariance P0
   * - ``cfg_qn``
     - in
     - 16
     - process noise written by a clear into every state word
   * - ``host_req``
     - in
     - 1
     - a window access is requested, held until ``host_ack``
   * - ``host_write``, ``host_sel``, ``host_addr``
     - in
     - 1, 3, 9
     - write (1) or read, macro number, word address
   * - ``host_wdata``, ``host_wmask``
     - in
     - 64, 64
     - write data and mask (rotation uses bits 31 to 0)
   * - ``host_ack``
     - out
     - 1
     - one-cycle pulse when the access is done
   * - ``host_rdata``
     - out
     - 64
     - read word, valid with ``host_ack``
   * - ``bist_en``
     - in
     - 1
     - BIST mode request
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - in
     - 1
     - BIST command for all five macros
   * - ``bist_addr``, ``bist_data``
     - in
     - 9, 1
     - BIST address; background bit for writes and expected bit for reads
   * - ``bist_cmp``
     - in
     - 1
     - compare the data of this read command
   * - ``bist_ready``
     - out
     - 1
     - the macros are in BIST mode and take commands
   * - ``bist_fail``
     - out
     - 5
     - sticky fail flag of each macro, cleared when ``bist_en`` rises
   * - ``stat_busy``
     - out
     - 1
     - a pass is running
   * - ``stat_clear_done``
     - out
     - 1
     - one-cycle pulse at the end of a clear
   * - ``stat_idle``
     - out
     - 1
     - no pass, no clear and no window access
   * - ``stat_valid``
     - out
     - 16
     - kept values valid, a bit a channel
   * - ``stat_rot_half``
     - out
     - 1
     - half in use

Lane protocol rules
-------------------

Every input except ``clk``, ``rst_n``, the test controls, ``smp_sample``, ``host_wdata``, ``host_wmask`` and the ``bist_`` inputs is registered once inside the lane, so an input that is set up before rising edge n acts from the cycle after edge n. Times below count rising edges from the edge that first samples the input. The driver changes inputs away from the rising edge.

Passes:

* A pass begins when ``smp_start`` is sampled while no pass and no clear runs. ``stat_busy`` rises at edge 1 and falls two edges after the last write-back, as ``smp_done`` pulses for one cycle. A start sampled while a pass or a clear runs is ignored and is not kept for later. A start is taken whatever ``cfg_run`` is, so a start that meets the fall of run finishes its pass.
* ``smp_output`` is sampled with ``smp_start`` and makes the pass an output pass. ``cfg_rot_half`` is sampled with ``smp_start`` and names the rotation half of the whole pass. While no pass runs and ``cfg_run`` is 0, the half in use follows ``cfg_rot_half`` one edge after the lane samples it, and ``stat_rot_half`` always shows the half in use.
* The pass visits channels 0 to 15 and, in each, bins 0 to 63. ``smp_channel`` names the channel whose sample the lane needs, and ``smp_sample`` must carry that channel's sample as ``smp_channel`` named it two cycles earlier, held for the whole pass. A channel's sample is used once per pass.
* In an output pass each bin issues only while the lane holds a credit, and the lane sends one phasor a bin, in channel and bin order, with ``phs_first`` on channel 0 bin 0. The lane holds 8 credits after reset. Each cycle in which ``phs_credit`` is sampled at 1 returns one credit, and the driver must never return more credits than phasors it has received. Credits are not used in other passes, which send no phasors.
* The phasor and the written-back words of each bin follow the specification (doc/plan.rst, sections Kept values and priming and Arithmetic), with R of the channel's port from ``cfg_noise``. A pass ends after about 1024 T + 60 cycles when credits do not hold it.

Clears:

* A clear begins when ``cfg_clear`` is sampled at 1 while no pass and no clear runs, and is otherwise ignored. It writes the four banks in the 512 cycles from edge 1, with ``cfg_qn`` and ``cfg_p0`` as they are sampled in those cycles, and sets each channel's kept values from ``cfg_p0`` and ``cfg_noise`` in its last 16 cycles. ``stat_clear_done`` pulses for one cycle, 514 edges after ``cfg_clear`` was sampled, and ``stat_valid`` is then all ones, except for the channel of a write that waited for the clear (below), whose bit clears at that same edge.
* The driver must not present ``smp_start`` and ``cfg_clear`` in the same cycle. Both would begin, and the words that both write are then undefined.
* ``cfg_p0`` and ``cfg_qn`` must be stable from the start of a clear to its end. A channel takes R from ``cfg_noise`` when its S is formed, at its bin-0 write-back in a pass or in its cycle of the last 16 of a clear.

Window accesses:

* A request is ``host_req`` with its ``host_write``, ``host_sel`` and ``host_addr``, held until ``host_ack``. The driver drops ``host_req`` in the cycle after ``host_ack`` and keeps it low for at least one cycle before the next request. ``host_wdata`` and ``host_wmask`` must be stable from the request to ``host_ack``.
* An access is served in the first cycle in which its macro is free. If that cycle begins at edge k, ``host_ack`` is 1 for one cycle from edge k + 4, with the whole word on ``host_rdata`` for a read (its value after a write is not defined). A state or covariance macro is free when the lane neither reads nor writes it in that cycle, no clear runs and, for a write, the lane writes back to neither bank. The rotation macro is free in every cycle in which no bin issues. With no pass and no clear running, an access is served in the cycle that begins at the edge that samples its request, so ``host_ack`` rises 4 edges after that edge.
* A write changes only the bits whose mask bit is 1. Rotation accesses use bits 31 to 0 of the data and mask, and a rotation read returns 0 in bits 63 to 32. ``host_sel`` 5 to 7 selects no macro: the access is acknowledged, writes nothing and reads 0.
* An accepted state or covariance write clears the ``stat_valid`` bit of the channel of its address (bits 8 to 5) in the cycle in which it is served.
* During a clear, state and covariance accesses wait for its end, so a write requested in any cycle of a clear is applied after it and clears its channel's ``stat_valid`` bit, and a read returns the cleared word. Rotation accesses are served during a clear.
* During a pass, a read returns the word as it is stored when the access is served. If the pass writes back that word between the request and ``host_ack``, the read may return the word from before or after the write-back. A state or covariance write during a pass to a channel that the pass has not finished has no defined outcome for that channel, and neither has a rotation write to the half in use. The chip makes neither access.
* ``stat_idle`` is 1 when no pass, no clear and no window access runs or is requested. It falls one edge after a start or a request is sampled and two edges after a clear is sampled.

BIST:

* The lane holds A_MEN low while ``bist_en`` is 1 and for two cycles after it rises and after it falls, raises A_BIST_EN two cycles after ``bist_en`` rises, and sets ``bist_ready`` two cycles after that. When ``bist_en`` falls the lane clears ``bist_ready`` and drops A_BIST_EN two cycles later, holding A_BIST_MEN low from ``bist_en``'s fall.
* ``bist_en`` may rise only while ``stat_idle`` is 1. From the first edge that samples ``bist_en`` at 1 to the third edge that samples it at 0, the lane makes no functional macro access. A window access requested in that time waits and is served in the cycle that begins at that third edge, so its ``host_ack`` comes at the seventh. A pass or a clear in that time writes nothing and computes from undefined words, so the driver starts neither during BIST.
* A command (``bist_men`` with ``bist_wen`` or ``bist_ren``, ``bist_addr`` and ``bist_data``) is taken when it is sampled at the edge that sets ``bist_ready`` or later while ``bist_en`` is 1, and is applied to the macros one cycle after it is sampled. A write stores ``bist_data`` in every bit of the word. The read data of a command with ``bist_cmp`` = 1 is compared with ``bist_data`` replicated to the word width, and a mismatch sets that macro's flag in ``bist_fail`` 3 edges after the command was sampled. The flags are sticky and clear one edge after ``bist_en`` is first sampled at 1.

Reset:

* ``rst_n`` clears every register of the lane, and the lane is idle from its release: ``stat_busy``, ``stat_valid``, ``bist_fail`` and ``bist_ready`` are 0, the half in use is 0, every channel's kept values are invalid and the lane holds 8 credits. The macros keep their words, and A_BIST_EN is 0 from the assertion of ``rst_n``.
* A reset during a pass or a clear leaves the words that it was writing undefined, so the driver clears the lane before tracking again. Rotation words are never written by a pass or a clear. A reset during BIST leaves every word undefined.
* An access requested in the first cycle after the release is served as in any other idle cycle. A request that a reset interrupts is dropped without ``host_ack``, and a write that it interrupts may or may not have changed its word.
