#!/usr/bin/env python3
"""Lists the chip's pads from the final layout, numbered for the package, as a table in doc/pads.rst."""

import argparse
import csv
import os
import re
import sys

DEFAULT_DEF = "build/calendula/final.def"
KIT_IO_LEF = "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
BOND_PAD_LEF = "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
BOND_PAD_MASTER = "bondpad_70x70"
PAD_MASTER = re.compile(r"sg13g2_IOPad\w+")
DOMAINS = {"VDD": "core", "VSS": "core", "IOVDD": "I/O", "IOVSS": "I/O"}
SIDES = ("west", "south", "east", "north")


class PadError(Exception):
    pass


def read_lef(path):
    """Size and pin rectangles of every macro, in microns."""
    macros = {}
    macro = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], [])
            elif words[0] == "RECT" and pin is not None:
                pin.append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] != "PIN":
                pin = None
    return macros


def transform(rect, size, orient, origin):
    """Places a rectangle of a cell of the given size, as DEF places the cell at origin."""
    width, height = size
    maps = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orient not in maps:
        raise PadError(f"unknown orientation {orient}")
    place = maps[orient]
    corners = [place(x, y) for x, y in ((0, 0), (width, height))]
    shift_x = origin[0] - min(x for x, _ in corners)
    shift_y = origin[1] - min(y for _, y in corners)
    points = [place(x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + shift_x for x, _ in points]
    ys = [y + shift_y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Die, pad and bond pad placements, ports and the nets of the bond pads."""
    layout = {"die": None, "units": 1000.0, "components": {}, "ports": {}, "bond_nets": {}, "net_ports": {}}
    section = None
    net = None
    port = None
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as def_file:
        for line in def_file:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = tuple(value / layout["units"] for value in numbers[:4])
                elif re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                net = None
                port = None
                continue

            if section == "COMPONENTS":
                match = component.match(line)
                if match and (match.group(2) == BOND_PAD_MASTER or PAD_MASTER.fullmatch(match.group(2))):
                    name, master, x, y, orient = match.groups()
                    units = layout["units"]
                    layout["components"][name] = (master, (int(x) / units, int(y) / units), orient)
            elif section == "PINS":
                match = re.match(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
                if match:
                    port = {"net": match.group(2), "direction": None, "use": "SIGNAL"}
                    layout["ports"][match.group(1)] = port
                if port is not None:
                    for key, value in re.findall(r"\+\s+(DIRECTION|USE)\s+(\S+)", line):
                        port["direction" if key == "DIRECTION" else "use"] = value
            else:
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                if net is None or "(" not in line:
                    continue
                for instance in re.findall(r"\(\s*(\S+)\s+pad\s*\)", line):
                    layout["bond_nets"].setdefault(instance, set()).add(net)
                for name in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", line):
                    layout["net_ports"].setdefault(net, set()).add(name)
    if layout["die"] is None:
        raise PadError(f"{path} has no DIEAREA")
    return layout


def side_of(box, die):
    """The die edge that the pad cell lies nearest to."""
    distances = {
        "west": box[0] - die[0],
        "south": box[1] - die[1],
        "east": die[2] - box[2],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def pad_list(def_path, io_lef, bond_lef):
    """One record a pad, numbered counter-clockwise from the north-west corner, seen from above."""
    layout = read_def(def_path)
    cells = read_lef(io_lef)
    bond_cells = read_lef(bond_lef)
    if BOND_PAD_MASTER not in bond_cells:
        raise PadError(f"{bond_lef} has no {BOND_PAD_MASTER}")
    bond_size = bond_cells[BOND_PAD_MASTER]["size"]

    pads = []
    for name, (master, origin, orient) in sorted(layout["components"].items()):
        if master == BOND_PAD_MASTER:
            continue
        if master not in cells or cells[master]["size"] is None:
            raise PadError(f"pad cell {master} of {name} is not in {io_lef}")
        size = cells[master]["size"]
        box = transform((0.0, 0.0) + size, size, orient, origin)
        side = side_of(box, layout["die"])

        bond_name = "IO_BOND_" + name
        if bond_name not in layout["components"]:
            raise PadError(f"pad {name} has no bond pad {bond_name}")
        _, bond_origin, bond_orient = layout["components"][bond_name]
        bond_box = transform((0.0, 0.0) + bond_size, bond_size, bond_orient, bond_origin)
        nets = layout["bond_nets"].get(bond_name, set())
        if len(nets) != 1:
            raise PadError(f"bond pad {bond_name} is on {len(nets)} nets: {sorted(nets)}")
        net = nets.pop()

        # The bond pad must sit on the cell's pad pin, which a supply pad cell names after its supply.
        pin_name = "pad" if "pad" in cells[master]["pins"] else net.lower()
        pad_pins = [transform(rect, size, orient, origin) for rect in cells[master]["pins"].get(pin_name, [])]
        if not any(touches(bond_box, pin) for pin in pad_pins):
            raise PadError(f"bond pad {bond_name} does not meet pin {pin_name} of {name} ({master})")

        ports = layout["net_ports"].get(net, set()) | ({net} if net in layout["ports"] else set())
        if len(ports) != 1:
            raise PadError(f"net {net} of {name} reaches {len(ports)} ports: {sorted(ports)}")
        port_name = ports.pop()
        port = layout["ports"][port_name]

        if port["use"] in ("POWER", "GROUND"):
            if net not in DOMAINS:
                raise PadError(f"supply net {net} of {name} has no domain")
            direction = port["use"].lower()
            domain = DOMAINS[net]
        else:
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(port["direction"])
            cell_direction = "in" if master == "sg13g2_IOPadIn" else "out" if "Out" in master else None
            if direction is None or direction != cell_direction:
                raise PadError(f"port {port_name} is {port['direction']} but its pad {name} is {master}")
            domain = "I/O"

        pads.append({
            "instance": name,
            "name": port_name,
            "side": side,
            "cell": master,
            "direction": direction,
            "domain": domain,
            "x": (bond_box[0] + bond_box[2]) / 2,
            "y": (bond_box[1] + bond_box[3]) / 2,
            "box": box,
            "bond_box": bond_box,
        })

    # counter-clockwise: west side southward, south side eastward, east side northward, north side westward
    order = {
        "west": lambda pad: -pad["y"],
        "south": lambda pad: pad["x"],
        "east": lambda pad: pad["y"],
        "north": lambda pad: -pad["x"],
    }
    numbered = []
    for side in SIDES:
        on_side = sorted((pad for pad in pads if pad["side"] == side), key=order[side])
        for position, pad in enumerate(on_side, 1):
            pad["position"] = position
            numbered.append(pad)
    for number, pad in enumerate(numbered, 1):
        pad["number"] = number
    return layout["die"], numbered


def series(items):
    return ", ".join(items[:-1]) + " and " + items[-1] if len(items) > 1 else "".join(items)


def coordinate(value):
    return f"{value:.2f}"


def write_rst(path, die, pads, def_path):
    counts = {side: sum(pad["side"] == side for pad in pads) for side in SIDES}
    supplies = {}
    for pad in pads:
        if pad["direction"] in ("power", "ground"):
            supplies[pad["name"]] = supplies.get(pad["name"], 0) + 1
    width = die[2] - die[0]
    height = die[3] - die[1]
    bond = pads[0]["bond_box"]
    lines = [
        "========",
        "Pad list",
        "========",
        "",
        f"This file is generated by scripts/pad_list.py from {def_path} and the kit's IO LEF "
        "(``make doc-pads``). Do not edit it by hand.",
        "",
        f"Calendula-HPT has {len(pads)} wire-bonded pads on a {width:,.0f} x {height:,.0f} um die: "
        + series([f"{counts[side]} on the {side} side" for side in SIDES]) + ". "
        "The package is not fixed by the specification, so the pads are numbered as for a quad package "
        "seen from above: pin 1 is the northernmost pad of the west side, next to the north-west corner, "
        "and the numbers run counter-clockwise, southward along the west side, eastward along the south side, "
        "northward along the east side and westward along the north side. "
        "The position on a side counts in the same direction.",
        "",
        f"Coordinates are the centres of the {bond[2] - bond[0]:.0f} x {bond[3] - bond[1]:.0f} um bond pads "
        "in microns, with the origin at the "
        f"south-west corner of the die, so the die centre is at ({width / 2:,.0f}, {height / 2:,.0f}). "
        "Each bond pad lies outside its pad cell, on the cell's pad pin, between the cell and the seal ring.",
        "",
        ".. image:: bonding.png",
        "   :width: 600",
        "",
        "The core domain (VDD and VSS, 1.2 V nominal) supplies the logic, the SRAMs and the core side of "
        "the pad cells. The I/O domain (IOVDD and IOVSS, 3.3 V nominal) supplies the pad drivers and "
        "receivers of every signal pad. The supply pads are "
        + series([f"{supplies[name]} {name}" for name in DOMAINS if name in supplies]) + " pads.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Pin", "Name", "Side", "Position", "Pad cell", "Direction", "Domain", "X (um)", "Y (um)", "Instance"]
    rows = [header] + [
        [str(pad["number"]), f"``{pad['name']}``", pad["side"], str(pad["position"]), pad["cell"],
         pad["direction"], pad["domain"], coordinate(pad["x"]), coordinate(pad["y"]), f"``{pad['instance']}``"]
        for pad in pads
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_csv(path, pads):
    with open(path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "name", "side", "position", "cell", "direction", "domain", "x_um", "y_um",
                         "instance"])
        for pad in pads:
            writer.writerow([pad["number"], pad["name"], pad["side"], pad["position"], pad["cell"],
                             pad["direction"], pad["domain"], coordinate(pad["x"]), coordinate(pad["y"]),
                             pad["instance"]])


def default_path(variable, relative):
    root = os.environ.get(variable)
    return os.path.join(root, relative) if root else None


def add_layout_arguments(parser):
    parser.add_argument("--def", dest="def_path", default=DEFAULT_DEF)
    parser.add_argument("--io-lef", default=default_path("PDK_ROOT", KIT_IO_LEF))
    parser.add_argument("--bond-lef", default=default_path("FLOW_HOME", BOND_PAD_LEF))
    parser.add_argument("--pads", type=int, default=60, help="number of pads the layout must hold")


def load(args):
    """The die and the numbered pads, or PadError."""
    for label, path in (("layout", args.def_path), ("IO LEF", args.io_lef), ("bond pad LEF", args.bond_lef)):
        if not path or not os.path.isfile(path):
            raise PadError(f"{label} not found: {path}")
    try:
        die, pads = pad_list(args.def_path, args.io_lef, args.bond_lef)
    except (OSError, ValueError, KeyError) as error:
        raise PadError(f"{type(error).__name__}: {error}")
    if len(pads) != args.pads:
        raise PadError(f"{args.def_path} holds {len(pads)} pads, not {args.pads}")
    return die, pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_layout_arguments(parser)
    parser.add_argument("--rst")
    parser.add_argument("--csv")
    args = parser.parse_args()

    try:
        die, pads = load(args)
    except PadError as error:
        print(f"FAIL pad list: {error}")
        return 1

    if args.rst:
        write_rst(args.rst, die, pads, args.def_path)
    if args.csv:
        write_csv(args.csv, pads)
    counts = " ".join(f"{side} {sum(pad['side'] == side for pad in pads)}" for side in SIDES)
    print(f"pad list: {len(pads)} pads ({counts}), pin 1 {pads[0]['name']} at "
          f"({coordinate(pads[0]['x'])}, {coordinate(pads[0]['y'])})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
