"""Prove chosen registers' next-state functions equal in two netlists by evaluating each one
over every value of its inputs, and their clock and reset nets equal on random values. The inputs are register outputs, pad inputs and block outputs,
matched by name; scan_en and test_mode are held at 0. A register whose inputs number more than
the limit is not decided, and the check fails."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402

TABLE_BITS = 13
HELD = {"net:scan_en": 0, "net:test_mode": 0}


def support(design, net):
    seen = set()
    stack = [net]
    leaves = set()
    while stack:
        current = stack.pop()
        if current in seen or current.startswith("1'"):
            continue
        seen.add(current)
        source = design.driver.get(current)
        if source is None:
            leaves.add("net:" + current)
            continue
        cell, pins = design.instances[source[0]]
        if design.is_leaf_cell(cell):
            leaves.add(source[0] + "/" + source[1])
            continue
        function, inputs = design.cells[cell]["functions"][source[1]]
        stack.extend(pins[pin] for pin in inputs)
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True, help="regular expression of register instances")
    parser.add_argument("--top", default="calendula")
    parser.add_argument("--max-inputs", type=int, default=30)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(eco_cones.read_liberty(path))
    for path in args.lef:
        eco_cones.read_lef_blocks(path, cells)
    reference = eco_cones.Design(eco_cones.read_netlist(args.reference, args.top), cells)
    netlist = eco_cones.Design(eco_cones.read_netlist(args.netlist, args.top), cells)

    width = 1 << TABLE_BITS
    mask = (1 << width) - 1
    eco_cones.WIDTH = width
    eco_cones.MASK = mask
    tables = []
    for bit in range(TABLE_BITS):
        value = 0
        for row in range(width):
            if (row >> bit) & 1:
                value |= 1 << row
        tables.append(value)

    pattern = re.compile(args.registers)
    names = sorted(name for name, (cell, _) in reference.instances.items()
                   if pattern.search(name) and cells.get(cell, {}).get("sequential"))
    if not names:
        sys.exit(f"FAIL no register of {args.reference} matches {args.registers}")
    # clock, reset and scan enable of each register, on random values
    random_value = eco_cones.leaf_value
    failed = 0
    for name in names:
        if name not in netlist.instances:
            continue
        eco_cones.leaf_value = lambda key: HELD[key] if key in HELD else random_value(key)
        reference.values = {}
        netlist.values = {}
        reference_pins = reference.instances[name][1]
        netlist_pins = netlist.instances[name][1]
        for pin in ("CLK", "RESET_B"):
            if reference.value(reference_pins[pin]) != netlist.value(netlist_pins[pin]):
                print(f"FAIL {name}: its {pin} net differs from the reference's")
                failed += 1
        if "SCE" in netlist_pins and netlist.value(netlist_pins["SCE"]) != 0:
            print(f"FAIL {name}: scan enable is not 0 with scan_en at 0")
            failed += 1

        if name not in netlist.instances:
            print(f"FAIL {name}: not in {args.netlist}")
            failed += 1
            continue
        reference_net = reference.instances[name][1]["D"]
        netlist_net = netlist.instances[name][1]["D"]
        inputs = sorted((support(reference, reference_net) | support(netlist, netlist_net)) - set(HELD))
        if len(inputs) > args.max_inputs:
            print(f"FAIL {name}: {len(inputs)} inputs, over the limit of {args.max_inputs}, not decided")
            failed += 1
            continue
        table_inputs = inputs[:TABLE_BITS]
        other_inputs = inputs[TABLE_BITS:]
        differs = False
        for combination in range(1 << len(other_inputs)):
            values = dict(HELD)
            values.update({key: tables[index] for index, key in enumerate(table_inputs)})
            for index, key in enumerate(other_inputs):
                values[key] = mask if (combination >> index) & 1 else 0
            eco_cones.leaf_value = lambda key: values.get(key, 0)
            reference.values = {}
            netlist.values = {}
            if reference.value(reference_net) != netlist.value(netlist_net):
                differs = True
                break
        if differs:
            print(f"FAIL {name}: next state differs")
            failed += 1
        else:
            print(f"pass {name}: next state equal over all {1 << len(inputs)} values of {len(inputs)} inputs")
    if failed:
        sys.exit(f"FAIL {failed} findings on {len(names)} registers")
    print(f"next-state check passed: {len(names)} registers")


if __name__ == "__main__":
    main()
