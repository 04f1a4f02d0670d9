#!/usr/bin/env python3
"""Lane utilization by the sizing rule, on the floorplan, with the placed and routed figures beside it."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import check_floorplan  # noqa: E402

# Fill and decap cells go in after routing and would count the whole free area.
NOT_COUNTED = r"sg13g2_(fill|decap)_\d+"

# The lane outline was sized at RTL freeze for 53% of the free area, from the synthesized cells with
# their scan flops and 5% added for hold cells. The floorplan holds exactly those cells, since the
# flops are swapped there. Rounding the die to whole rows and sites moves the figure by well under a
# point. A netlist changed after freeze keeps the frozen outline, given with --frozen-outline: it is
# then held to that outline and may not fill it beyond the window, while fewer cells are reported.
TARGET = 53.0
TOLERANCE = 1.0
HOLD_SHARE = 0.05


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


def fail(message):
    print(f"FAIL: {message}")
    print("utilization check failed")
    return 1


def measure(def_file, sizes, blocks, classes, halo):
    """Free area of the core and standard-cell area of one DEF, or an error text."""
    try:
        die, components, _ = check_floorplan.read_def(def_file)
    except (AttributeError, KeyError) as error:
        return f"{def_file} lacks a section that the reader needs ({error})"
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_file).read(2000000)).group(1))
    unknown = sorted({c["master"] for c in components if c["master"] not in sizes})
    if unknown:
        return f"{def_file}: no LEF for {', '.join(unknown[:5])}"

    # macros with their halos
    macros = [c for c in components if c["master"] in blocks]
    if not macros:
        return f"{def_file}: no macro found"
    if any(macro["origin"] is None for macro in macros):
        return f"{def_file}: a macro is not placed"
    keep_outs = []
    for macro in macros:
        box = check_floorplan.footprint(macro, sizes)
        left, bottom, right, top = macro["halo"] or (halo,) * 4
        keep_outs.append(check_floorplan.clip((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top), die))

    # The DEF holds no core box, and rows are cut around the macros, so the core is taken as the box
    # around the rows and the keep-out areas.
    rows = def_rows(def_file, units)
    if not rows:
        return f"{def_file} has no rows"
    row_height = min(size[1] for name, size in sizes.items() if classes.get(name) == "CORE" and size[1] > 0)
    row_boxes = [(x, y, x + max(across * step_x, step_x), y + max(up * step_y, row_height))
                 for x, y, across, up, step_x, step_y in rows]
    boxes = row_boxes + keep_outs
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = check_floorplan.union_area([check_floorplan.clip(box, core) for box in keep_outs])

    cells = [c for c in components
             if classes.get(c["master"]) == "CORE" and not re.fullmatch(NOT_COUNTED, c["master"])]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    return {"core": core, "macros": len(macros), "blocked": blocked, "free": core_area - blocked,
            "cells": len(cells), "cell_area": cell_area}


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan_def", help="the floorplan, with the scan flops swapped in and no other cell added")
    parser.add_argument("--placed", help="placed DEF, reported beside the rule's figure")
    parser.add_argument("--routed", help="routed DEF, reported beside the rule's figure")
    parser.add_argument("--lef", action="append", default=[
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    ])
    parser.add_argument("--halo", type=float, default=30.0, help="um around a macro whose DEF gives no halo")
    parser.add_argument("--frozen-outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="die in um fixed at RTL freeze, for a netlist changed after it")
    args = parser.parse_args()

    stages = [("floorplan", args.floorplan_def), ("placed", args.placed), ("routed", args.routed)]
    stages = [(stage, path) for stage, path in stages if path]
    for path in [path for _, path in stages] + args.lef:
        if not os.path.isfile(path):
            return fail(f"{path} does not exist")

    sizes, blocks = check_floorplan.read_lef_sizes(args.lef)
    classes = lef_classes(args.lef)
    figures = {}
    for stage, path in stages:
        figure = measure(path, sizes, blocks, classes, args.halo)
        if isinstance(figure, str):
            return fail(figure)
        figures[stage] = figure

    sizing = figures["floorplan"]
    core = sizing["core"]
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {sizing['macros']} macros block "
          f"{sizing['blocked']:.0f} um2, free area {sizing['free']:.0f} um2")
    for stage, figure in figures.items():
        if figure["free"] != sizing["free"]:
            return fail(f"the {stage} free area of {figure['free']:.0f} um2 differs from the floorplan's")
    needed = sizing["cell_area"] * (1 + HOLD_SHARE)
    utilization = 100.0 * needed / sizing["free"]
    print(f"floorplan: {sizing['cells']} cells of {sizing['cell_area']:.0f} um2 with scan flops, "
          f"{needed:.0f} um2 with {100 * HOLD_SHARE:g}% for hold cells: utilization {utilization:.1f}% "
          f"(rule {TARGET:g}%, allowed {TARGET - TOLERANCE:g}% to {TARGET + TOLERANCE:g}%)")
    for stage in ("placed", "routed"):
        if stage in figures:
            figure = figures[stage]
            print(f"{stage}: {figure['cells']} cells of {figure['cell_area']:.0f} um2: "
                  f"{100.0 * figure['cell_area'] / figure['free']:.1f}% (reported, not judged)")
    if args.frozen_outline:
        width, height = args.frozen_outline
        die = check_floorplan.read_def(args.floorplan_def)[0]
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        if abs(die_width - width) > 0.005 or abs(die_height - height) > 0.005:
            return fail(f"die {die_width:.2f} x {die_height:.2f} um differs from the frozen outline {width:.2f} x {height:.2f} um")
        print(f"die {die_width:.2f} x {die_height:.2f} um, the frozen outline")
        if utilization > TARGET + TOLERANCE:
            return fail(f"utilization {utilization:.1f}% lies above {TARGET + TOLERANCE:g}% in the frozen outline")
        if utilization < TARGET - TOLERANCE:
            print(f"note: utilization {utilization:.1f}% lies below {TARGET - TOLERANCE:g}%, since the netlist "
                  f"has fewer cells than the one that fixed the outline")
    elif not TARGET - TOLERANCE <= utilization <= TARGET + TOLERANCE:
        return fail(f"utilization {utilization:.1f}% lies outside {TARGET - TOLERANCE:g}% to {TARGET + TOLERANCE:g}%")
    print("utilization check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
