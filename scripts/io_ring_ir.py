#!/usr/bin/env python3
"""Static drop of the I/O supply rings (iovdd, iovss) of the pad ring, from upper bounds of the pad currents."""

import argparse
import csv
import os
import re
import sys

# One BLAS thread solves a ring this small faster than many, which would only contend with the flow's jobs.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy as np  # noqa: E402

IO_LEF = "sg13g2_io/lef/sg13g2_io.lef"
TECH_LEF = "sg13g2_stdcell/lef/sg13g2_tech.lef"
IO_LIBERTY = "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
RING_CELL = re.compile(r"sg13g2_(IOPad\w+|Filler\w+|Corner\w*)$")
CORNER_CELL = re.compile(r"sg13g2_Corner")
RING_NETS = ("iovdd", "iovss")
PREFIXES = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}
TOLERANCE = 1e-3

# rise rate bounds by pin: share of the clk frequency plus a fixed rate in MHz
RISE_RATES = {
    "clk_in": (1.0, 0.0),
    "res_clk": (1 / 2, 0.0),
    "res_data": (1 / 4, 0.0),
    "res_valid": (1 / 4, 0.0),
    "res_sof": (1 / 4, 0.0),
    "adc_sclk": (1 / 8, 0.0),
    "adc_fsync": (1 / 8, 0.0),
    "adc_data": (1 / 8, 0.0),
    "spi_sck": (0.0, 10.0),
    "spi_mosi": (0.0, 5.0),
    "spi_cs_n": (0.0, 5.0),
    "spi_miso": (0.0, 5.0),
    # Sticky flags rise a few times a run, so one rise every other clk cycle is a loose bound.
    "irq": (1 / 2, 0.0),
    "bist_fail": (1 / 2, 0.0),
    "sample_tick": (0.0, 0.1),
    "rst_n": (0.0, 0.1),
    "test_mode": (0.0, 0.1),
    "scan_en": (0.0, 0.1),
}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise CheckError(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise CheckError(f"{path}: not a text file")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: cannot read a number from {text!r}")


def read_io_lef(path):
    macros = {}
    macro = pin = pin_name = layer = None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        where = f"{path}:{line_number}"
        if not words:
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "pins": {}}
            macros[words[1]] = macro
            pin = None
        elif macro is None:
            continue
        elif words[0] == "SIZE":
            macro["size"] = (number(words[1], where), number(words[3], where))
        elif words[0] == "PIN":
            pin_name = words[1]
            pin = macro["pins"].setdefault(pin_name, [])
        elif words[0] == "OBS" or words[:2] == ["END", pin_name]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin is not None:
            pin.append((layer, tuple(number(word, where) for word in words[1:5])))
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"{path}: macro {name} has no SIZE")
    return macros


def read_sheet_resistance(path):
    sheet = {}
    layer = None
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif words[:2] == ["END", layer]:
            layer = None
        elif words[:2] == ["RESISTANCE", "RPERSQ"] and layer:
            sheet[layer] = number(words[2], f"{path}:{line_number}")
    if not sheet:
        raise CheckError(f"{path}: no RESISTANCE RPERSQ found")
    return sheet


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.simple, self.complex, self.groups = {}, {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token
              for token in re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)]
    stack = [Group("file", [])]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unmatched closing brace at token {index}")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":" and index + 3 < len(tokens) and tokens[index + 3] == ";":
            stack[-1].simple[token] = tokens[index + 2]
            index += 4
        elif following == "(":
            try:
                close = tokens.index(")", index)
            except ValueError:
                raise CheckError(f"{path}: ends inside the arguments of {token}")
            args = [word for word in tokens[index + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else None
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
            elif after == ";":
                stack[-1].complex.setdefault(token, []).append(args)
            else:
                raise CheckError(f"{path}: cannot parse {token} ({' '.join(args)}) followed by {after}")
            index = close + 2
        else:
            raise CheckError(f"{path}: cannot parse the statement at {' '.join(tokens[index:index + 4])}")
    if len(stack) != 1 or len(stack[0].groups) != 1:
        raise CheckError(f"{path}: ends inside a group or holds no library")
    return stack[0].groups[0]


def unit_value(text, unit, where):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([fpnum]?)" + unit + r"\s*", text, flags=re.I)
    if match is None:
        raise CheckError(f"{where}: cannot read the unit {text!r}")
    return float(match.group(1)) * PREFIXES[match.group(2).lower()]


def liberty_units(library, path):
    try:
        capacitance = library.complex["capacitive_load_unit"][0]
        units = {
            "capacitance": unit_value(capacitance[0] + capacitance[1], "f", path),
            "voltage": unit_value(library.simple["voltage_unit"], "v", path),
            "time": unit_value(library.simple["time_unit"], "s", path),
            "leakage": unit_value(library.simple["leakage_power_unit"], "w", path),
        }
        supply = {name: float(value) for name, value in library.complex["voltage_map"]}
    except (KeyError, IndexError, ValueError) as error:
        raise CheckError(f"{path}: the library header lacks or garbles {error}")
    # Liberty gives internal power as energy per transition, in load units times voltage units squared.
    units["energy"] = units["capacitance"] * units["voltage"] ** 2
    if "iovdd" not in supply:
        raise CheckError(f"{path}: no voltage_map for iovdd")
    return units, supply["iovdd"] * units["voltage"]


def table_energy(table, templates, point, where):
    template = templates.get(table.args[0] if table.args else None)
    if template is None:
        raise CheckError(f"{where}: no power_lut_template {table.args}")
    try:
        axes = []
        for axis in (1, 2):
            variable = template.simple.get(f"variable_{axis}")
            if variable is None:
                continue
            index = (table.complex.get(f"index_{axis}") or template.complex[f"index_{axis}"])[0][0]
            axes.append((np.array([float(value) for value in index.split(",")]), point[variable]))
        values = np.array([[float(value) for value in row.split(",")] for row in table.complex["values"][0]])
    except (KeyError, IndexError, ValueError) as error:
        raise CheckError(f"{where}: cannot read the table {table.kind} ({error})")
    values = values.reshape([len(index) for index, _ in axes])
    for index, _ in axes:
        if np.any(np.diff(index) <= 0):
            raise CheckError(f"{where}: {table.kind} has an index that does not rise")
    # np.interp holds the edge values outside a table, so nothing is extrapolated
    if len(axes) == 1:
        index, at = axes[0]
        return float(np.interp(at, index, values))
    (first, first_at), (second, second_at) = axes
    along_second = [np.interp(second_at, second, row) for row in values]
    return float(np.interp(first_at, first, along_second))


def pad_model(cell, units, where, slews):
    """Supplies a pad cell feeds, its signal pad pin if any, and its leakage on iovdd."""
    feeds = {group.args[0] for group in cell.children("pg_pin") if group.simple.get("is_pad") == "true"}
    pins = {group.args[0]: group for group in cell.children("pin")}
    pad_pins = [name for name, group in pins.items() if group.simple.get("is_pad") == "true"]
    leakages = [number(group.simple.get("value"), where) for group in cell.children("leakage_power")
                if group.simple.get("related_pg_pin") == "iovdd"]
    if not leakages:
        raise CheckError(f"{where}: no leakage_power on iovdd")
    # the largest of the state-dependent leakages, for the bound
    model = {"feeds": feeds, "pad_pin": pad_pins[0] if pad_pins else None, "leakage": max(leakages) * units["leakage"],
             "output": False, "groups": []}
    if not pad_pins:
        return model
    model["output"] = pins[model["pad_pin"]].simple.get("direction") in ("output", "inout")
    for pin_name, pin in pins.items():
        for group in pin.children("internal_power"):
            if group.simple.get("related_pg_pin") != "iovdd":
                continue
            slew = slews["pad"] if group.simple.get("related_pin") == model["pad_pin"] else slews["core"]
            model["groups"].append((pin_name == model["pad_pin"], slew / units["time"], group))
    if model["output"] and not model["groups"]:
        raise CheckError(f"{where}: no internal_power on iovdd for the output pad")
    return model


def pad_energies(model, load, templates, units, where):
    """Energy per rise and per fall drawn from iovdd. A negative table value counts as zero, to keep a bound."""
    energies = {"rise_power": 0.0, "fall_power": 0.0}
    for on_pad, slew, group in model["groups"]:
        # the core side's load lies below every table, so the first index is used
        point = {"input_transition_time": slew,
                 "total_output_net_capacitance": load / units["capacitance"] if on_pad else 0.0}
        for kind in energies:
            tables = group.children(kind)
            if len(tables) != 1:
                raise CheckError(f"{where}: internal_power on iovdd has {len(tables)} {kind} tables")
            energies[kind] += max(0.0, table_energy(tables[0], templates, point, where)) * units["energy"]
    return energies["rise_power"], energies["fall_power"]


def port_list(text):
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\]", text)
    return None if match is None else (match.group(1) or match.group(2)).split()


def read_loads(path, unit):
    """Output loads of the constraints in farads, by port pattern. set_load is in the libraries' unit."""
    variables, loads = {}, []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.strip()
        match = re.fullmatch(r"set\s+(\w+)\s+(\[get_ports\s.*\])", words)
        if match and port_list(match.group(2)):
            variables[match.group(1)] = port_list(match.group(2))
        if not words.startswith("set_load"):
            continue
        match = re.fullmatch(r"set_load\s+(\S+)\s+(?:\$(\w+)|(\[.*\]))", words)
        ports = match and (variables.get(match.group(2)) if match.group(2) else port_list(match.group(3)))
        if not ports:
            raise CheckError(f"{path}:{line_number}: cannot parse {words}")
        value = number(match.group(1), f"{path}:{line_number}") * unit
        for port in ports:
            loads.append((re.compile(re.escape(port).replace(r"\*", ".*")), value))
    if not loads:
        raise CheckError(f"{path}: no set_load")
    return loads


def read_def(path):
    """Placed ring cells in microns, the die, and the port that each instance pin of a port's net reaches.
    The flow writes the pad nets as special nets, so both net sections are read."""
    units = die = declared = section = net = None
    count, cells, ports, statement = 0, [], {}, ""
    net_ports, connections = [], []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        where = f"{path}:{line_number}"
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3], where)
            elif words[:1] == ["DIEAREA"]:
                die = [number(value, where) for value in re.findall(r"-?\d+", line)[:4]]
            elif words[:1] in (["COMPONENTS"], ["SPECIALNETS"], ["NETS"]):
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(number(words[1], where))
            continue
        if section != "COMPONENTS" and (words[:1] == ["-"] or words[:2] == ["END", section]):
            for connection in connections if net_ports else []:
                ports[connection] = net_ports[0]
            net_ports, connections = [], []
        if words[:2] == ["END", section]:
            section = None
            continue

        if section == "COMPONENTS":
            statement += " " + line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            if match is None:
                raise CheckError(f"{where}: cannot parse the component {statement.strip()}")
            count += 1
            name, master = match.groups()
            placement = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
            statement = ""
            if not RING_CELL.match(master):
                continue
            if placement is None or placement.group(3) not in ORIENTATIONS or units is None:
                raise CheckError(f"{where}: the ring cell {name} has no placement that can be read")
            cells.append({"name": name, "master": master, "orient": placement.group(3),
                          "origin": (int(placement.group(1)) / units, int(placement.group(2)) / units)})
        else:
            net_ports += [name.replace("\\", "") for name in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", line)]
            connections += [pair for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line) if pair[0] != "PIN"]
    if units is None or die is None or declared is None:
        raise CheckError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if section is not None:
        raise CheckError(f"{path}: the file ends inside {section}")
    if count != declared:
        raise CheckError(f"{path}: {count} components read, {declared} declared")
    return cells, [value / units for value in die], ports


def place(points, size, orient, origin):
    a, b, c, d = ORIENTATIONS[orient]
    width, height = size
    corners = [(a * x + b * y, c * x + d * y) for x, y in ((0, 0), (width, height))]
    shift = (origin[0] - min(x for x, _ in corners), origin[1] - min(y for _, y in corners))
    return [(a * x + b * y + shift[0], c * x + d * y + shift[1]) for x, y in points]


def cell_bands(cell, rects, size, sheet):
    """Ports (edge segments with their layer bands) and the conductance between them, in local microns."""
    width, height = size
    for layer, _ in rects:
        if layer not in sheet:
            raise CheckError(f"{cell['master']}: no sheet resistance for layer {layer}")
    if not CORNER_CELL.match(cell["master"]):
        left = [(layer, (0.0, y0), (0.0, y1)) for layer, (x0, y0, x1, y1) in rects if x0 <= TOLERANCE]
        right = [(layer, (width, y0), (width, y1)) for layer, (x0, y0, x1, y1) in rects if x1 >= width - TOLERANCE]
        through = sum((y1 - y0) / (width * sheet[layer]) for layer, (x0, y0, x1, y1) in rects
                      if x0 <= TOLERANCE and x1 >= width - TOLERANCE)
        return [left, right], through

    # The corner carries only stubs at its two inner edges, so each band is taken to turn on its centre
    # line, in two straight legs at the stub width. That overstates the resistance of the bend a little.
    flip_x = any(x0 <= TOLERANCE for _, (x0, y0, x1, y1) in rects)
    flip_y = any(y0 <= TOLERANCE for _, (x0, y0, x1, y1) in rects)
    stubs = [(layer, (width - x1, width - x0) if flip_x else (x0, x1),
              (height - y1, height - y0) if flip_y else (y0, y1)) for layer, (x0, y0, x1, y1) in rects]
    side = [(layer, xs, ys) for layer, xs, ys in stubs if xs[1] >= width - TOLERANCE]
    top = [(layer, xs, ys) for layer, xs, ys in stubs if ys[1] >= height - TOLERANCE]
    if len(side) + len(top) != len(stubs):
        raise CheckError(f"{cell['master']}: pin shapes away from two adjacent edges, the corner cannot be modelled")
    through = 0.0
    for layer, _, (low, high) in side:
        if any(other == layer and abs(xs[0] - low) < TOLERANCE and abs(xs[1] - high) < TOLERANCE
               for other, xs, _ in top):
            centre = (low + high) / 2
            through += (high - low) / (((width - centre) + (height - centre)) * sheet[layer])

    def local(x, y):
        return (width - x if flip_x else x, height - y if flip_y else y)

    ports = [[(layer, local(width, ys[0]), local(width, ys[1])) for layer, _, ys in side],
             [(layer, local(xs[0], height), local(xs[1], height)) for layer, xs, _ in top]]
    return ports, through


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def build_ring(cells, lef, sheet, net, centred):
    """Nodes and conductances of one ring net. Abutting cells share the node of their common boundary."""
    parent, lines, opens, total = [], {}, [], 0.0
    for cell in cells:
        macro = lef[cell["master"]]
        if net not in macro["pins"]:
            raise CheckError(f"LEF macro {cell['master']} has no pin {net}")
        ports, conductance = cell_bands(cell, macro["pins"][net], macro["size"], sheet)
        box = place([(0, 0), macro["size"]], macro["size"], cell["orient"], cell["origin"])
        cell.update(centre=tuple(sum(values) / 2 for values in zip(*box)), ends=[], conductance=conductance)
        if conductance > 0:
            total += 1 / conductance
        else:
            opens.append(f"{net} has no band across {cell['name']}, the ring is open there")

        # boundary ports
        for bands in ports:
            if not bands:
                cell["ends"].append(None)
                continue
            parent.append(len(parent))
            cell["ends"].append(len(parent) - 1)
            segments = [(layer, place([start, end], macro["size"], cell["orient"], cell["origin"]))
                        for layer, start, end in bands]
            (x0, y0), (x1, y1) = segments[0][1]
            axis = 0 if abs(x0 - x1) < TOLERANCE else 1
            line = (x0, y0)[axis]
            spans = [(layer, min(point[1 - axis] for point in points), max(point[1 - axis] for point in points))
                     for layer, points in segments]
            middle = (min(low for _, low, _ in spans) + max(high for _, _, high in spans)) / 2
            lines.setdefault((axis, round(line, 3)), []).append({
                "cell": cell["name"], "node": len(parent) - 1, "spans": spans,
                "point": (line, middle) if axis == 0 else (middle, line),
                "side": 1 if cell["centre"][axis] > line else -1})

    # abutment
    for ports in lines.values():
        for port in ports:
            partners = [other for other in ports if other["side"] != port["side"] and any(
                layer == other_layer and min(high, other_high) - max(low, other_low) > TOLERANCE
                for layer, low, high in port["spans"] for other_layer, other_low, other_high in other["spans"])]
            if partners:
                parent[find(parent, port["node"])] = find(parent, partners[0]["node"])
            else:
                opens.append(f"{net} ring open at ({port['point'][0]:.2f}, {port['point'][1]:.2f}) "
                             f"beside {port['cell']}")

    # nodes and edges
    index, nodes = {}, []
    for ports in lines.values():
        for port in ports:
            node = find(parent, port["node"])
            if node not in index:
                index[node] = len(nodes)
                nodes.append({"point": port["point"], "cells": [], "kind": "boundary"})
            nodes[index[node]]["cells"].append(port["cell"])
    edges, centres = [], {}
    for cell in cells:
        ends = [None if node is None else index[find(parent, node)] for node in cell["ends"]]
        if cell["name"] in centred:
            centres[cell["name"]] = len(nodes)
            nodes.append({"point": cell["centre"], "cells": [cell["name"]], "kind": "centre"})
            edges += [(end, centres[cell["name"]], 2 * cell["conductance"]) for end in ends
                      if end is not None and cell["conductance"] > 0]
        elif None not in ends and cell["conductance"] > 0:
            edges.append((ends[0], ends[1], cell["conductance"]))
    return nodes, edges, centres, opens, total


def solve(count, edges, fixed, injected):
    """Node voltages by nodal analysis, None where a node has no path to a fixed node."""
    parent = list(range(count))
    for first, second, _ in edges:
        parent[find(parent, first)] = find(parent, second)
    sourced = {find(parent, node) for node in fixed}
    unknown = [node for node in range(count) if find(parent, node) in sourced and node not in fixed]
    position = {node: row for row, node in enumerate(unknown)}
    matrix = np.zeros((len(unknown), len(unknown)))
    right = np.array([injected.get(node, 0.0) for node in unknown])
    for first, second, conductance in edges:
        for node, other in ((first, second), (second, first)):
            if node not in position:
                continue
            matrix[position[node], position[node]] += conductance
            if other in position:
                matrix[position[node], position[other]] -= conductance
            else:
                right[position[node]] += conductance * fixed[other]
    voltages = [None] * count
    for node, value in fixed.items():
        voltages[node] = value
    if unknown:
        if not np.isfinite(np.linalg.cond(matrix)) or np.linalg.cond(matrix) > 1e12:
            raise CheckError("the ring's conductance matrix is singular")
        for node, value in zip(unknown, np.linalg.solve(matrix, right)):
            voltages[node] = float(value)
    return voltages


def perimeter(point, die):
    x0, y0, x1, y1 = die
    x, y = point
    distances = [y - y0, x1 - x, y1 - y, x - x0]
    side = distances.index(min(distances))
    width, height = x1 - x0, y1 - y0
    return [x - x0, width + y - y0, width + height + x1 - x, 2 * width + height + y1 - y][side]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="top DEF with the placed pad ring")
    parser.add_argument("--period", type=float, action="append", required=True,
                        help="clk period in ns of a part (repeat for each part)")
    parser.add_argument("--sdc", default="constraints/calendula.sdc", help="constraints with the output loads")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref"),
                        help="the kit's libs.ref folder")
    parser.add_argument("--limit", type=float, default=3.0, help="worst drop allowed, in %% of the I/O supply")
    parser.add_argument("--core-slew", type=float, default=0.5, help="slew in ns at the core side of a pad")
    parser.add_argument("--pad-slew", type=float, default=1.0, help="slew in ns arriving at an input pad")
    parser.add_argument("--out", default="build/io_ir", help="folder for the node tables")
    args = parser.parse_args()

    failures = []
    try:
        liberty_path = os.path.join(args.kit, IO_LIBERTY)
        lef = read_io_lef(os.path.join(args.kit, IO_LEF))
        sheet = read_sheet_resistance(os.path.join(args.kit, TECH_LEF))
        library = read_liberty(liberty_path)
        units, supply = liberty_units(library, liberty_path)
        templates = {group.args[0]: group for group in library.children("power_lut_template")}
        liberty_cells = {group.args[0]: group for group in library.children("cell")}
        loads = read_loads(args.sdc, units["capacitance"])
        cells, die, ports = read_def(args.def_file)
        if not cells:
            raise CheckError(f"{args.def_file}: no sg13g2_io cells placed")

        # pad models
        slews = {"core": args.core_slew * 1e-9, "pad": args.pad_slew * 1e-9}
        models = {}
        for cell in cells:
            master = cell["master"]
            if master not in lef:
                raise CheckError(f"{args.def_file}: {cell['name']} has the unknown master {master}")
            if master.startswith("sg13g2_IOPad") and master not in models:
                if master not in liberty_cells:
                    raise CheckError(f"{liberty_path}: no cell {master}")
                models[master] = pad_model(liberty_cells[master], units, f"{liberty_path}: {master}", slews)

        # pads and their pins
        pads = {}
        for cell in cells:
            model = models.get(cell["master"])
            if model is None:
                continue
            name = cell["name"]
            pad = {"master": cell["master"], "port": None, "rate": (0.0, 0.0), "load": 0.0, "rise": 0.0,
                   "fall": 0.0, "leakage": model["leakage"], "feeds": model["feeds"]}
            pads[name] = pad
            if model["pad_pin"] is None:
                continue
            port = ports.get((name, model["pad_pin"]))
            if port is None:
                raise CheckError(f"{args.def_file}: no port on pin {model['pad_pin']} of {name}")
            base = re.sub(r"\[\d+\]$", "", port)
            if base not in RISE_RATES:
                raise CheckError(f"no rise rate for port {port} ({name})")
            matches = [value for pattern, value in loads if pattern.fullmatch(port)]
            if model["output"] and not matches:
                raise CheckError(f"{args.sdc}: no set_load for the output {port} ({name})")
            pad.update(port=port, rate=RISE_RATES[base], load=matches[-1] if model["output"] else 0.0)
            pad["rise"], pad["fall"] = pad_energies(model, pad["load"], templates, units,
                                                    f"{liberty_path}: {cell['master']}")
        signal = [name for name, pad in pads.items() if pad["port"]]
        print(f"io ring: {args.def_file}: {len(cells)} ring cells, {len(pads)} pads, {len(signal)} of them signal pads")
        print(f"io ring: Liberty units {units['capacitance'] * 1e12:g} pF, {units['voltage']:g} V, "
              f"{units['time'] * 1e9:g} ns, {units['leakage'] * 1e12:g} pW leakage and "
              f"{units['energy'] * 1e12:g} pJ internal energy, I/O supply {supply:g} V")
        print(f"io ring: internal energy at {args.core_slew:g} ns slew into an output pad and {args.pad_slew:g} ns "
              f"into an input pad, loads from {args.sdc}")
        print("io ring: supply pads are ideal sources at their cell centres, bond wires and package are left out")

        # rings
        networks = {}
        for net in RING_NETS:
            sources = [name for name, pad in pads.items() if net in pad["feeds"]]
            if not sources:
                raise CheckError(f"{args.def_file}: no supply pad of {net} in the ring")
            nodes, edges, centres, opens, total = build_ring(cells, lef, sheet, net, set(pads))
            for message in opens:
                print(f"io ring: {message}")
            networks[net] = (nodes, edges, centres, sources)
            print(f"io ring: the {net} ring adds up to {total:.3f} ohm across its cells and is fed by "
                  f"{' '.join(sources)}")

        # parts
        os.makedirs(args.out, exist_ok=True)
        for period in args.period:
            if period <= 0:
                raise CheckError(f"the period {period} ns is not positive")
            frequency = 1e9 / period
            part = f"{frequency / 1e6:.0f} MHz"
            currents, into_loads = {}, 0.0
            for name, pad in pads.items():
                share, fixed = pad["rate"]
                rate = share * frequency + fixed * 1e6
                into_loads += pad["load"] * supply * rate
                currents[name] = (pad["load"] * supply * rate + (pad["rise"] + pad["fall"]) * rate / supply
                                  + pad["leakage"] / supply)
            print(f"io ring {part}: the pads draw at most {sum(currents.values()) * 1e3:.3f} mA, "
                  f"{into_loads * 1e3:.3f} mA of it into the loads (upper bounds from the pin rates)")
            for net in RING_NETS:
                nodes, edges, centres, sources = networks[net]
                nominal = supply if net == "iovdd" else 0.0
                sign = -1.0 if net == "iovdd" else 1.0
                voltages = solve(len(nodes), edges, {centres[name]: nominal for name in sources},
                                 {centres[name]: sign * current for name, current in currents.items()})
                cut = [name for name in pads if (pads[name]["port"] or currents[name] > 0)
                       and voltages[centres[name]] is None]
                for name in cut:
                    failures.append(f"io ring {part}: {name} ({pads[name]['port'] or pads[name]['master']}) "
                                    f"has no {net} path to a supply pad")

                # node table
                table = os.path.join(args.out, f"{net}_{frequency / 1e6:.0f}mhz.csv")
                worst, worst_cell = None, None
                with open(table, "w", newline="") as stream:
                    writer = csv.writer(stream)
                    writer.writerow(["position_um", "x_um", "y_um", "node", "cells", "current_a", "voltage_v",
                                     "drop_mv"])
                    for node in sorted(range(len(nodes)), key=lambda node: perimeter(nodes[node]["point"], die)):
                        entry, voltage = nodes[node], voltages[node]
                        drop = None if voltage is None else abs(voltage - nominal)
                        if drop is not None and entry["kind"] == "centre" and (worst is None or drop > worst):
                            worst, worst_cell = drop, entry["cells"][0]
                        current = currents[entry["cells"][0]] if entry["kind"] == "centre" else 0.0
                        writer.writerow([f"{perimeter(entry['point'], die):.3f}", f"{entry['point'][0]:.3f}",
                                         f"{entry['point'][1]:.3f}", entry["kind"], " ".join(entry["cells"]),
                                         f"{current:.4e}", "floating" if voltage is None else f"{voltage:.6f}",
                                         "" if drop is None else f"{drop * 1e3:.4f}"])
                print(f"io ring {part}: {net} nodes in {table}")
                if cut:
                    print(f"io ring {part}: no worst drop on {net} while pads are cut off")
                    continue
                if worst is None:
                    raise CheckError(f"{net}: no pad node was solved")
                percent = 100.0 * worst / supply
                line = (f"io ring {part}: {net} worst drop {worst * 1e3:.3f} mV ({percent:.4f}%) at {worst_cell}, "
                        f"limit {args.limit:.2f}%")
                print(line)
                if percent > args.limit:
                    failures.append(f"{line}, above the limit")
    except CheckError as error:
        failures.append(str(error))
    except OSError as error:
        failures.append(f"{error.filename}: {error.strerror}")

    for message in failures:
        print(f"FAIL: {message}")
    if failures:
        print("io ring check failed")
        sys.exit(1)
    print("io ring check passed")


if __name__ == "__main__":
    main()
