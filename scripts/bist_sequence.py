#!/usr/bin/env python3
"""The tester's BIST sequence: writes the vectors of the BIST testbench and the table of the test note."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
import netlist  # noqa: E402

SPI_HALF = 6
SPI_CYCLES = (2 * 24 + 3) * SPI_HALF
SETTLE_CYCLES = 16
RESET_CYCLES = 16
WAIT_CYCLES = 16
CYCLE_LIMIT = 6000
MARCH_COMMANDS = 5120
POLL_READS = 30

REGISTERS = {"ID": 0x00, "CMD": 0x02, "STATUS": 0x03, "IRQ_EN": 0x04, "BIST_FAIL": 0x20, "BIST_CYCLES": 0x21}
PINS = {"bist_fail": 0, "irq": 1}
OPS = {"end": 0, "reset": 1, "idle": 2, "write": 3, "read": 4, "range": 5, "poll": 6, "pin": 7, "settle": 8}

BIST_DONE = 1 << 6
BIST_RUNNING = 1 << 10

# lane, macro, bit and stuck value of each forced fault; macro numbers follow BIST_FAIL
MACROS = ["u_state0", "u_state1", "u_cov0", "u_cov1", "u_rot"]
WIDTHS = {"u_state0": 64, "u_state1": 64, "u_cov0": 64, "u_cov1": 64, "u_rot": 32}
FAULTS = [
    (0, 0, 0, 1),
    (0, 1, 63, 0),
    (0, 2, 61, 1),
    (0, 3, 20, 0),
    (0, 4, 31, 1),
    (1, 0, 40, 0),
    (1, 1, 15, 1),
    (1, 2, 0, 0),
    (1, 3, 59, 1),
    (1, 4, 7, 0),
]


class Step:
    def __init__(self, op, text, register=None, pin=None, data=0, mask=0, expect=0, high=0, count=0):
        self.op = op
        self.text = text
        self.register = register
        self.pin = pin
        self.data = data
        self.mask = mask
        self.expect = expect
        self.high = high
        self.count = count

    def cycles(self):
        if self.op in ("settle", "reset", "idle"):
            return self.count
        if self.op in ("write", "read", "range"):
            return SPI_CYCLES
        if self.op == "poll":
            return None
        if self.op == "pin":
            return 1
        return 0

    def word(self):
        if self.register is not None:
            address = REGISTERS[self.register]
        elif self.pin is not None:
            address = PINS[self.pin]
        else:
            address = 0
        fields = [(OPS[self.op], 8), (address, 8), (self.data, 16), (self.mask, 16), (self.expect, 16),
                  (self.high, 16), (self.count, 16), (self.cycles() or 0, 32)]
        value = 0
        for field, width in fields:
            assert 0 <= field < (1 << width), (self.text, field)
            value = (value << width) | field
        return f"{value:032x}"


def sequence(fault=None):
    """Steps of one run; fault is an index into FAULTS, or None for a good chip."""
    flags = 0 if fault is None else 1 << (5 * FAULTS[fault][0] + FAULTS[fault][1])
    failing = 1 if flags else 0
    return [
        Step("settle", "rst_n low, CLK_IN held low", count=SETTLE_CYCLES),
        Step("reset", "rst_n low, CLK_IN running", count=RESET_CYCLES),
        Step("idle", "release rst_n, spi_cs_n high", count=WAIT_CYCLES),
        Step("pin", "bist_fail low after reset", pin="bist_fail", expect=0),
        Step("read", "identification", register="ID", mask=0xFFFF, expect=0xCA1D),
        Step("read", "chip stopped, no status bit set", register="STATUS", mask=0xFFFF, expect=0x0000),
        Step("write", "enable BIST done onto irq", register="IRQ_EN", data=BIST_DONE),
        Step("write", "start BIST", register="CMD", data=0x0002),
        Step("read", "BIST running, not done", register="STATUS", mask=BIST_RUNNING | BIST_DONE,
             expect=BIST_RUNNING),
        Step("pin", "bist_fail low while BIST runs", pin="bist_fail", expect=0),
        Step("poll", "poll until BIST done", register="STATUS", mask=BIST_DONE, expect=BIST_DONE,
             count=POLL_READS),
        Step("read", "done, not running, tables valid cleared", register="STATUS", mask=0xFFFF,
             expect=BIST_DONE),
        Step("pin", "irq high on BIST done", pin="irq", expect=1),
        Step("pin", "bist_fail shows the OR of the fail flags", pin="bist_fail", expect=failing),
        Step("read", "fail flag of each macro", register="BIST_FAIL", mask=0xFFFF, expect=flags),
        Step("range", "March C- length", register="BIST_CYCLES", expect=MARCH_COMMANDS, high=CYCLE_LIMIT),
        Step("write", "clear BIST done", register="STATUS", data=BIST_DONE),
        Step("pin", "irq low again", pin="irq", expect=0),
        Step("read", "no status bit set", register="STATUS", mask=0xFFFF, expect=0x0000),
        Step("pin", "bist_fail held until the next start", pin="bist_fail", expect=failing),
        Step("end", "end of the sequence"),
    ]


def dout_nets(lane_netlist):
    """The lane's net on A_DOUT[bit] of each faulted macro, as a Verilog name inside the lane."""
    lane = netlist.read_verilog(lane_netlist).get("tracker_lane")
    if lane is None:
        raise netlist.NetlistError(f"{lane_netlist} holds no module tracker_lane")
    found = {}
    for instance in lane.instances:
        match = re.fullmatch(r"(u_\w+)\.u_macro", instance.name)
        if match and match.group(1) in MACROS:
            found[match.group(1)] = instance.connections.get("A_DOUT", [])
    nets = []
    for lane_index, macro, bit, value in FAULTS:
        name = MACROS[macro]
        bits = found.get(name)
        if bits is None or len(bits) != WIDTHS[name]:
            raise netlist.NetlistError(f"{name}.u_macro has no {WIDTHS[name]}-bit A_DOUT")
        net = bits[WIDTHS[name] - 1 - bit]
        if net.startswith("1'b") or net == "":
            raise netlist.NetlistError(f"{name}.u_macro A_DOUT[{bit}] is tied to {net}")
        nets.append(verilog_name(lane, net))
    return nets


def verilog_name(module, net):
    match = re.fullmatch(r"(.+)\[(\d+)\]", net)
    if match and match.group(1) in module.ranges:
        base, index = match.groups()
        return f"{escape(base)}[{index}]"
    return escape(net)


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_vectors(folder, lane_netlist):
    os.makedirs(folder, exist_ok=True)
    runs = [("pass", None)] + [(f"fault{index}", index) for index in range(len(FAULTS))]
    for name, fault in runs:
        with open(os.path.join(folder, f"{name}.hex"), "w") as handle:
            for step in sequence(fault):
                handle.write(step.word() + "\n")
    nets = dout_nets(lane_netlist)
    with open(os.path.join(folder, "faults.svh"), "w") as handle:
        for index, ((lane_index, macro, bit, value), net) in enumerate(zip(FAULTS, nets)):
            handle.write(f"{index}: begin force dut.u_lane{lane_index}.{net} = 1'b{value}; "
                         f"fault_name = \"u_lane{lane_index}.{MACROS[macro]} A_DOUT[{bit}] stuck at {value}\"; end\n")
    with open(os.path.join(folder, "runs.txt"), "w") as handle:
        for name, fault in runs:
            handle.write(f"{name} {-1 if fault is None else fault}\n")


def hex16(value):
    return f"0x{value:04X}"


def value_text(step):
    if step.op == "write":
        return hex16(step.data)
    if step.op in ("settle", "reset"):
        return "rst_n = 0"
    if step.op == "idle":
        return "rst_n = 1"
    return ""


def expect_text(step):
    if step.op in ("read", "poll"):
        text = hex16(step.expect)
        if step.mask != 0xFFFF:
            text += f" under mask {hex16(step.mask)}"
        return text
    if step.op == "range":
        return f"{step.expect:,} to {step.high:,}"
    if step.op == "pin":
        return str(step.expect)
    return ""


def cycles_text(step):
    if step.op == "poll":
        return f"{SPI_CYCLES} a read, at most {step.count} reads"
    cycles = step.cycles()
    return f"{cycles:,}" if cycles else ""


def rows(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return lines + [""]


def write_tables(folder):
    actions = {"settle": "power-up", "reset": "reset", "idle": "wait", "write": "SPI write", "read": "SPI read",
               "range": "SPI read", "poll": "SPI read, repeated", "pin": "strobe"}
    body = []
    steps = [step for step in sequence() if step.op != "end"]
    for number, step in enumerate(steps, 1):
        where = ""
        if step.register:
            where = f"{step.register} (0x{REGISTERS[step.register]:02X})"
        elif step.pin:
            where = f"``{step.pin}``"
        body.append([str(number), actions[step.op], where, value_text(step), expect_text(step), cycles_text(step),
                     step.text])
    header = [".. generated by scripts/bist_sequence.py from its step table, do not edit", ""]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "test_bist_sequence.rst"), "w") as handle:
        handle.write("\n".join(header + rows(["Step", "Action", "Register or pin", "Drive", "Expected", "Cycles",
                                              "Purpose"], body)))

    body = []
    for index, (lane_index, macro, bit, value) in enumerate(FAULTS):
        flag = 5 * lane_index + macro
        body.append([f"fault{index}", f"``u_lane{lane_index}``", f"``{MACROS[macro]}``",
                     f"A_DOUT[{bit}] stuck at {value}", str(flag), hex16(1 << flag), "1"])
    with open(os.path.join(folder, "test_bist_faults.rst"), "w") as handle:
        handle.write("\n".join(header + rows(["Run", "Lane", "Macro", "Fault", "BIST_FAIL bit", "BIST_FAIL",
                                              "``bist_fail``"], body)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", help="folder that takes the reStructuredText tables of the sequence and the faults")
    parser.add_argument("--vectors", help="folder that takes the vectors of every run and the fault forces")
    parser.add_argument("--lane-netlist", help="routed lane netlist, for the nets that the faults force")
    args = parser.parse_args()
    if not args.tables and not args.vectors:
        parser.error("give --tables, --vectors or both")
    if args.tables:
        write_tables(args.tables)
    if args.vectors:
        if not args.lane_netlist:
            parser.error("--vectors needs --lane-netlist")
        try:
            write_vectors(args.vectors, args.lane_netlist)
        except (netlist.NetlistError, OSError) as error:
            print(f"FAIL: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
