#!/usr/bin/env python3
"""Checks that the SRAM pins of a netlist meet flops with nothing but buffers between."""

import argparse
import re
import sys

sys.dont_write_bytecode = True
import netlist  # noqa: E402

SRAM = r"RM_IHPSG13_1P_\w+"
FLOP = r"sg13g2_s?df\w+"
DIODE = r"sg13g2_antennanp"
PASSING = r"sg13g2_(buf_\d+|dlygate\w+|clkbuf\w*)"
TIES = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
CLOCK_PINS = ("A_CLK", "A_BIST_CLK")

# A_DLY is tied high by the plan. The March test writes with every mask bit set, so A_BIST_BM
# is tied high too.
TIED_PINS = {"A_DLY": 1, "A_BIST_BM": 1}

WRAPPERS = ["u_state0", "u_state1", "u_cov0", "u_cov1", "u_rot"]


def bus(pin):
    return pin.split("[")[0]


def source(design, net):
    """Walks back through buffers and delay cells to the first other driver."""
    passed = []
    while True:
        if net in (netlist.CONSTANT_0, netlist.CONSTANT_1):
            return ("constant", net), passed
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return ("drivers", len(drivers)), passed
        instance, pin = drivers[0]
        if instance == "":
            return ("port", pin), passed
        master = design.cells[instance]
        if re.fullmatch(PASSING, master):
            passed.append(master)
            net = design.net(instance, "A")
            if net is None:
                return ("open", instance), passed
            continue
        return ("cell", instance, master, pin), passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tracker_lane")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--wrappers", nargs="+", default=WRAPPERS)
    args = parser.parse_args()

    try:
        design = netlist.load(args.netlist, args.top, args.lef)
    except (netlist.NetlistError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    counts = {"read": 0, "unused": 0, "driven": 0, "tied": 0, "passing": 0}

    macros = {}
    for wrapper in args.wrappers:
        found = [name for name in design.instances_of(SRAM) if re.fullmatch(rf"{wrapper}[./]u_macro", name)]
        if len(found) != 1:
            failures.append(f"{wrapper}: {len(found)} SRAM macros found, 1 expected")
        else:
            macros[wrapper] = found[0]
    others = set(design.instances_of(SRAM)) - set(macros.values())
    for name in sorted(others):
        failures.append(f"{name}: SRAM outside the named wrappers")

    for wrapper, macro in macros.items():
        directions = design.masters[design.cells[macro]].directions
        clock_roots = {}
        for pin, direction in sorted(directions.items()):
            net = design.net(macro, pin)
            label = f"{macro}/{pin}"

            # read data
            if direction == "output":
                if net is None or net not in design.loads:
                    counts["unused"] += 1
                    continue
                if len(design.drivers.get(net, [])) != 1:
                    failures.append(f"{label}: net {net} has {len(design.drivers[net])} drivers")
                for instance, load_pin in design.loads[net]:
                    master = design.cells.get(instance, "port")
                    if re.fullmatch(DIODE, master):
                        continue
                    if not (re.fullmatch(FLOP, master) and load_pin == "D"):
                        failures.append(f"{label}: drives {instance}/{load_pin} ({master}), not a flop's D")
                counts["read"] += 1
                continue
            if direction != "input":
                continue
            if net is None:
                failures.append(f"{label}: not connected")
                continue

            found, passed = source(design, net)
            if passed:
                counts["passing"] += 1

            # clocks
            if pin in CLOCK_PINS:
                clock_roots[pin] = found
                continue

            # ties
            tied = None
            if found[0] == "constant":
                tied = 1 if found[1] == netlist.CONSTANT_1 else 0
            elif found[0] == "cell" and found[2] in TIES:
                tied = TIES[found[2]]
            if tied is not None:
                wanted = TIED_PINS.get(bus(pin))
                if wanted is None:
                    failures.append(f"{label}: tied to {tied}, must come from a flop")
                elif tied != wanted:
                    failures.append(f"{label}: tied to {tied}, must be tied to {wanted}")
                else:
                    counts["tied"] += 1
                continue
            if bus(pin) in TIED_PINS:
                failures.append(f"{label}: not tied ({describe(found)})")
                continue

            # functional and test inputs
            if found[0] == "cell" and re.fullmatch(FLOP, found[2]) and found[3] == "Q":
                counts["driven"] += 1
                continue
            failures.append(f"{label}: driven by {describe(found)}"
                            + (f" after {', '.join(passed)}" if passed else ""))

        if set(clock_roots) != set(CLOCK_PINS):
            failures.append(f"{macro}: clock pins missing")
        elif len(set(clock_roots.values())) != 1:
            failures.append(f"{macro}: A_CLK from {describe(clock_roots['A_CLK'])}, "
                            f"A_BIST_CLK from {describe(clock_roots['A_BIST_CLK'])}")

    print(f"{len(macros)} SRAM macros: {counts['read']} read data bits into flops ({counts['unused']} unused), "
          f"{counts['driven']} inputs from flops ({counts['passing']} through buffers or delay cells), "
          f"{counts['tied']} tied")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        reads = sum("not a flop's D" in failure for failure in failures)
        print(f"{len(failures)} faults: {reads} read data bits, {len(failures) - reads} inputs or macros")
    print("macro pin check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


def describe(found):
    kind = found[0]
    if kind == "cell":
        return f"{found[1]}/{found[3]} ({found[2]})"
    if kind == "port":
        return f"port {found[1]}"
    if kind == "drivers":
        return f"{found[1]} drivers"
    return f"{kind} {found[1]}"


if __name__ == "__main__":
    sys.exit(main())
