#!/usr/bin/env python3
"""Power of a per-instance table (instances.tsv) by unit, by kind and by register."""

import argparse
import collections
import math
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["sequential", "clock gate", "clock tree", "combinational", "macro", "pad", "physical"]

PHYSICAL_CELL = re.compile(r"(sg13g2_(fill|decap|antenna|Filler|Corner)|bondpad_)")
PAD_CELL = re.compile(r"sg13g2_IOPad")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp")
CLOCK_TREE_NAME = re.compile(r"(clkbuf_|clkload|macro_clock_)")
PHYSICAL_NAME = re.compile(r"(FILLER|TAP|PHY|ANTENNA|port_diode)_")
INSERTED_NAME = re.compile(r"(load_slew|rebuffer|fanout|hold|max_cap|input|output|wire|split)\d+$")
UNNAMED_NAME = re.compile(r"(_\d+_|remap\d+)$")
INPUT_REGISTER_NAME = re.compile(r"[A-Za-z]\w*_q(\[\d+\])?(\$|$)")


def fail(message):
    print(f"FAIL: {message}")
    print("power units failed")
    sys.exit(1)


def register_name(instance):
    """Register of a flop instance: the name without the cell suffix and the bit indices."""
    name = instance.lstrip("\\").split("$")[0]
    return re.sub(r"\[\d+\]", "", name).strip()


def kind_of(instance, cell):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    if PAD_CELL.match(cell):
        return "pad"
    if not cell.startswith("sg13g2_"):
        return "macro"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gate"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    if CLOCK_TREE_NAME.match(instance):
        return "clock tree"
    return "combinational"


def unit_of(instance, kind):
    if kind == "physical" or PHYSICAL_NAME.match(instance):
        return "fill, tap, antenna"
    if kind == "clock tree":
        return "clock tree"
    if kind == "clock gate":
        return "clock gates"
    if kind == "pad":
        return "pads"
    if "." in instance:
        return instance.split(".")[0]
    if UNNAMED_NAME.match(instance):
        return "unnamed gates"
    if INSERTED_NAME.match(instance):
        return "inserted buffers"
    if INPUT_REGISTER_NAME.match(instance):
        return "input registers"
    return "other"


def read_table(path):
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != COLUMNS:
                fail(f"{path}: the header is {header}, expected {COLUMNS}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(COLUMNS):
                    fail(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
                try:
                    values = [float(field) for field in fields[2:]]
                except ValueError:
                    fail(f"{path}:{number}: a power is not a number: {line.strip()}")
                if not all(math.isfinite(value) for value in values):
                    fail(f"{path}:{number}: a power is not finite: {line.strip()}")
                internal, switching, leakage, total = values
                if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                    fail(f"{path}:{number}: the total is not the sum of its parts: {line.strip()}")
                rows.append((fields[0], fields[1], values))
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        fail(f"{path}: not a text file")
    if not rows:
        fail(f"{path}: no instances")
    return rows


def print_table(title, sums, order=None):
    total = sum(values[4] for values in sums.values())
    keys = order if order else sorted(sums, key=lambda key: -sums[key][4])
    print(f"{title:<28} {'count':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
    for key in keys:
        if key not in sums:
            continue
        count, internal, switching, leakage, power = sums[key]
        share = 100.0 * power / total if total else 0.0
        print(f"{key:<28} {count:7d} {1e3 * internal:9.4f} {1e3 * switching:9.4f} {1e3 * leakage:9.4f} "
              f"{1e3 * power:9.4f} {share:5.1f}%")
    count = sum(values[0] for values in sums.values())
    parts = [sum(values[index] for values in sums.values()) for index in (1, 2, 3)]
    print(f"{'total':<28} {count:7d} {1e3 * parts[0]:9.4f} {1e3 * parts[1]:9.4f} {1e3 * parts[2]:9.4f} "
          f"{1e3 * total:9.4f}\n")
    return total


def add(sums, key, values):
    entry = sums[key]
    entry[0] += 1
    for index, value in enumerate(values, start=1):
        entry[index] += value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="instances.tsv with the columns " + ", ".join(COLUMNS))
    parser.add_argument("--registers", type=int, metavar="N", default=0,
                        help="also list the N register groups of highest power (bit indices stripped)")
    args = parser.parse_args()

    rows = read_table(args.table)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    kinds = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, cell, values in rows:
        kind = kind_of(instance, cell)
        add(units, unit_of(instance, kind), values)
        add(kinds, kind, values)
        if kind == "sequential":
            add(registers, register_name(instance), values)

    # power in mW
    print(f"{args.table}: {len(rows)} instances, power in mW\n")
    by_unit = print_table("unit", units)
    by_kind = print_table("kind", kinds, KINDS)
    file_sum = math.fsum(values[3] for _, _, values in rows)
    if abs(by_unit - file_sum) > 1e-9 * abs(file_sum) or abs(by_kind - file_sum) > 1e-9 * abs(file_sum):
        fail(f"the sums by unit ({by_unit} W) and by kind ({by_kind} W) differ from the file's {file_sum} W")
    print(f"file sum: {1e3 * file_sum:.4f} mW, equal to both tables")

    if args.registers:
        print(f"\n{args.registers} register groups of highest power, of {len(registers)}")
        print(f"{'bits':>5} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  register")
        ranked = sorted(registers.items(), key=lambda item: -item[1][4])
        for name, (bits, internal, switching, leakage, power) in ranked[:args.registers]:
            print(f"{bits:5d} {1e3 * internal:9.4f} {1e3 * switching:9.4f} {1e3 * leakage:9.4f} {1e3 * power:9.4f}  "
                  f"{name}")


if __name__ == "__main__":
    main()
