#!/usr/bin/env python3
"""Cell area over the core area that the macros and their halos leave free."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import check_floorplan  # noqa: E402

# Fill and decap cells go in after routing and would count the whole free area.
NOT_COUNTED = r"sg13g2_(fill|decap)_\d+"

# The lane was sized for 53% with its scan flops and 5% of hold cells. Repair after placement adds
# or removes a few points around that estimate, so the floorplan check's window of 50% to 56% holds
# here as well.
LOW, HIGH = (100 * share for share in check_floorplan.UTILIZATION_RANGE)


def lef_classes(paths):
    classes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            kind = re.search(r"^\s*CLASS (\w+)", match.group(2), re.M)
            classes[match.group(1)] = kind.group(1) if kind else ""
    return classes


def def_rows(path, units):
    rows = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if match:
                x, y, across, up, step_x, step_y = match.groups()
                rows.append((int(x) / units, int(y) / units, int(across), int(up),
                             int(step_x) / units, int(step_y) / units))
    return rows


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    ])
    parser.add_argument("--halo", type=float, default=30.0, help="um around a macro whose DEF gives no halo")
    parser.add_argument("--target", type=float, default=53.0, help="%%")
    parser.add_argument("--tolerance", type=float, default=(HIGH - LOW) / 2, help="%% either side of the target")
    args = parser.parse_args()

    for path in [args.def_file] + args.lef:
        if not os.path.isfile(path):
            print(f"FAIL: {path} does not exist")
            print("utilization check failed")
            return 1

    sizes, blocks = check_floorplan.read_lef_sizes(args.lef)
    classes = lef_classes(args.lef)
    try:
        die, components, _ = check_floorplan.read_def(args.def_file)
    except (AttributeError, KeyError) as error:
        print(f"FAIL: {args.def_file} lacks a section that the reader needs ({error})")
        print("utilization check failed")
        return 1
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read(2000000)).group(1))
    failures = []

    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if unknown:
        failures.append(f"no LEF for {', '.join(unknown[:5])}")
    unplaced = [c["name"] for c in components if c["origin"] is None]
    if unplaced:
        failures.append(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        print("utilization check failed")
        return 1

    # macros with their halos
    macros = [c for c in components if c["master"] in blocks]
    keep_outs = []
    for macro in macros:
        box = check_floorplan.footprint(macro, sizes)
        left, bottom, right, top = macro["halo"] or (args.halo,) * 4
        keep_outs.append(check_floorplan.clip((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), die))
    if not macros:
        failures.append("no macro found")

    # The DEF holds no core box, and rows are cut around the macros, so the core is taken as the box
    # around the rows and the keep-out areas.
    rows = def_rows(args.def_file, units)
    if not rows:
        print("FAIL: the DEF has no rows")
        print("utilization check failed")
        return 1
    row_height = min(size[1] for name, size in sizes.items() if classes.get(name) == "CORE" and size[1] > 0)
    row_boxes = [(x, y, x + max(across * step_x, step_x), y + max(up * step_y, row_height))
                 for x, y, across, up, step_x, step_y in rows]
    boxes = row_boxes + keep_outs
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = check_floorplan.union_area([check_floorplan.clip(box, core) for box in keep_outs])
    free_area = core_area - blocked

    cells = [c for c in components
             if classes.get(c["master"]) == "CORE" and not re.fullmatch(NOT_COUNTED, c["master"])]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    utilization = 100.0 * cell_area / free_area

    low, high = args.target - args.tolerance, args.target + args.tolerance
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(macros)} macros block {blocked:.0f} um2, "
          f"free area {free_area:.0f} um2")
    print(f"{len(cells)} cells of {cell_area:.0f} um2: utilization {utilization:.1f}% "
          f"(target {args.target:g}%, allowed {low:g}% to {high:g}%)")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1f}% lies outside {low:g}% to {high:g}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("utilization check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
