--- a/model/tracker_model.py
+++ b/model/tracker_model.py
@@ -30,6 +30,9 @@
 REG_VALID1 = 0x23
 REG_SAMPLES = 0x24
 REG_QN = 0x25
+REG_LOST = 0x26
+
+LOST_MAX = 0xFFFF
 
 ST_OVERRUN = 1 << 0
 ST_RUN_REFUSED = 1 << 1
@@ -191,6 +194,7 @@
         self.valid = np.zeros(CHANNELS, dtype=bool)
         self.bist_fail = 0
         self.bist_running = False
+        self.lost = 0
 
     # state of the control
 
@@ -256,6 +260,8 @@
             return self.pass_count & 0xFFFF
         if addr == REG_QN:
             return self.qn
+        if addr == REG_LOST:
+            return self.lost
         return 0
 
     def host_write(self, addr, data):
@@ -276,6 +282,8 @@
             return True
         if addr == REG_STATUS:
             self.sticky &= ~(data & 0xFF)
+            if data & ST_OVERRUN:
+                self.lost = 0
             return True
         if addr == REG_IRQ_EN:
             self.irq_en = data & 0xFF
@@ -466,8 +474,11 @@
             return None
         return set_words(phasors)
 
-    def discard_frame(self):
+    def discard_frame(self, events=1):
+        """Events that set overrun on one clk edge: an ignored tick, a frame without a bank or
+        a frame that ends while run is 0."""
         self.sticky |= ST_OVERRUN
+        self.lost = min(self.lost + events, LOST_MAX)
 
     def window_word(self, lane, macro, addr):
         return int(self.lanes[lane].macro(macro)[addr])
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -3,10 +3,17 @@
 A script operation is {op[127:120], flags[119:112], d[111:96], a[95:64],
 b[63:32], c[31:0]}.  window.hex holds two acceptable words a line, the word
 before and after its write-back in the pass that the read overlaps.
+
+Timed operations count clk edges from an origin, the edge that raises
+adc_sclk.  OP_AT a makes the next transaction select at edge a, OP_TICK_AT
+drives c ticks, each first sampled at 1 at edge a + n * d and held for b
+edges, and OP_FSYNC_CHECK compares the adc_fsync rises since the origin
+with a, the last at edge b.
 """
 
 import os
 import sys
+from collections import defaultdict
 
 import numpy as np
 
@@ -33,17 +40,37 @@
 OP_OUTPUT_COUNT = 0x10
 OP_PARTIAL = 0x11
 OP_MODE_RESET = 0x12
+OP_ORIGIN = 0x13
+OP_AT = 0x14
+OP_TICK_AT = 0x15
+OP_FSYNC_CHECK = 0x16
 
 FLAG_BURST = 1
 FLAG_GE = 2
 FLAG_TICK_AT_RELEASE = 1
 FLAG_REFERENCE = 1
+FLAG_CLOCKED = 1
 
 PIN_IRQ = 0
 PIN_BIST_FAIL = 1
 
 SAMPLE_PS = 78125000
 
+# Timed blocks run the SPI clock at 6 clk cycles a half bit (9.6 MHz), with every edge 4.3 ns
+# after a clk edge. From the select edge X, bit k of transaction j is first sampled at edge
+# X + (48 j + 2 k - 1) * 6 + 1, so a read samples at X + 288 j + 94 and a write acts at X + 288 j + 286.
+SPI_HALF = 6
+SPI_PHASE_PS = 4300
+WORD_EDGES = 48 * SPI_HALF
+READ_EDGE = 15 * SPI_HALF + 4
+WRITE_EDGE = 47 * SPI_HALF + 4
+DESELECT_EDGES = 4 * SPI_HALF + 1
+
+# adc_fsync rises at a fall of adc_sclk (edge 8n + 4 of the origin), E0 follows 4 edges later,
+# and bit 95 is captured 3 edges after E96
+CAPTURE_EDGES = 4 + 96 * 8 + 3
+FIRST_FSYNC = 20
+
 # fundamental of each local ADC port, in Hz
 PORT_FREQUENCY = [50.0, 49.8, 50.25, 50.1]
 OTHER_FREQUENCY = [50.4, 49.6, 50.0, 49.9]
@@ -114,6 +141,9 @@
     def output_count(self):
         self.op(OP_OUTPUT_COUNT, len(self.words))
 
+    def clocked(self):
+        self.op(OP_SPI_SETUP, SPI_HALF, SPI_PHASE_PS, flags=FLAG_CLOCKED)
+
     def end(self):
         self.op(OP_END)
 
@@ -250,6 +280,183 @@
             self.name, len(self.ops), len(self.frames), len(self.words) // tm.WORDS_PER_SET, len(self.window)))
 
 
+def fall_from(edge):
+    """First fall of adc_sclk at or after edge."""
+    return edge + (4 - edge) % 8
+
+
+def capture(fsync):
+    return fsync + CAPTURE_EDGES
+
+
+def write_op(addr, data):
+    return ("write", addr, data)
+
+
+def read_op(addr, mask=0xFFFF):
+    return ("read", addr, mask)
+
+
+class Timed:
+    """Ticks and transactions at exact clk edges of one origin, with the outcome that the edge rules
+    of the interface manual give (sections SPI, ADC interface and Lost frames).
+
+    A tick first sampled at edge S is seen at S + 1. An accepted one raises adc_fsync at the first
+    fall F at or after S + 2, unless run falls before F, and its frame is captured at F + 775.
+    Events count at S + 3 (ignored tick), F + 2 (no bank) and capture + 2 (run 0 after the capture).
+    The placements keep a few edges from every boundary that the manual leaves open.
+    """
+
+    def __init__(self, case, banks=2, race=False):
+        self.case = case
+        self.banks = banks
+        self.race = race
+        self.trains = []
+        self.groups = []
+        self.ended = []
+        self.fsyncs = []
+
+    def tick(self, first, width=2, count=1, pitch=4, expect=None):
+        assert first >= 2 and count >= 1 and pitch > width
+        self.trains.append((first, width, count, pitch, expect))
+
+    def frame(self, fsync):
+        assert fsync % 8 == 4
+        self.tick(fsync - 5, expect=("frame", fsync))
+
+    def ignored(self, edge, count=1):
+        """Ticks during a frame, counted at edge, edge + 2 and so on."""
+        self.tick(edge - 3, width=1, count=count, pitch=2, expect=("ignored",))
+
+    def burst(self, select, *transactions):
+        assert select >= 1
+        self.groups.append((select, list(transactions)))
+        return select + len(transactions) * WORD_EDGES + DESELECT_EDGES
+
+    def write(self, edge, addr, data):
+        return self.burst(edge - WRITE_EDGE, write_op(addr, data))
+
+    def read(self, edge, addr, mask=0xFFFF):
+        return self.burst(edge - READ_EDGE, read_op(addr, mask))
+
+    def play(self, end=None):
+        chip = self.case.chip
+        self.groups.sort()
+        accesses = []
+        free = 1
+        for select, transactions in self.groups:
+            assert select >= free, "transaction at edge %d overlaps the one before" % select
+            free = select + len(transactions) * WORD_EDGES + DESELECT_EDGES
+            for j, (kind, addr, value) in enumerate(transactions):
+                base = select + j * WORD_EDGES
+                accesses.append([base + (WRITE_EDGE if kind == "write" else READ_EDGE), kind, addr, value, None])
+
+        runs = [(edge, data & 1) for edge, kind, addr, data, _ in accesses if kind == "write" and addr == tm.REG_CTRL]
+        assert all(data in (2, 3) for edge, kind, addr, data, _ in accesses if kind == "write" and addr == tm.REG_CTRL)
+
+        def run_after(edge):
+            value = chip.ctrl_run
+            for change, run in runs:
+                if change <= edge:
+                    value = run
+            return value
+
+        def run_moves(low, high):
+            return any(low <= change <= high for change, _ in runs)
+
+        rises = sorted((first + n * pitch, width, expect) for first, width, count, pitch, expect in self.trains
+                       for n in range(count))
+        for (a, width, _), (b, _, _) in zip(rises, rises[1:]):
+            assert a + width < b, "ticks at edges %d and %d run together" % (a, b)
+
+        events = defaultdict(int)
+        frame = None
+        last = 0
+
+        def finish(frame):
+            if not frame["bank"]:
+                return
+            end_edge = frame["capture"]
+            assert self.race or not run_moves(end_edge + 1, end_edge + 8), "run falls just after a capture"
+            if run_after(end_edge) == 0:
+                events[end_edge + 2] += 1
+                self.banks += 1
+            else:
+                self.ended.append(frame)
+
+        for first, width, expect in rises:
+            seen = first + 1
+            last = max(last, first + width)
+            if frame is not None and frame["capture"] < seen:
+                assert seen > frame["capture"] + 2
+                finish(frame)
+                frame = None
+            assert frame is None or seen < frame["capture"] - 2, "tick at the capture edge"
+            assert not run_moves(seen - 2, seen + 1), "run moves at the tick of edge %d" % first
+            if not run_after(seen):
+                outcome = ("dropped",)
+            elif frame is not None:
+                events[first + 3] += 1
+                outcome = ("ignored",)
+            else:
+                fsync = fall_from(first + 2)
+                assert not run_moves(fsync - 2, fsync + 1), "run moves at the adc_fsync rise"
+                if any(seen < change < fsync and run == 0 for change, run in runs):
+                    outcome = ("cancelled",)
+                else:
+                    bank = self.banks > 0
+                    self.banks -= int(bank)
+                    if not bank:
+                        events[fsync + 2] += 1
+                    samples = self.case.make_frame()
+                    self.case.send_frame(samples)
+                    frame = dict(fsync=fsync, capture=capture(fsync), bank=bank, samples=samples)
+                    self.fsyncs.append(fsync)
+                    outcome = ("frame", fsync)
+            assert expect is None or expect == outcome, "tick at edge %d: %s, meant %s" % (first, outcome, expect)
+        if frame is not None:
+            if end is not None and end < frame["capture"]:
+                frame = None
+            else:
+                finish(frame)
+                last = max(last, frame["capture"] + 3)
+
+        # each edge: a read samples, then a write acts, then that edge's events count
+        timeline = [(edge, 0 if kind == "read" else 1, index) for index, (edge, kind, _, _, _) in enumerate(accesses)]
+        timeline += [(edge, 2, count) for edge, count in events.items()]
+        for edge, rank, item in sorted(timeline):
+            if rank == 2:
+                chip.discard_frame(item)
+                continue
+            access = accesses[item]
+            if rank == 0:
+                access[4] = chip.read_register(access[2]) & access[3]
+            else:
+                chip.host_write(access[2], access[3])
+
+        case = self.case
+        case.op(OP_ORIGIN)
+        for first, width, count, pitch, _ in self.trains:
+            case.op(OP_TICK_AT, first, width, count, d=pitch)
+        position = 0
+        for select, transactions in self.groups:
+            case.op(OP_AT, select)
+            for j, (kind, addr, value) in enumerate(transactions):
+                flags = FLAG_BURST if j < len(transactions) - 1 else 0
+                access = accesses[position]
+                position += 1
+                if kind == "write":
+                    case.op(OP_WRITE, addr, value, flags=flags)
+                else:
+                    case.op(OP_READ, addr, access[4], value, flags=flags)
+        if end is None:
+            end = max([free, last + 2] + [edge + 1 for edge in events])
+        assert end >= free and end >= max(events, default=0)
+        case.op(OP_AT, end)
+        case.op(OP_FSYNC_CHECK, len(self.fsyncs), self.fsyncs[-1] if self.fsyncs else 0)
+        return self
+
+
 def case_workload():
     case = Case("workload", 1)
     case.standard_setup()
@@ -514,6 +721,7 @@
             case.words.extend(words)
     case.wait(2000)
     case.check_status(0x00FF)
+    case.read(tm.REG_LOST)
     case.pin(PIN_IRQ, 1)
     case.wait_idle()
     case.read(tm.REG_SAMPLES)
@@ -687,7 +895,7 @@
           + [tm.REG_WIN_WDATA0 + k for k in range(4)] + [tm.REG_WIN_MASK0 + k for k in range(4)]
           + [tm.REG_WIN_WRITE] + [tm.REG_WIN_RDATA0 + k for k in range(4)]
           + [tm.REG_WIN_STAT, tm.REG_BIST_FAIL, tm.REG_BIST_CYCLES, tm.REG_VALID0, tm.REG_VALID1,
-             tm.REG_SAMPLES, tm.REG_QN])
+             tm.REG_SAMPLES, tm.REG_QN, tm.REG_LOST])
 
 
 def read_all(case):
@@ -702,7 +910,7 @@
     read_all(case)
 
     # unlisted addresses, some one address bit away from a register
-    for addr in (0x1F, 0x26, 0x27, 0x41, 0x45, 0x47, 0x64, 0x7F):
+    for addr in (0x1F, 0x27, 0x2E, 0x41, 0x45, 0x47, 0x64, 0x7F):
         case.write(addr, 0xFFFF)
         case.read(addr, 0)
     read_all(case)
@@ -868,15 +1076,18 @@
     case.read(tm.REG_SAMPLES)
     case.check_status_stopped()
 
-    # a frame that ends after run is cleared is dropped, and a tick while stopped is ignored
+    # a frame that ends after run is cleared is dropped and sets overrun, and a tick while stopped
+    # is ignored
     case.start(3)
     case.op(OP_TICK)
     case.send_frame(case.make_frame())
     case.write(tm.REG_CTRL, 2)
+    case.chip.discard_frame()
     case.wait(1200)
     case.op(OP_TICK)
     case.wait(1200)
     case.read(tm.REG_SAMPLES)
+    case.read(tm.REG_LOST)
     case.check_status_stopped()
 
     # tracking resumes on the next frames
@@ -997,10 +1208,13 @@
 def case_stop_race():
     """Run = 0 written in each cycle around a pass start; the chip must come back to stopped.
 
-    At a wait of 484 cycles (after the waits before it) the write meets the cycle in which the pass start is issued. The RTL
-    before the fix of that case ignored the start in the lanes, and the bank waited forever.
+    The write takes effect from five edges before the capture of the frame's last bit to eight
+    edges after it, which takes in the cycle in which the pass start is issued. The RTL before the
+    fix of that case ignored the start in the lanes, and the bank waited forever. A write at or
+    before the capture ends the frame while run is 0, which sets overrun.
     """
     case = Case("stop_race", 15)
+    case.clocked()
     case.op(OP_BIST, 1)
     case.chip.host_write(tm.REG_CMD, 2)
     case.op(OP_BIST, 2)
@@ -1010,19 +1224,218 @@
 
     # pass 0 is an output pass after a clear; run = 0 is written near the start of pass 1,
     # which may run or be dropped, so the next clear makes every word known again
-    for wait in range(476, 490):
+    for offset in range(-5, 9):
         case.write(tm.REG_CTRL, 2)
         case.clear()
         case.start(16)
         case.tracked_pass()
         case.poll(tm.REG_SAMPLES, 1)
         case.wait_idle()
-        case.op(OP_TICK)
-        case.send_frame(case.make_frame())
-        case.wait(wait)
-        case.write(tm.REG_CTRL, 2)
+        block = Timed(case, race=True)
+        block.frame(FIRST_FSYNC)
+        block.write(capture(FIRST_FSYNC) + offset, tm.REG_CTRL, 2)
+        block.play()
         case.wait_idle()
         case.check_status()
+        case.read(tm.REG_LOST)
+    case.check_status_stopped()
+    case.output_count()
+    return case
+
+
+def stopped_frame(case):
+    """A started chip, and a frame with a bank that a timed write of run = 0 ends."""
+    case.write(tm.REG_CTRL, 3)
+    block = Timed(case)
+    block.frame(FIRST_FSYNC)
+    return block
+
+
+def fill_banks(case):
+    """Pass 0 of a start runs on the first frame and the second waits, so later frames find no bank."""
+    case.write(tm.REG_CTRL, 3)
+    block = Timed(case)
+    block.frame(FIRST_FSYNC)
+    block.frame(fall_from(capture(FIRST_FSYNC) + 12))
+    return block
+
+
+def drop_waiting(case, block):
+    assert len(block.ended) == 2
+    case.words.extend(case.chip.run_pass(block.ended[0]["samples"]))
+    case.write(tm.REG_CTRL, 2)
+    case.wait_idle()
+    case.read(tm.REG_SAMPLES)
+    case.read(tm.REG_LOST)
+    case.check_status(0x00FF)
+
+
+def storm(case, ticks):
+    """Ticks every other edge through a frame that run = 0 then ends, 1 + ticks events in all."""
+    block = stopped_frame(case)
+    if ticks:
+        block.ignored(FIRST_FSYNC + 9, count=ticks)
+    block.write(capture(FIRST_FSYNC) - 2, tm.REG_CTRL, 2)
+    block.play()
+
+
+STORM_TICKS = (capture(FIRST_FSYNC) - 2 - 6 - 25) // 2 + 1
+
+
+def storms_to(case, value):
+    while case.chip.lost < value:
+        storm(case, min(STORM_TICKS, value - case.chip.lost - 1))
+
+
+def case_lost():
+    case = Case("lost", 16)
+    case.clocked()
+
+    # bist leaves every word 0, so a clear is all the setup that passes need
+    case.op(OP_BIST, 1)
+    case.chip.host_write(tm.REG_CMD, 2)
+    case.op(OP_BIST, 2)
+    case.chip.finish_bist()
+    case.clear()
+    case.write(tm.REG_CTRL, 2)
+    case.write(tm.REG_DECIM, 16)
+    case.read(tm.REG_LOST)
+
+    # an ignored tick, a tick while run is 0 during the frame, and the frame that ends with run at 0
+    block = stopped_frame(case)
+    block.ignored(103)
+    block.burst(150, read_op(tm.REG_LOST), write_op(tm.REG_CTRL, 2))
+    block.tick(740, expect=("dropped",))
+    block.play()
+    case.read(tm.REG_LOST)
+    case.check_status(0x00FF)
+
+    # writes that leave LOST
+    case.write(tm.REG_LOST, 0)
+    case.write(tm.REG_LOST, 0xFFFF)
+    case.read(tm.REG_LOST)
+    case.write(tm.REG_STATUS, 0xFFFE)
+    case.read(tm.REG_LOST)
+    case.check_status(0x00FF)
+
+    # run = 0 at the capture edge itself still ends the frame while run is 0
+    block = stopped_frame(case)
+    block.write(capture(FIRST_FSYNC), tm.REG_CTRL, 2)
+    block.play()
+    case.read(tm.REG_LOST)
+
+    # a tick while stopped, and a request that run cancels three edges after the tick is seen
+    block = Timed(case)
+    block.tick(20, expect=("dropped",))
+    block.burst(10, write_op(tm.REG_CTRL, 3), write_op(tm.REG_CTRL, 2))
+    block.tick(10 + WORD_EDGES + WRITE_EDGE - 4, expect=("cancelled",))
+    block.play()
+    case.read(tm.REG_LOST)
+    case.check_status(0x00FF)
+
+    # a clearing write one edge after, at and one edge before the end of a frame with run at 0
+    for offset in (1, 0, -1):
+        block = stopped_frame(case)
+        block.ignored(200)
+        clear = capture(FIRST_FSYNC) + 2 + offset
+        block.burst(clear - WORD_EDGES - WRITE_EDGE, write_op(tm.REG_CTRL, 2), write_op(tm.REG_STATUS, tm.ST_OVERRUN),
+                    read_op(tm.REG_LOST), read_op(tm.REG_STATUS, 0x00FF))
+        block.play()
+        case.read(tm.REG_LOST)
+
+    # reads one edge before, at and one edge after the same event
+    for offset in (-1, 0, 1):
+        block = stopped_frame(case)
+        block.ignored(200)
+        sample = capture(FIRST_FSYNC) + 2 + offset
+        block.burst(sample - WORD_EDGES - READ_EDGE, write_op(tm.REG_CTRL, 2),
+                    read_op(tm.REG_LOST), read_op(tm.REG_LOST))
+        block.play()
+
+    # Both banks full while pass 0 runs, and a frame without a bank for each access below. The
+    # offset is the access edge less the event edge, so a clear at offset 1 clears its event.
+    block = fill_banks(case)
+    accesses = [("tick", "clear", 1, True), ("tick", "clear", 0, True), ("tick", "clear", -1, False),
+                ("tick", "reads", 0, False),
+                ("no bank", "clear", 0, True), ("no bank", "clear", 1, False), ("no bank", "clear", -1, False),
+                ("double", "clear", 0, True), ("double", "read", 0, False),
+                ("no bank", "read", -1, False), ("no bank", "read", 1, False)]
+    frames_from = capture(fall_from(capture(FIRST_FSYNC) + 12)) + 12
+    spi_from = 1
+    for event, access, offset, status in accesses:
+        lead = WRITE_EDGE if access == "clear" else READ_EDGE
+        gap = 60 if event == "tick" else 0
+        fsync = fall_from(max(frames_from, spi_from + lead - offset - gap - 2))
+        edge = fsync + 2 + gap
+        block.frame(fsync)
+        if event == "double":
+            block.ignored(edge)
+        if access == "reads":
+            # three ticks counted at the first read, one edge after the second and one before the third
+            select = edge - READ_EDGE
+            block.ignored(edge)
+            block.ignored(edge + WORD_EDGES + 1)
+            block.ignored(edge + 2 * WORD_EDGES - 1)
+            transactions = [read_op(tm.REG_LOST)] * 4
+        elif access == "clear":
+            select = edge + offset - WRITE_EDGE
+            if event == "tick":
+                block.ignored(edge)
+            transactions = [write_op(tm.REG_STATUS, tm.ST_OVERRUN), read_op(tm.REG_LOST)]
+            transactions += [read_op(tm.REG_STATUS, 0x00FF)] if status else []
+        else:
+            select = edge + offset - READ_EDGE
+            if event == "tick":
+                block.ignored(edge)
+            transactions = [read_op(tm.REG_LOST)] * 2
+        assert select >= spi_from
+        spi_from = block.burst(select, *transactions)
+        frames_from = max(capture(fsync) + 12, spi_from + READ_EDGE - WORD_EDGES)
+    # the output pass of frame 0 lasts at least 12,288 cycles at the result port
+    assert fsync < capture(FIRST_FSYNC) + 11000
+    block.play()
+    drop_waiting(case, block)
+
+    # a read whose data phase meets the step from 0x7FFF to 0x8000
+    case.clear_status()
+    storms_to(case, 0x7FFF - 50)
+    block = stopped_frame(case)
+    block.ignored(25, count=50)
+    select = 40
+    block.ignored(select + 31 * SPI_HALF + 4)
+    block.burst(select, read_op(tm.REG_LOST), write_op(tm.REG_CTRL, 2))
+    block.play()
+    case.read(tm.REG_LOST)
+
+    # saturation: two events on one edge at 0xFFFE, then more at 0xFFFF
+    storms_to(case, 0xFFFE)
+    case.read(tm.REG_LOST)
+    block = fill_banks(case)
+    fsync = fall_from(capture(fall_from(capture(FIRST_FSYNC) + 12)) + 12)
+    block.frame(fsync)
+    block.ignored(fsync + 2)
+    block.burst(fsync + 100, read_op(tm.REG_LOST), read_op(tm.REG_STATUS, 0x00FF))
+    fsync = fall_from(capture(fsync) + 12)
+    block.frame(fsync)
+    block.ignored(fsync + 100)
+    block.read(fsync + 200, tm.REG_LOST)
+    block.play()
+    drop_waiting(case, block)
+
+    # a chip reset in the middle of a frame, which is not counted, and the first event after it
+    block = stopped_frame(case)
+    block.play(end=400)
+    case.op(OP_RESET, 4)
+    case.chip.reset()
+    case.wait(CAPTURE_EDGES)
+    case.read(tm.REG_LOST)
+    case.check_status_stopped()
+    block = stopped_frame(case)
+    block.ignored(100)
+    block.read(200, tm.REG_LOST)
+    block.write(capture(FIRST_FSYNC) - 2, tm.REG_CTRL, 2)
+    block.play()
+    case.read(tm.REG_LOST)
     case.check_status_stopped()
     case.output_count()
     return case
@@ -1057,7 +1470,7 @@
 
 CASES = [case_workload, case_bist, case_restart, case_decimation, case_rotation,
          case_reset, case_innovation, case_registers,
-         case_schedule, case_passes, case_edges, case_stop_race]
+         case_schedule, case_passes, case_edges, case_lost, case_stop_race]
 
 
 def main():
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -161,9 +161,30 @@
           and chip.read_register(tm.REG_VALID1) == marked and chip.window_word(1, tm.MACRO_COV1, 0x0A5) & 0xFFFF == 3)
 
 
+def test_lost():
+    chip = tm.Chip()
+    chip.discard_frame()
+    chip.discard_frame(2)
+    check("events add to LOST and set overrun", chip.read_register(tm.REG_LOST) == 3 and chip.sticky & tm.ST_OVERRUN)
+    chip.host_write(tm.REG_LOST, 0)
+    chip.host_write(tm.REG_STATUS, 0xFFFE)
+    check("LOST writes and STATUS without bit 0 leave it", chip.read_register(tm.REG_LOST) == 3
+          and chip.sticky & tm.ST_OVERRUN)
+    chip.host_write(tm.REG_STATUS, tm.ST_OVERRUN)
+    check("STATUS bit 0 clears LOST and overrun", chip.read_register(tm.REG_LOST) == 0 and not chip.sticky)
+    chip.discard_frame(0xFFFE)
+    chip.discard_frame(2)
+    top = chip.read_register(tm.REG_LOST)
+    chip.discard_frame()
+    check("LOST holds at 0xFFFF", top == 0xFFFF and chip.read_register(tm.REG_LOST) == 0xFFFF)
+    chip.reset()
+    check("reset clears LOST", chip.read_register(tm.REG_LOST) == 0)
+
+
 def main():
     for test in (test_rounding, test_reciprocal, test_bin_by_hand, test_words,
-                 test_invariants, test_priming, test_registers, test_decimation, test_window_modes):
+                 test_invariants, test_priming, test_registers, test_decimation, test_window_modes,
+                 test_lost):
         test()
     passed = sum(1 for _, ok in results if ok)
     failed = len(results) - passed
