#!/usr/bin/env python3
"""Toggle counts of the nets and registers of one scope of a VCD dump."""

import argparse
import collections
import re
import sys

from power_units import register_name

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
SEQUENTIAL_OUTPUTS = {"Q", "Q_N"}
SEQUENTIAL_CONTROLS = {"CLK", "GATE", "GATE_N"}


def fail(message):
    print(f"FAIL: {message}")
    print("toggle listing failed")
    sys.exit(1)


class Signal:
    __slots__ = ("names", "width", "value", "toggles")

    def __init__(self, width):
        self.names = []
        self.width = width
        self.value = None
        self.toggles = [0] * width

    def change(self, value):
        value = value.lower()
        value = value.rjust(self.width, value[0] if value[0] in "xz" else "0")
        if self.value is not None:
            for bit in range(self.width):
                if value[bit] != self.value[bit]:
                    self.toggles[bit] += 1
        self.value = value


def read_header(stream, scope):
    """Signals by identifier, each with its names below the given scope."""
    signals = {}
    path = []
    timescale = None
    found = False
    statement = []
    for line in stream:
        for token in line.split():
            if token != "$end":
                statement.append(token)
                continue
            keyword = statement[0] if statement else ""
            if keyword == "$enddefinitions":
                if timescale is None:
                    fail("the dump has no timescale")
                if not found:
                    fail(f"the dump has no scope {'.'.join(scope)}")
                return signals, timescale
            if keyword == "$timescale":
                text = "".join(statement[1:])
                match = re.fullmatch(r"(\d+)([a-z]+)", text)
                if not match or match.group(2) not in TIME_UNITS:
                    fail(f"timescale {text} cannot be read")
                timescale = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif keyword == "$scope":
                path.append(statement[2])
                found = found or path == scope
            elif keyword == "$upscope":
                path.pop()
            elif keyword == "$var":
                width, code, name = int(statement[2]), statement[3], statement[4].lstrip("\\")
                suffix = statement[5] if len(statement) > 5 else ""
                signal = signals.setdefault(code, Signal(width))
                if path[:len(scope)] == scope:
                    signal.names.append((tuple(path[len(scope):]), name, suffix))
            statement = []
    fail("the dump ends in its header")


def read_changes(stream, signals):
    first = last = None
    for line in stream:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
            if first is None:
                first = time
            last = time
        elif head and head in "01xzXZ":
            signal = signals.get(line[1:].strip())
            if signal is not None:
                signal.change(head)
        elif head in "bB":
            value, code = line[1:].split()
            signal = signals.get(code)
            if signal is not None:
                signal.change(value)
        elif head in "rR":
            fail(f"real value in the dump: {line.strip()}")
    if first is None or last == first:
        fail("the dump has no time span")
    return first, last


def bit_names(name, suffix, width):
    """Names of the bits of a variable, most significant first as the dump gives them."""
    if width == 1:
        return [name + suffix]
    match = re.fullmatch(r"\[(\d+):(\d+)\]", suffix)
    if not match:
        fail(f"{name}: range {suffix!r} cannot be read")
    high, low = int(match.group(1)), int(match.group(2))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--scope", default="lane_idle_tb.dut", help="instance of the design in the dump")
    parser.add_argument("--clock", default="clk", help="clock port of the design")
    parser.add_argument("--period", type=float, default=8.6956, help="expected clock period in ns")
    parser.add_argument("--nets", help="write every net's toggles to this TSV file")
    parser.add_argument("--registers", help="write every register group's toggles to this TSV file")
    parser.add_argument("--limit", type=int, default=40, help="lines of each printed table")
    args = parser.parse_args()

    scope = [part for part in re.split(r"[./]", args.scope) if part]
    try:
        with open(args.vcd, errors="replace") as stream:
            signals, timescale = read_header(stream, scope)
            first, last = read_changes(stream, signals)
    except OSError as error:
        fail(f"{args.vcd}: {error.strerror}")

    # nets of the design's own level, and the ports of the cells below it
    nets = {}
    unknown_nets = 0
    cells = collections.defaultdict(dict)
    for signal in signals.values():
        for path, name, suffix in signal.names:
            for bit, bit_name in enumerate(bit_names(name, suffix, signal.width)):
                if not path:
                    nets[bit_name] = signal.toggles[bit]
                    if signal.value and signal.value[bit] in "xz":
                        unknown_nets += 1
                elif len(path) == 1:
                    cells[path[0]][bit_name] = signal.toggles[bit]
    if args.clock not in nets:
        fail(f"no clock {args.clock} in scope {args.scope}")

    window = (last - first) * timescale * 1e9
    cycles = nets[args.clock] / 2
    if cycles < 1:
        fail(f"the clock {args.clock} does not toggle")
    period = window / cycles
    print(f"window: {window:.4f} ns, {cycles:g} cycles of {period:.4f} ns, {len(nets)} nets, "
          f"{len(cells)} cells, {unknown_nets} nets unknown at the end")
    if abs(period - args.period) > 1e-3 * args.period:
        fail(f"the dump's clock period {period:.4f} ns differs from {args.period} ns")

    # nets
    moving = sorted(((count, name) for name, count in nets.items() if count), key=lambda item: (-item[0], item[1]))
    clock_nets = [name for count, name in moving if count == nets[args.clock]]
    print(f"\n{len(moving)} nets toggle, {len(clock_nets)} of them at the clock's rate")
    rates = collections.Counter(count for count, _ in moving)
    print(f"{'toggles':>9} {'per cycle':>9} {'nets':>6}  examples")
    for count, number in sorted(rates.items(), key=lambda item: -item[0]):
        examples = [name for toggles, name in moving if toggles == count][:3]
        print(f"{count:9d} {count / cycles:9.3f} {number:6d}  {' '.join(examples)}")
    named = [(count, name) for count, name in moving if not re.fullmatch(r"_\d+_|net\d+|clknet_.*", name)]
    print(f"\nnamed nets that toggle ({len(named)})")
    for count, name in named[:args.limit]:
        print(f"{count:9d} {count / cycles:9.3f}  {name}")
    if args.nets:
        with open(args.nets, "w") as table:
            table.write("net\ttoggles\tper_cycle\n")
            for count, name in moving:
                table.write(f"{name}\t{count}\t{count / cycles:.4f}\n")

    # registers: cells with a state output and a clock or gate input
    groups = collections.defaultdict(lambda: [0, 0, 0, 0])
    for cell, ports in cells.items():
        controls = SEQUENTIAL_CONTROLS & ports.keys()
        if not controls or not SEQUENTIAL_OUTPUTS & ports.keys():
            continue
        toggles = max(ports.get(output, 0) for output in SEQUENTIAL_OUTPUTS)
        group = groups[register_name(cell)]
        group[0] += 1
        group[1] += max(ports[control] for control in controls) > 0
        group[2] += toggles > 0
        group[3] += toggles
    if not groups:
        fail(f"no register found below {args.scope}")
    bits = sum(values[0] for values in groups.values())
    clocked = sum(values[1] for values in groups.values())
    print(f"\nregisters: {bits} bits in {len(groups)} groups, {clocked} bits clocked in the window, "
          f"{sum(values[2] for values in groups.values())} bits toggle")
    print(f"{'bits':>5} {'clocked':>7} {'toggling':>8} {'toggles':>9} {'per cycle':>9}  register")
    ranked = sorted(groups.items(), key=lambda item: (-item[1][3], -item[1][1], item[0]))
    for name, (width, clock, toggling, toggles) in ranked[:args.limit]:
        if not clock and not toggles:
            break
        print(f"{width:5d} {clock:7d} {toggling:8d} {toggles:9d} {toggles / cycles:9.3f}  {name}")
    if args.registers:
        with open(args.registers, "w") as table:
            table.write("register\tbits\tclocked_bits\ttoggling_bits\ttoggles\tper_cycle\n")
            for name, (width, clock, toggling, toggles) in ranked:
                table.write(f"{name}\t{width}\t{clock}\t{toggling}\t{toggles}\t{toggles / cycles:.4f}\n")


if __name__ == "__main__":
    main()
