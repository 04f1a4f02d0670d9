#!/usr/bin/env python3
"""Checks a placed lane DEF against the floorplan rules of the lane."""

import argparse
import os
import re
import sys

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_SIGNAL_LAYER = "Metal5"
# The outline was sized at RTL freeze for 53% with the scan flops and a hold share, and stays fixed.
# Release 1.2's clock gates took about 4,400 multiplexers out, which leaves the placed lane at 50%, so
# the lower bound sits at 45% and only an outline far too large for its logic fails it.
UTILIZATION_RANGE = (0.45, 0.56)
MACRO_ORIENTATIONS = {"N": "R0", "FS": "MX"}
WEST_OUTPUTS = ("smp_",)


def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            if re.search(r"CLASS BLOCK", body):
                blocks.add(name)
    return sizes, blocks


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", rest)
        components.append({
            "name": name.replace("\\", ""),
            "master": master,
            "origin": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "orient": place.group(3) if place else None,
            "halo": tuple(float(v) / units for v in halo.groups()) if halo else None,
        })
    pins = []
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET \S+(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        if "SPECIAL" in rest or re.search(r"USE (POWER|GROUND)", rest):
            continue
        direction = re.search(r"DIRECTION (\w+)", rest).group(1)
        place = re.search(r"(?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", rest)
        pins.append({
            "name": name.replace("\\", ""),
            "direction": direction,
            "at": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
        })
    return die, components, pins


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def clip(box, die):
    return (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def signal_layers(settings):
    text = open(settings).read()
    found = re.findall(r"\b(Metal\d|TopMetal\d)-(Metal\d|TopMetal\d)\b", text)
    found += re.findall(r"-max_routing_layer\s+(\S+)()", text)
    return found


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True, help="Tcl settings that name the routing layers")
    parser.add_argument("--lef", action="append", default=[
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    ])
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    failures = []

    # macros
    macros = [c for c in components if c["master"] in blocks]
    if not macros:
        failures.append("no macro found")
    for macro in macros:
        if macro["orient"] not in MACRO_ORIENTATIONS:
            failures.append(f"macro {macro['name']} has orientation {macro['orient']}, not R0 or MX")
        if macro["halo"] is None:
            failures.append(f"macro {macro['name']} has no halo")
    keep_outs = []
    for macro in macros:
        box = footprint(macro, sizes)
        left, bottom, right, top = macro["halo"] or (0, 0, 0, 0)
        keep_outs.append((macro, box, (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    for macro, box, _ in keep_outs:
        for other, _, other_halo in keep_outs:
            if other is not macro and overlaps(box, other_halo):
                failures.append(f"macro {macro['name']} overlaps the halo of {other['name']}")

    # utilization of the area left free by the macros and halos
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    blocked = union_area([clip(halo, die) for _, _, halo in keep_outs])
    cells = [c for c in components if c["master"] not in blocks]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells)
    utilization = cell_area / (die_area - blocked)
    low, high = UTILIZATION_RANGE
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.1%} of the free area lies outside {low:.0%} to {high:.0%}")

    # pins
    for pin in pins:
        if pin["at"] is None:
            failures.append(f"pin {pin['name']} is not placed")
            continue
        west = pin["direction"] == "INPUT" or pin["name"].startswith(WEST_OUTPUTS)
        edge_x = die[0] if west else die[2]
        if abs(pin["at"][0] - edge_x) > 1.0:
            failures.append(f"pin {pin['name']} is not on the {'west' if west else 'east'} edge")

    # routing layers
    layers = signal_layers(args.settings)
    if not layers:
        failures.append(f"no routing layers found in {args.settings}")
    for pair in layers:
        for layer in pair:
            if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER):
                failures.append(f"routing layer {layer} in {args.settings} lies above {TOP_SIGNAL_LAYER}")

    # scan flops, spares aside, which stay out of the chains
    flops = [c for c in cells if re.match(r"sg13g2_s?df", c["master"])]
    spares = [c for c in flops if c["name"].startswith("spare_")]
    flops = [c for c in flops if not c["name"].startswith("spare_")]
    scan = [c for c in flops if c["master"].startswith("sg13g2_sdf")]
    if not flops or len(scan) < len(flops):
        failures.append(f"{len(scan)} scan flops for {len(flops)} flops")
    if any(c["master"].startswith("sg13g2_sdf") for c in spares):
        failures.append("a spare flop has scan")

    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, free area {die_area - blocked:.0f} um2, "
          f"cells {cell_area:.0f} um2, utilization {utilization:.1%}")
    print(f"{len(macros)} macros, {len(pins)} signal pins, {len(scan)} of {len(flops)} flops with scan, "
          f"{len(spares)} spare flops")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
