"""Bit-exact model of Calendula-HPT, working on the chip's own memory words."""

import numpy as np

CHANNELS = 32
LANE_CHANNELS = 16
BINS = 64
WORDS_PER_SET = CHANNELS * BINS * 3

ID_VALUE = 0xCA1D
BASE_REVISION = 0x15
METAL_REVISION = 0
REV_VALUE = (BASE_REVISION << 8) | METAL_REVISION

REG_ID = 0x00
REG_CTRL = 0x01
REG_CMD = 0x02
REG_STATUS = 0x03
REG_IRQ_EN = 0x04
REG_DECIM = 0x05
REG_ROT_HALF = 0x06
REG_P0 = 0x07
REG_R0 = 0x08
REG_WIN_ADDR = 0x10
REG_WIN_WDATA0 = 0x11
REG_WIN_MASK0 = 0x15
REG_WIN_WRITE = 0x19
REG_WIN_RDATA0 = 0x1A
REG_WIN_STAT = 0x1E
REG_BIST_FAIL = 0x20
REG_BIST_CYCLES = 0x21
REG_VALID0 = 0x22
REG_VALID1 = 0x23
REG_SAMPLES = 0x24
REG_QN = 0x25
REG_LOST = 0x26
REG_REV = 0x30
REG_IRQ_CFG = 0x31

LOST_MAX = 0xFFFF

ST_OVERRUN = 1 << 0
ST_RUN_REFUSED = 1 << 1
ST_CLEAR_REFUSED = 1 << 2
ST_BIST_REFUSED = 1 << 3
ST_WIN_REFUSED = 1 << 4
ST_ROT_REFUSED = 1 << 5
ST_BIST_DONE = 1 << 6
ST_CLEAR_DONE = 1 << 7
ST_BUSY = 1 << 8
ST_CLEARING = 1 << 9
ST_BIST_RUNNING = 1 << 10
ST_HALF_IN_USE = 1 << 11
ST_SWAP_PENDING = 1 << 12
ST_TABLES_VALID = 1 << 13
ST_RUN = 1 << 14

MACRO_STATE0, MACRO_STATE1, MACRO_COV0, MACRO_COV1, MACRO_ROT = range(5)

P_MAX = (1 << 19) - 1


def rsh(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, n):
    return np.clip(x, -(1 << (n - 1)), (1 << (n - 1)) - 1)


def clamp(x, lo, hi):
    return np.clip(x, lo, hi)


def sext(x, n):
    x = np.asarray(x, dtype=np.int64) & ((1 << n) - 1)
    return np.where(x >= (1 << (n - 1)), x - (1 << n), x)


def field(words, lsb, width):
    return sext((np.asarray(words, dtype=np.uint64) >> np.uint64(lsb)) & np.uint64((1 << width) - 1), width)


def ufield(words, lsb, width):
    return ((np.asarray(words, dtype=np.uint64) >> np.uint64(lsb)) & np.uint64((1 << width) - 1)).astype(np.int64)


def pack(value, lsb, width):
    return (np.asarray(value, dtype=np.int64).astype(np.uint64) & np.uint64((1 << width) - 1)) << np.uint64(lsb)


def reciprocal(s):
    """Bit length L and mantissa m of a kept variance S (1 to 2^26 - 1)."""
    s = int(s)
    assert 1 <= s < (1 << 26)
    length = s.bit_length()
    normalized = s << (26 - length)
    m = min((1 << 48) // normalized, (1 << 23) - 1)
    return length, m


def phasor_words(i_value, q_value):
    i_value = int(i_value) & 0xFFFFFF
    q_value = int(q_value) & 0xFFFFFF
    return [i_value >> 8, ((i_value & 0xFF) << 8) | (q_value >> 16), q_value & 0xFFFF]


def update_bins(i, q, qn, p11, p12, p22, cos, sin, e, valid, length, m, is_bin0):
    """One bin step on broadcast arrays, giving the phasor and the write-back values."""
    shift = length + 4
    g1 = m * p11
    g2 = m * p12
    k1 = np.where(valid, clamp(rsh(g1, shift), 0, 1 << 18), 0)
    k2 = np.where(valid, sat(rsh(g2, shift), 20), 0)

    cc = (cos - sin) * (cos + sin)
    cs = sin * cos
    c2 = rsh(cc, 14)
    s2 = rsh(cs, 13)

    i_post = sat(i + rsh(e * k1, 18), 24)
    q_post = sat(q + rsh(e * k2, 18), 24)

    p11_post = clamp(p11 - rsh(p11 * k1, 18), 0, P_MAX)
    p12_post = sat(p12 - rsh(p12 * k1, 18), 20)
    p22_post = clamp(p22 - rsh(p12 * k2, 18), 0, P_MAX)

    i_next = sat(rsh(i_post * cos - q_post * sin, 14), 24)
    q_next = sat(rsh(i_post * sin + q_post * cos, 14), 24)

    d = p11_post - p22_post
    a = p11_post + p22_post
    t1 = d * c2
    t2 = p12_post * s2
    t3 = d * s2
    t4 = p12_post * c2
    p11_next = clamp(rsh(a * (1 << 14) + t1 - 2 * t2, 15) + qn, 0, P_MAX)
    p22_next = clamp(rsh(a * (1 << 14) - t1 + 2 * t2, 15) + qn, 0, P_MAX)
    p12_next = sat(rsh(t3 + 2 * t4, 15), 20)

    q_next = np.where(is_bin0, 0, q_next)
    p12_next = np.where(is_bin0, 0, p12_next)
    p22_next = np.where(is_bin0, 0, p22_next)
    return dict(i_post=i_post, q_post=q_post, k1=k1, k2=k2,
                i_next=i_next, q_next=q_next,
                p11_next=p11_next, p12_next=p12_next, p22_next=p22_next)


class Lane:
    def __init__(self):
        self.state = [np.zeros(512, dtype=np.uint64) for _ in range(2)]
        self.cov = [np.zeros(512, dtype=np.uint64) for _ in range(2)]
        self.rot = np.zeros(512, dtype=np.uint64)

    def macro(self, number):
        return [self.state[0], self.state[1], self.cov[0], self.cov[1], self.rot][number]

    def copy(self):
        other = Lane()
        other.state = [bank.copy() for bank in self.state]
        other.cov = [bank.copy() for bank in self.cov]
        other.rot = self.rot.copy()
        return other


# address and bank of every (channel, bin) of a lane
_CH, _BIN = np.meshgrid(np.arange(LANE_CHANNELS), np.arange(BINS), indexing="ij")
WORD_ADDR = (_CH << 5) | (_BIN >> 1)
WORD_BANK = _BIN & 1
ROT_ADDR = ((_CH >> 2) << 6) | _BIN


class Chip:
    def __init__(self):
        self.lanes = [Lane(), Lane()]
        self.reset()

    def reset(self):
        """Chip reset, which leaves the words of the macros as they are."""
        self.ctrl_run = 0
        self.tables_valid = 0
        self.decim = 2
        self.rot_half = 0
        self.half_in_use = 0
        self.p0 = 0x0100
        self.noise = [0x0100] * 8
        self.qn = 0x0010
        self.irq_en = 0
        self.sticky = 0
        self.win_addr = 0
        self.win_wdata = [0, 0, 0, 0]
        self.win_mask = [0, 0, 0, 0]
        self.win_rdata = 0
        self.win_ready = 0
        self.swap_pending_half = None
        self.pass_count = 0
        self.y = np.zeros(CHANNELS, dtype=np.int64)
        self.s = np.ones(CHANNELS, dtype=np.int64)
        self.valid = np.zeros(CHANNELS, dtype=bool)
        self.bist_fail = 0
        self.bist_running = False
        self.lost = 0
        self.irq_cfg = 0

    # state of the control

    def stopped(self):
        return self.ctrl_run == 0

    def swap_pending(self):
        return (not self.stopped()) and self.rot_half != self.half_in_use

    def status(self):
        value = self.sticky
        value |= int(self.bist_running) << 10
        value |= self.half_in_use << 11
        value |= int(self.swap_pending()) << 12
        value |= self.tables_valid << 13
        value |= self.ctrl_run << 14
        return value

    def irq_pending(self):
        return int((self.sticky & self.irq_en & 0xFF) != 0)

    def irq(self):
        """Level of the irq pin, where IRQ_CFG[0] makes the interrupt active low."""
        return self.irq_pending() ^ self.irq_cfg

    def valid_bits(self, lane):
        bits = 0
        for c in range(LANE_CHANNELS):
            if self.valid[lane * LANE_CHANNELS + c]:
                bits |= 1 << c
        return bits

    # register access

    def read_register(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CTRL:
            return self.ctrl_run | (self.tables_valid << 1)
        if addr == REG_STATUS:
            return self.status()
        if addr == REG_IRQ_EN:
            return self.irq_en
        if addr == REG_DECIM:
            return self.decim
        if addr == REG_ROT_HALF:
            return self.rot_half
        if addr == REG_P0:
            return self.p0
        if REG_R0 <= addr < REG_R0 + 8:
            return self.noise[addr - REG_R0]
        if addr == REG_WIN_ADDR:
            return self.win_addr
        if REG_WIN_WDATA0 <= addr < REG_WIN_WDATA0 + 4:
            return self.win_wdata[addr - REG_WIN_WDATA0]
        if REG_WIN_MASK0 <= addr < REG_WIN_MASK0 + 4:
            return self.win_mask[addr - REG_WIN_MASK0]
        if REG_WIN_RDATA0 <= addr < REG_WIN_RDATA0 + 4:
            return (self.win_rdata >> (16 * (addr - REG_WIN_RDATA0))) & 0xFFFF
        if addr == REG_WIN_STAT:
            return self.win_ready
        if addr == REG_BIST_FAIL:
            return self.bist_fail
        if addr in (REG_VALID0, REG_VALID1):
            return self.valid_bits(addr - REG_VALID0)
        if addr == REG_SAMPLES:
            return self.pass_count & 0xFFFF
        if addr == REG_QN:
            return self.qn
        if addr == REG_LOST:
            return self.lost
        if addr == REG_REV:
            return REV_VALUE
        if addr == REG_IRQ_CFG:
            return self.irq_cfg
        return 0

    def host_write(self, addr, data):
        """Apply one SPI write; returns True when it was accepted."""
        data &= 0xFFFF
        if addr == REG_CTRL:
            return self._write_ctrl(data)
        if addr == REG_CMD:
            if data & 1:
                accepted = self.clear()
                if data & 2:
                    # a clear and a BIST start in one write: the clear is taken, the start refused
                    self.sticky |= ST_BIST_REFUSED
                    accepted = False
                return accepted
            if data & 2:
                return self.start_bist()
            return True
        if addr == REG_STATUS:
            self.sticky &= ~(data & 0xFF)
            if data & ST_OVERRUN:
                self.lost = 0
            return True
        if addr == REG_IRQ_EN:
            self.irq_en = data & 0xFF
        elif addr == REG_DECIM:
            self.decim = min(max(data, 2), 16)
        elif addr == REG_ROT_HALF:
            self.rot_half = data & 1
            if self.stopped():
                self.half_in_use = self.rot_half
        elif addr == REG_P0:
            self.p0 = data
        elif REG_R0 <= addr < REG_R0 + 8:
            self.noise[addr - REG_R0] = data
        elif addr == REG_QN:
            self.qn = data
        elif addr == REG_IRQ_CFG:
            self.irq_cfg = data & 1
        elif addr == REG_WIN_ADDR:
            self.win_addr = data & 0x7FFF
            return self._window_read()
        elif REG_WIN_WDATA0 <= addr < REG_WIN_WDATA0 + 4:
            self.win_wdata[addr - REG_WIN_WDATA0] = data
            if addr == REG_WIN_WDATA0 and (self.win_addr >> 14) & 1:
                return self._window_write()
        elif REG_WIN_MASK0 <= addr < REG_WIN_MASK0 + 4:
            self.win_mask[addr - REG_WIN_MASK0] = data
        elif addr == REG_WIN_WRITE:
            return self._window_write()
        return True

    def _write_ctrl(self, data):
        run = data & 1
        self.tables_valid = (data >> 1) & 1
        if run and not self.ctrl_run:
            if not self.tables_valid or self.bist_running:
                self.sticky |= ST_RUN_REFUSED
                return False
            self.ctrl_run = 1
            self.pass_count = 0
            return True
        if not run and self.ctrl_run:
            self.ctrl_run = 0
            self.half_in_use = self.rot_half
        return True

    def clear(self):
        if not self.stopped() or self.bist_running:
            self.sticky |= ST_CLEAR_REFUSED
            return False
        for lane in self.lanes:
            for bank in range(2):
                lane.state[bank][:] = np.uint64(self.qn)
                bins = (np.arange(512) & 31) * 2 + bank
                p22 = np.where(bins == 0, 0, self.p0)
                lane.cov[bank][:] = pack(self.p0, 40, 20) | pack(p22, 0, 20)
        for c in range(CHANNELS):
            self.y[c] = 0
            # S is held at 1 or more, also when P0 and R are both 0
            self.s[c] = max(64 * self.p0 + self.noise[c // 4], 1)
            self.valid[c] = True
        self.sticky |= ST_CLEAR_DONE
        return True

    def start_bist(self):
        if not self.stopped() or self.bist_running:
            self.sticky |= ST_BIST_REFUSED
            return False
        self.tables_valid = 0
        self.bist_running = True
        return True

    def finish_bist(self):
        """March C- ends with every word written 0 and read back."""
        for lane in self.lanes:
            for number in range(5):
                lane.macro(number)[:] = 0
        self.bist_fail = 0
        self.bist_running = False
        self.sticky |= ST_BIST_DONE

    def _window_target(self):
        addr = self.win_addr & 0x1FF
        macro = (self.win_addr >> 9) & 7
        lane = (self.win_addr >> 12) & 1
        both = (self.win_addr >> 13) & 1
        return addr, macro, lane, both

    def _window_read(self):
        addr, macro, lane, _ = self._window_target()
        self.win_ready = 0
        if macro > 4 or self.bist_running:
            self.sticky |= ST_WIN_REFUSED
            return False
        self.win_rdata = int(self.lanes[lane].macro(macro)[addr])
        self.win_ready = 1
        return True

    def _window_write(self):
        addr, macro, lane, both = self._window_target()
        if macro > 4 or self.bist_running:
            self.sticky |= ST_WIN_REFUSED
            return False
        if macro < 4 and not self.stopped():
            self.sticky |= ST_WIN_REFUSED
            return False
        if macro == 4 and not self.stopped():
            half = addr >> 8
            if half == self.half_in_use or self.swap_pending():
                # a refused rotation write is also a refused window access
                self.sticky |= ST_ROT_REFUSED | ST_WIN_REFUSED
                return False
        data = 0
        mask = 0
        for k in range(4):
            data |= (self.win_wdata[k] & 0xFFFF) << (16 * k)
            mask |= (self.win_mask[k] & 0xFFFF) << (16 * k)
        if macro == 4:
            data &= 0xFFFFFFFF
            mask &= 0xFFFFFFFF
        for target in ([0, 1] if both else [lane]):
            memory = self.lanes[target].macro(macro)
            old = int(memory[addr])
            memory[addr] = np.uint64((old & ~mask) | (data & mask))
            if macro < 4:
                self.valid[target * LANE_CHANNELS + (addr >> 5)] = False
        if (self.win_addr >> 14) & 1:
            self.win_addr = (self.win_addr & ~0x1FF) | ((addr + 1) & 0x1FF)
        return True

    # passes

    def start_pass(self):
        """Counts the pass, takes its half and tells whether it is an output pass."""
        number = self.pass_count
        output = (number % self.decim) == 0
        self.half_in_use = self.rot_half
        self.pass_count += 1
        return output

    def run_pass(self, samples, output=None):
        """One pass over a frame of 32 samples; returns the set's words or None."""
        if output is None:
            output = self.start_pass()
        half = self.half_in_use
        phasors = np.zeros((CHANNELS, BINS, 2), dtype=np.int64)
        self.last_innovation = np.zeros(CHANNELS, dtype=np.int64)
        self.last_gain = np.zeros(CHANNELS, dtype=np.int64)
        for lane_number, lane in enumerate(self.lanes):
            base = lane_number * LANE_CHANNELS
            state = np.where(WORD_BANK == 0, lane.state[0][WORD_ADDR], lane.state[1][WORD_ADDR])
            cov = np.where(WORD_BANK == 0, lane.cov[0][WORD_ADDR], lane.cov[1][WORD_ADDR])
            rot = lane.rot[(half << 8) | ROT_ADDR]

            e = np.zeros((LANE_CHANNELS, 1), dtype=np.int64)
            length = np.ones((LANE_CHANNELS, 1), dtype=np.int64)
            m = np.zeros((LANE_CHANNELS, 1), dtype=np.int64)
            valid = np.zeros((LANE_CHANNELS, 1), dtype=bool)
            for c in range(LANE_CHANNELS):
                g = base + c
                length[c, 0], m[c, 0] = reciprocal(self.s[g])
                if self.valid[g]:
                    valid[c, 0] = True
                    e[c, 0] = int(sat(np.int64(int(samples[g]) - int(self.y[g])), 25))
                self.last_innovation[g] = e[c, 0]

            result = update_bins(
                field(state, 40, 24), field(state, 16, 24), ufield(state, 0, 16),
                field(cov, 40, 20), field(cov, 20, 20), field(cov, 0, 20),
                field(rot, 16, 16), field(rot, 0, 16),
                e, valid, length, m, _BIN == 0)

            new_state = pack(result["i_next"], 40, 24) | pack(result["q_next"], 16, 24) | (state & np.uint64(0xFFFF))
            new_cov = pack(result["p11_next"], 40, 20) | pack(result["p12_next"], 20, 20) | pack(result["p22_next"], 0, 20)
            for bank in range(2):
                select = WORD_BANK == bank
                lane.state[bank][WORD_ADDR[select]] = new_state[select]
                lane.cov[bank][WORD_ADDR[select]] = new_cov[select]

            for c in range(LANE_CHANNELS):
                g = base + c
                self.y[g] = int(result["i_next"][c].sum())
                total = int(result["p11_next"][c].sum()) + self.noise[g // 4]
                self.s[g] = total if total != 0 else 1
                self.valid[g] = True
            self.last_gain[base:base + LANE_CHANNELS] = result["k1"].max(axis=1)
            phasors[base:base + LANE_CHANNELS, :, 0] = result["i_post"]
            phasors[base:base + LANE_CHANNELS, :, 1] = result["q_post"]
        self.last_phasors = phasors
        if not output:
            return None
        return set_words(phasors)

    def discard_frame(self, events=1):
        """Events that set overrun on one clk edge: an ignored tick, a frame without a bank or
        a frame that ends while run is 0."""
        self.sticky |= ST_OVERRUN
        self.lost = min(self.lost + events, LOST_MAX)

    def window_word(self, lane, macro, addr):
        return int(self.lanes[lane].macro(macro)[addr])

    def copy_memories(self):
        return [lane.copy() for lane in self.lanes]


def set_words(phasors):
    words = []
    for c in range(LANE_CHANNELS):
        for k in range(BINS):
            for g in (c, LANE_CHANNELS + c):
                words.extend(phasor_words(phasors[g, k, 0], phasors[g, k, 1]))
    return words


def rotation_table(frequency):
    """cos/sin words of one half for the four local ports, Q2.14."""
    words = np.zeros(256, dtype=np.uint64)
    for port in range(4):
        f = frequency[port]
        for k in range(BINS):
            angle = 2.0 * np.pi * k * f / 12800.0
            cos = int(round(16384.0 * np.cos(angle)))
            sin = int(round(16384.0 * np.sin(angle)))
            words[port * 64 + k] = ((cos & 0xFFFF) << 16) | (sin & 0xFFFF)
    return words
