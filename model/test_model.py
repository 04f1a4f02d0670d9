import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tracker_model as tm  # noqa: E402

results = []


def check(name, condition, detail=""):
    results.append((name, bool(condition)))
    if not condition:
        print("FAIL %s %s" % (name, detail))


def scalar(value):
    return int(np.asarray(value).reshape(-1)[0])


def test_rounding():
    check("rsh rounds half up", [int(tm.rsh(x, 1)) for x in (-3, -1, 1, 3)] == [-1, 0, 1, 2])
    check("sat limits", int(tm.sat(np.int64(1 << 30), 25)) == (1 << 24) - 1 and int(tm.sat(np.int64(-(1 << 30)), 25)) == -(1 << 24))


def test_reciprocal():
    check("m of S = 1", tm.reciprocal(1) == (1, (1 << 23) - 1))
    check("m of S = 3", tm.reciprocal(3) == (2, 5592405))
    check("m of largest S", tm.reciprocal((1 << 26) - 1) == (26, 4194304))


def test_bin_by_hand():
    # S = 2^20 gives L = 21 and m = 2^23 - 1, so K1 is close to P11 / S = 1/16
    length, m = tm.reciprocal(1 << 20)
    a = lambda v: np.array([[v]], dtype=np.int64)
    result = tm.update_bins(a(500), a(0), a(16), a(65536), a(0), a(65536), a(16384), a(0),
                            a(1000), np.array([[True]]), a(length), a(m), np.array([[False]]))
    expected = dict(k1=16384, k2=0, i_post=563, q_post=0, i_next=563, q_next=0,
                    p11_next=61456, p12_next=0, p22_next=65552)
    got = {key: scalar(result[key]) for key in expected}
    check("bin worked by hand", got == expected, "%s" % got)

    # an invalid channel keeps its states and only rotates
    result = tm.update_bins(a(500), a(-200), a(0), a(1000), a(50), a(900), a(0), a(16384),
                            a(0), np.array([[False]]), a(length), a(m), np.array([[False]]))
    got = [scalar(result[key]) for key in ("i_post", "q_post", "i_next", "q_next", "p11_next", "p22_next", "p12_next")]
    check("priming bin rotates by 90 degrees", got == [500, -200, 200, 500, 900, 1000, -50], "%s" % got)


def test_words():
    check("phasor words", tm.phasor_words(-1, 0x123456) == [0xFFFF, 0xFF12, 0x3456])


def tracking_chip(p0, qn, noise, seed):
    chip = tm.Chip()
    table = tm.rotation_table([50.0, 49.8, 50.25, 50.1])
    for lane in chip.lanes:
        lane.rot[:256] = table
    chip.host_write(tm.REG_P0, p0)
    chip.host_write(tm.REG_QN, qn)
    for port in range(8):
        chip.host_write(tm.REG_R0 + port, noise)
    chip.clear()
    chip.host_write(tm.REG_CTRL, 3)
    return chip, np.random.default_rng(seed)


def test_invariants():
    worst = []
    for p0, qn, noise in ((0xFFFF, 0xFFFF, 0), (0, 0, 0), (0x100, 0x10, 0xFFFF)):
        chip, rng = tracking_chip(p0, qn, noise, p0 + qn)
        for n in range(12):
            frame = rng.integers(-(1 << 23), 1 << 23, size=32)
            words = chip.run_pass(frame)
            if n % 2 == 0 and (words is None or len(words) != tm.WORDS_PER_SET):
                worst.append("output set size")
            if chip.s.min() < 1 or chip.s.max() >= 1 << 26:
                worst.append("S range")
            if np.abs(chip.y).max() >= 1 << 29:
                worst.append("y range")
            for lane in chip.lanes:
                bin0 = lane.cov[0][np.arange(16) << 5]
                if np.any(tm.field(bin0, 20, 20) != 0) or np.any(tm.field(bin0, 0, 20) != 0):
                    worst.append("bin 0 covariance")
                if np.any(tm.field(lane.state[0][np.arange(16) << 5], 16, 24) != 0):
                    worst.append("bin 0 Q")
                for bank in lane.cov:
                    for lsb in (40, 0):
                        values = tm.field(bank, lsb, 20)
                        if values.min() < 0 or values.max() > tm.P_MAX:
                            worst.append("P range")
    check("S >= 1, P in range, bin 0 real", not worst, "%s" % sorted(set(worst)))


def test_priming():
    chip, rng = tracking_chip(0x400, 0x10, 0x100, 5)
    for _ in range(3):
        chip.run_pass(rng.integers(-(1 << 22), 1 << 22, size=32))
    chip.host_write(tm.REG_CTRL, 2)
    chip.host_write(tm.REG_WIN_ADDR, (1 << 12) | (tm.MACRO_COV1 << 9) | (4 << 5) | 3)
    chip.host_write(tm.REG_WIN_MASK0, 0xFFFF)
    chip.host_write(tm.REG_WIN_WRITE, 1)
    check("covariance write marks the channel", chip.read_register(tm.REG_VALID1) == 0xFFFF & ~(1 << 4))
    states = [chip.window_word(1, bank, 4 << 5 | (k >> 1)) for bank in range(2) for k in range(0, 64, 2)]
    chip.host_write(tm.REG_CTRL, 3)
    words = chip.run_pass(rng.integers(-(1 << 22), 1 << 22, size=32))
    i_read = [scalar(tm.field(w, 40, 24)) for w in states]
    i_sent = [int(v) for v in chip.last_phasors[20, :, 0]]
    check("priming channel sends its states as read", words is not None and
          sorted(i_read) == sorted(i_sent[0::2] + i_sent[1::2]))
    check("priming pass leaves the channel valid", chip.read_register(tm.REG_VALID1) == 0xFFFF)


def test_registers():
    chip = tm.Chip()
    chip.host_write(tm.REG_DECIM, 1)
    low = chip.read_register(tm.REG_DECIM)
    chip.host_write(tm.REG_DECIM, 31)
    check("DECIM is held to 2 to 16", (low, chip.read_register(tm.REG_DECIM)) == (2, 16))
    check("run refused without tables", not chip.host_write(tm.REG_CTRL, 1) and chip.sticky & tm.ST_RUN_REFUSED)
    chip.host_write(tm.REG_CTRL, 3)
    chip.host_write(tm.REG_WIN_ADDR, (tm.MACRO_ROT << 9) | 5)
    chip.host_write(tm.REG_WIN_MASK0, 0xFFFF)
    check("rotation write to the half in use refused", not chip.host_write(tm.REG_WIN_WRITE, 1))
    chip.host_write(tm.REG_WIN_ADDR, (tm.MACRO_ROT << 9) | 0x105)
    check("rotation write to the other half accepted", chip.host_write(tm.REG_WIN_WRITE, 1))


def test_decimation():
    chip = tm.Chip()
    chip.host_write(tm.REG_CTRL, 2)
    chip.host_write(tm.REG_CTRL, 3)
    flags = []
    for decimation in (2, 13, 14, 6, 12, 15, 6, 7, 11, 9, 10):
        chip.host_write(tm.REG_DECIM, decimation)
        flags.append(chip.start_pass())
    check("output passes follow the count since run", flags == [True] + [False] * 5 + [True, True, False, True, True])
    chip.host_write(tm.REG_CTRL, 2)
    chip.host_write(tm.REG_CTRL, 3)
    check("a start resets the pass count", chip.read_register(tm.REG_SAMPLES) == 0 and chip.start_pass())


def test_window_modes():
    chip = tm.Chip()
    chip.host_write(tm.REG_WIN_ADDR, (1 << 14) | (tm.MACRO_STATE0 << 9) | 0x1FF)
    chip.host_write(tm.REG_WIN_MASK0, 0xFFFF)
    chip.host_write(tm.REG_WIN_WDATA0, 0x0001)
    chip.host_write(tm.REG_WIN_WDATA0, 0x0002)
    check("auto increment wraps to 0", chip.read_register(tm.REG_WIN_ADDR) == (1 << 14) | 1
          and chip.window_word(0, tm.MACRO_STATE0, 0x1FF) == 1 and chip.window_word(0, tm.MACRO_STATE0, 0) == 2)
    chip.host_write(tm.REG_WIN_ADDR, (1 << 14) | (5 << 9) | 0x010)
    refused = not chip.host_write(tm.REG_WIN_WDATA0, 0x0003)
    check("a refused write keeps the address", refused and chip.read_register(tm.REG_WIN_ADDR) & 0x1FF == 0x010
          and chip.sticky & tm.ST_WIN_REFUSED)
    chip.clear()
    chip.host_write(tm.REG_WIN_ADDR, (1 << 13) | (tm.MACRO_COV1 << 9) | 0x0A5)
    chip.host_write(tm.REG_WIN_WRITE, 1)
    marked = 0xFFFF & ~(1 << 5)
    check("a write to both lanes marks a channel of each", chip.read_register(tm.REG_VALID0) == marked
          and chip.read_register(tm.REG_VALID1) == marked and chip.window_word(1, tm.MACRO_COV1, 0x0A5) & 0xFFFF == 3)


def test_lost():
    chip = tm.Chip()
    chip.discard_frame()
    chip.discard_frame(2)
    check("events add to LOST and set overrun", chip.read_register(tm.REG_LOST) == 3 and chip.sticky & tm.ST_OVERRUN)
    chip.host_write(tm.REG_LOST, 0)
    chip.host_write(tm.REG_STATUS, 0xFFFE)
    check("LOST writes and STATUS without bit 0 leave it", chip.read_register(tm.REG_LOST) == 3
          and chip.sticky & tm.ST_OVERRUN)
    chip.host_write(tm.REG_STATUS, tm.ST_OVERRUN)
    check("STATUS bit 0 clears LOST and overrun", chip.read_register(tm.REG_LOST) == 0 and not chip.sticky)
    chip.discard_frame(0xFFFE)
    chip.discard_frame(2)
    top = chip.read_register(tm.REG_LOST)
    chip.discard_frame()
    check("LOST holds at 0xFFFF", top == 0xFFFF and chip.read_register(tm.REG_LOST) == 0xFFFF)
    chip.reset()
    check("reset clears LOST", chip.read_register(tm.REG_LOST) == 0)


def test_revision():
    chip = tm.Chip()
    value = chip.read_register(tm.REG_REV)
    check("REV holds base 0x15, zeros and the metal revision", value >> 8 == 0x15 and (value >> 4) & 0xF == 0
          and value & 0xF == tm.METAL_REVISION and 0 <= tm.METAL_REVISION <= 0xF, "%04x" % value)
    check("REV writes are ignored", chip.host_write(tm.REG_REV, value ^ 0xFFFF) is True
          and chip.read_register(tm.REG_REV) == value)
    chip.reset()
    check("REV is constant over reset", chip.read_register(tm.REG_REV) == value)
    check("addresses beside REV and IRQ_CFG read 0", chip.read_register(tm.REG_REV - 1) == 0
          and chip.read_register(tm.REG_IRQ_CFG + 1) == 0)


def test_irq_config():
    chip = tm.Chip()
    check("IRQ_CFG resets to 0 with irq low", chip.read_register(tm.REG_IRQ_CFG) == 0 and chip.irq() == 0)
    chip.host_write(tm.REG_IRQ_CFG, 0xFFFF)
    check("IRQ_CFG keeps bit 0 alone", chip.read_register(tm.REG_IRQ_CFG) == 1)
    check("active low irq is high with nothing pending", chip.irq() == 1)
    chip.host_write(tm.REG_IRQ_CFG, 0xFFFE)
    check("IRQ_CFG bit 0 cleared", chip.read_register(tm.REG_IRQ_CFG) == 0 and chip.irq() == 0)

    levels = []
    for bit in range(8):
        chip.sticky = 1 << bit
        for enable in (0, 1 << bit, 0xFF ^ (1 << bit)):
            chip.host_write(tm.REG_IRQ_EN, enable)
            for polarity in (0, 1):
                chip.host_write(tm.REG_IRQ_CFG, polarity)
                levels.append(chip.irq() == (int(enable == 1 << bit) ^ polarity))
    check("irq is the pending interrupt XOR IRQ_CFG[0]", all(levels) and len(levels) == 48)

    chip.sticky = 0
    chip.host_write(tm.REG_IRQ_EN, tm.ST_RUN_REFUSED)
    chip.host_write(tm.REG_IRQ_CFG, 1)
    chip.host_write(tm.REG_CTRL, 1)
    low = chip.irq()
    chip.host_write(tm.REG_IRQ_CFG, 0)
    check("a polarity change keeps the interrupt asserted", (low, chip.irq()) == (0, 1)
          and chip.sticky == tm.ST_RUN_REFUSED)
    chip.host_write(tm.REG_IRQ_CFG, 1)
    chip.host_write(tm.REG_STATUS, tm.ST_RUN_REFUSED)
    check("clearing the sticky bit deasserts the active low irq", chip.irq() == 1)

    check("IRQ_CFG changes no other register", chip.read_register(tm.REG_REV) == tm.REV_VALUE
          and chip.read_register(tm.REG_IRQ_EN) == tm.ST_RUN_REFUSED and chip.read_register(tm.REG_IRQ_CFG + 1) == 0)
    chip.host_write(tm.REG_REV, 0)
    chip.host_write(tm.REG_IRQ_CFG + 1, 0)
    check("writes beside IRQ_CFG leave it", chip.read_register(tm.REG_IRQ_CFG) == 1)
    chip.reset()
    check("reset clears IRQ_CFG and irq", chip.read_register(tm.REG_IRQ_CFG) == 0 and chip.irq() == 0)


def main():
    for test in (test_rounding, test_reciprocal, test_bin_by_hand, test_words,
                 test_invariants, test_priming, test_registers, test_decimation, test_window_modes,
                 test_lost, test_revision, test_irq_config):
        test()
    passed = sum(1 for _, ok in results if ok)
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
