#!/usr/bin/env python3
"""Spoils the pad ring of a top DEF for the tests of scripts/io_ring_ir.py."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../../scripts"))
import io_ring_ir  # noqa: E402


def boxes(cells, lef):
    for cell in cells:
        size = lef[cell["master"]]["size"]
        corners = io_ring_ir.place([(0, 0), size], size, cell["orient"], cell["origin"])
        cell["box"] = [tuple(map(min, *corners)), tuple(map(max, *corners))]
        cell["axis"] = 0 if cell["orient"] in ("N", "S", "FN", "FS") else 1


def neighbours(pad, cells):
    """The ring cells that abut the pad at its two ends."""
    axis = pad["axis"]
    low, high = pad["box"][0][axis], pad["box"][1][axis]
    found = []
    for cell in cells:
        across = min(cell["box"][1][1 - axis], pad["box"][1][1 - axis]) - max(cell["box"][0][1 - axis],
                                                                              pad["box"][0][1 - axis])
        touches = abs(cell["box"][1][axis] - low) < 1e-3 or abs(cell["box"][0][axis] - high) < 1e-3
        if cell is not pad and across > 0 and touches:
            found.append(cell)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"))
    spoil = parser.add_mutually_exclusive_group(required=True)
    spoil.add_argument("--cut", metavar="PAD", help="remove the fillers at both ends of PAD")
    spoil.add_argument("--keep", metavar="PAD", help="turn every other pad of the same cell into fillers")
    args = parser.parse_args()

    try:
        lef = io_ring_ir.read_io_lef(os.path.join(args.kit, io_ring_ir.IO_LEF))
        cells, _, _ = io_ring_ir.read_def(args.def_file)
        units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", io_ring_ir.read_text(args.def_file), flags=re.M)[1])
    except io_ring_ir.CheckError as error:
        sys.exit(f"spoil_ring: {error}")
    boxes(cells, lef)
    by_name = {cell["name"]: cell for cell in cells}
    target = by_name.get(args.cut or args.keep)
    if target is None:
        sys.exit(f"spoil_ring: no ring cell {args.cut or args.keep} in {args.def_file}")

    # cells to remove and lines to add
    added = {}
    if args.cut:
        removed = neighbours(target, cells)
        if len(removed) != 2 or not all(cell["master"].startswith("sg13g2_Filler") for cell in removed):
            sys.exit(f"spoil_ring: {args.cut} does not lie between two fillers")
    else:
        removed = [cell for cell in cells if cell["master"] == target["master"] and cell is not target]
        fillers = sorted(((macro["size"][0], name) for name, macro in lef.items() if name.startswith("sg13g2_Filler")),
                         reverse=True)
        for pad in removed:
            lines, offset, width = [], 0.0, lef[pad["master"]]["size"][0]
            for filler_width, filler in fillers:
                while width - offset >= filler_width - 1e-6:
                    origin = list(pad["origin"])
                    origin[pad["axis"]] += offset
                    lines.append(f"    - {pad['name']}_fill{len(lines)} {filler} + FIXED "
                                 f"( {round(origin[0] * units)} {round(origin[1] * units)} ) {pad['orient']} ;")
                    offset += filler_width
            if abs(offset - width) > 1e-6:
                sys.exit(f"spoil_ring: no fillers add up to the width of {pad['name']}")
            added[pad["name"]] = lines
    names = {cell["name"] for cell in removed}

    # rewrite
    change = sum(len(lines) for lines in added.values()) - len(names)
    inside = False
    with open(args.def_file) as source, open(args.out, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
                line = f"COMPONENTS {int(words[1]) + change} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[:1] == ["-"] and len(words) > 1 and words[1] in names:
                line = "".join(text + "\n" for text in added.get(words[1], []))
            out.write(line)
    print(f"spoil_ring: {args.out}: removed {' '.join(sorted(names))}"
          + (f", {change + len(names)} fillers added" if added else ""))


if __name__ == "__main__":
    main()
