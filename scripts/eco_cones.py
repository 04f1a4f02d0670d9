"""Plan a functional ECO: compare the routed netlist of the frozen chip with the resynthesized
netlist of the patched RTL, find the register inputs whose function changed, and write the
edits that bring those cones into the routed design.

Functions are compared by simulating both netlists on the same random values at every register,
pad and block output. A node of a new cone that equals a net of the routed design is taken from
there, so only the logic that is new is added. The sign-off's equivalence check proves the
result against the resynthesized netlist, so a wrong match cannot pass unseen.
"""

import argparse
import os
import hashlib
import json
import re
import sys
from collections import defaultdict

WIDTH = 8192
MASK = (1 << WIDTH) - 1
NEW_PREFIX = "eco_"
SCAN_FLOP = "sg13g2_sdfrbpq_1"
TIE_LOW = "sg13g2_tielo"
TIE_HIGH = "sg13g2_tiehi"
FANOUT_LIMIT = 8
NEARBY_REGISTERS = 200
REUSE = os.environ.get("ECO_REUSE", "1") == "1"
BLOCK_MARGIN = 15000


# cell functions

class Expression:
    """Liberty function text as Python code over signature integers."""

    def __init__(self, text):
        self.text = text.replace(" ", "")
        self.position = 0
        self.inputs = set()
        self.code = self.parse_or()
        if self.position != len(self.text):
            raise ValueError(f"cannot read function {text!r}")

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else ""

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() == "+" or self.peek() == "|":
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&"):
            self.position += 1
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not(self):
        if self.peek() == "!":
            self.position += 1
            return f"(MASK ^ {self.parse_not()})"
        return self.parse_atom()

    def parse_atom(self):
        if self.peek() == "(":
            self.position += 1
            inner = self.parse_or()
            if self.peek() != ")":
                raise ValueError(f"unbalanced function {self.text!r}")
            self.position += 1
            return inner
        match = re.match(r"[A-Za-z_][A-Za-z_0-9]*|[01]", self.text[self.position:])
        if not match:
            raise ValueError(f"cannot read function {self.text!r}")
        self.position += len(match.group(0))
        word = match.group(0)
        if word == "0":
            return "0"
        if word == "1":
            return "MASK"
        self.inputs.add(word)
        return f"v[{word!r}]"


def group_end(text, start):
    """Index after the brace that closes the group whose body starts at start."""
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close == -1:
            raise ValueError("unbalanced braces")
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position


def read_liberty(path):
    """Cells: output pins with their functions, input pins, and whether the cell holds state."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = text[match.end():group_end(text, match.end())]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        outputs = {}
        inputs = []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            pin_body = re.sub(r"\{[^{}]*\}", "", pin_body)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            direction = direction.group(1) if direction else ""
            if direction in ("output", "inout"):
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction == "input":
                inputs.append(pin.group(1))
        compiled = {}
        if not sequential:
            for pin_name, function in outputs.items():
                if function is not None:
                    expression = Expression(function)
                    compiled[pin_name] = (eval("lambda v, MASK: " + expression.code), sorted(expression.inputs))
        cells[name] = {"outputs": set(outputs), "inputs": inputs, "sequential": sequential, "functions": compiled}
    if not cells:
        raise SystemExit(f"no cells read from {path}")
    return cells


block_sizes = {}


def read_lef_blocks(path, cells):
    """Hardened blocks from their LEF: pins by direction, held as state."""
    text = open(path).read()
    for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = macro.groups()
        outputs = set()
        inputs = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", body, re.S | re.M):
            pin_name, pin_body = pin.groups()
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                outputs.add(pin_name)
            else:
                inputs.append(pin_name)
        cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": True, "functions": {}}
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            block_sizes[name] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))


# netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z_0-9$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[().,;\[\]:{}=]|\S")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    """Instances of the top module with their pin connections, and the module's ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise SystemExit(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    statements = body.split(";")
    instances = {}
    aliases = []
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "inout", "wire", "(")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            aliases.append((clean(left.strip()), clean(right.strip())))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"{path}: cannot read statement {statement[:80]!r}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){}\s]*)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [clean(bit.strip()) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = clean(net)
        instances[clean(name)] = (cell, connections)
    if aliases:
        raise SystemExit(f"{path}: {len(aliases)} assign statements, which this script does not join")
    return instances


def leaf_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    seed = int.from_bytes(digest, "little")
    value = 0
    block = 0
    while block * 256 < WIDTH:
        value |= int.from_bytes(hashlib.sha256(digest + block.to_bytes(4, "little")).digest(), "little") << (block * 256)
        block += 1
    return (value ^ seed) & MASK


class Design:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            info = cells.get(cell)
            if info is None and not pins:
                continue
            for pin, net in pins.items():
                if info is not None and pin in info["outputs"]:
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif info is not None and pin in info["inputs"]:
                    self.loads[net].append((name, pin))
                elif info is None:
                    raise SystemExit(f"{name}: cell {cell} is in no library")
        self.values = {}

    def is_leaf_cell(self, cell):
        info = self.cells.get(cell)
        return info is None or info["sequential"] or not info["functions"]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = leaf_value("net:" + current)
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.instances[name]
            if self.is_leaf_cell(cell):
                self.values[current] = leaf_value(name + "/" + pin)
                stack.pop()
                continue
            function, inputs = self.cells[cell]["functions"][pin]
            missing = [pins[i] for i in inputs if pins.get(i) is not None and pins[i] not in self.values
                       and not pins[i].startswith("1'")]
            if missing:
                stack.extend(missing)
                continue
            values = {}
            for i in inputs:
                if i not in pins:
                    raise SystemExit(f"{name}: input {i} unconnected")
                values[i] = self.value(pins[i]) if pins[i].startswith("1'") else self.values[pins[i]]
            self.values[current] = function(values, MASK)
            stack.pop()
        return self.values[net]


def read_locations(path):
    locations = {}
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name, _, x, y = match.groups()
        name = name.replace("\\", "")
        locations[name] = (int(x), int(y))
    if not locations:
        raise SystemExit(f"{path}: no placed components")
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--routed", required=True)
    parser.add_argument("--resynthesized", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="calendula")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    for path in args.lef:
        read_lef_blocks(path, cells)

    routed = Design(read_netlist(args.routed, args.top), cells)
    fresh = Design(read_netlist(args.resynthesized, args.top), cells)
    locations = read_locations(args.def_file)

    # sinks: register, clock gate, pad and block inputs present in both netlists
    changed = []
    compared = 0
    for name, (cell, pins) in fresh.instances.items():
        if not fresh.is_leaf_cell(cell):
            continue
        if name not in routed.instances:
            continue
        routed_pins = routed.instances[name][1]
        for pin, net in pins.items():
            if (name, pin) in [fresh.driver.get(net)] or pin in ("CLK", "GATE_N"):
                continue
            if pin not in routed_pins:
                continue
            compared += 1
            if fresh.value(net) != routed.value(routed_pins[pin]):
                changed.append((name, pin))

    # registers that only the patched RTL has
    added_registers = [name for name, (cell, _) in fresh.instances.items()
                       if name not in routed.instances and cells.get(cell, {}).get("sequential")]
    print(f"compared {compared} register, pad and block inputs: {len(changed)} changed, "
          f"{len(added_registers)} new registers")
    for name, pin in changed:
        print(f"  changed: {name}/{pin}")

    # routed nets by function
    clock_like = set()
    for net, (name, pin) in routed.driver.items():
        if net.startswith(("clknet", "clk")):
            clock_like.add(net)
    by_value = defaultdict(list)
    for net in routed.driver:
        if net in clock_like:
            continue
        value = routed.value(net)
        if value in (0, MASK):
            continue
        by_value[value].append(net)

    def driver_location(design, net):
        source = design.driver.get(net)
        if source is None:
            return None
        return locations.get(source[0])

    def nearest(nets, target):
        if target is None:
            return sorted(nets)[0]

        def distance(net):
            location = driver_location(routed, net)
            if location is None:
                return float("inf"), net
            return abs(location[0] - target[0]) + abs(location[1] - target[1]), net
        return min(nets, key=distance)

    # edits
    new_cells = {}
    new_nets = []
    resolved = {}
    new_flops = {}

    def new_name(base):
        return NEW_PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", base)

    # new registers keep their names and the names of their outputs
    flop_outputs = {}
    for name in added_registers:
        cell, pins = fresh.instances[name]
        new_flops[name] = name
        flop_outputs[name] = pins["Q"]

    def resolve(net, target):
        """The routed net that carries this resynthesized net's function, made where needed."""
        if net.startswith("1'"):
            key = ("tie", net)
            if key not in resolved:
                tie_name = new_name(f"tie_{'high' if net.endswith('1') else 'low'}_{len(new_cells)}")
                tie_net = tie_name + "_net"
                master = TIE_HIGH if net.endswith("1") else TIE_LOW
                new_cells[tie_name] = {"master": master, "pins": {"L_HI" if master == TIE_HIGH else "L_LO": tie_net}}
                new_nets.append(tie_net)
                resolved[key] = tie_net
            return resolved[key]
        if net in resolved:
            return resolved[net]
        source = fresh.driver.get(net)
        if source is not None and source[0] in new_flops:
            result = flop_outputs[source[0]]
            resolved[net] = result
            return result
        candidates = by_value.get(fresh.value(net))
        if candidates and not REUSE and source is not None and not fresh.is_leaf_cell(fresh.instances[source[0]][0]):
            candidates = None
        if candidates:
            result = nearest(candidates, target)
            resolved[net] = result
            return result
        if source is None:
            raise SystemExit(f"resynthesized net {net} has no driver and no routed equal")
        name, pin = source
        cell, pins = fresh.instances[name]
        if fresh.is_leaf_cell(cell):
            raise SystemExit(f"resynthesized net {net} comes from {name}/{pin}, which the routed design lacks")
        cell_name = new_name(name)
        output = cell_name + "_" + pin
        resolved[net] = output
        new_nets.append(output)
        connections = {pin: output}
        new_cells[cell_name] = {"master": cell, "pins": connections}
        for input_pin, input_net in pins.items():
            if input_pin == pin:
                continue
            connections[input_pin] = resolve(input_net, target)
        return output

    reconnect = []
    for name, pin in changed:
        cell, pins = fresh.instances[name]
        target = locations.get(name)
        reconnect.append((name, pin, resolve(pins[pin], target)))

    # new registers: the functional pins from the resynthesized netlist, the clock, reset and
    # scan enable from the nearest routed register with room on those nets
    routed_flops = [name for name, (cell, _) in routed.instances.items() if cell.startswith("sg13g2_sdfrbpq")]
    for name, flop_name in new_flops.items():
        cell, pins = fresh.instances[name]
        if not cell.startswith("sg13g2_dfrbpq"):
            raise SystemExit(f"new register {name} is a {cell}, which has no scan twin here")
        connections = {"Q": flop_outputs[name]}
        new_nets.append(flop_outputs[name])
        new_cells[flop_name] = {"master": SCAN_FLOP, "pins": connections, "register": name}
        for pin in ("D",):
            connections[pin] = resolve(pins[pin], None)

    # places: each new cell at the mean of the routed cells that it connects to, new cells
    # that only meet other new cells at the mean of those
    net_members = defaultdict(list)
    for cell_name, entry in new_cells.items():
        for pin, net in entry["pins"].items():
            net_members[net].append(cell_name)
    places = {}
    for _ in range(20):
        for cell_name, entry in new_cells.items():
            points = []
            for pin, net in entry["pins"].items():
                source = routed.driver.get(net)
                if source is not None and source[0] in locations:
                    points.append(locations[source[0]])
                for name, load_pin in routed.loads.get(net, []):
                    if name in locations:
                        points.append(locations[name])
                for member in net_members[net]:
                    if member != cell_name and member in places:
                        points.append(places[member])
            for name, pin, net in reconnect:
                if net in entry["pins"].values() and name in locations:
                    points.append(locations[name])
            if points:
                places[cell_name] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
    unplaced = [name for name in new_cells if name not in places]
    if unplaced:
        raise SystemExit(f"no place for {unplaced[:5]}")

    # A mean that falls on a block (with its halo) moves to the block's nearest edge, since the
    # legalizer would otherwise take whatever free site it finds first.
    for name, (cell, _) in routed.instances.items():
        if cell not in block_sizes or name not in locations:
            continue
        width, height = block_sizes[cell]
        left = locations[name][0] - BLOCK_MARGIN
        bottom = locations[name][1] - BLOCK_MARGIN
        right = locations[name][0] + width + BLOCK_MARGIN
        top = locations[name][1] + height + BLOCK_MARGIN
        for cell_name, (x, y) in list(places.items()):
            if not (left < x < right and bottom < y < top):
                continue
            moves = [(x - left, (left, y)), (right - x, (right, y)), (y - bottom, (x, bottom)), (top - y, (x, top))]
            places[cell_name] = min(moves)[1]

    # clock, reset and scan enable of the new registers: the nets of the nearby routed registers
    # that have room under the fanout limit, or else a new buffer like the one that drives the
    # nearest register's net, fed from the nearest net of that tree with room
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    added_loads = defaultdict(int)
    waiting = defaultdict(list)

    def by_distance(names, place):
        return sorted(names, key=lambda name: abs(locations[name][0] - place[0]) + abs(locations[name][1] - place[1]))

    for cell_name, entry in new_cells.items():
        if "register" not in entry:
            continue
        order = by_distance(routed_flops, places[cell_name])
        entry["neighbour"] = order[0]
        fresh_pins = fresh.instances[entry["register"]][1]
        wanted = {"CLK": fresh.value(fresh_pins["CLK"]), "RESET_B": fresh.value(fresh_pins["RESET_B"]),
                  "SCE": leaf_value("net:scan_en")}
        entry["wanted"] = wanted
        for pin in ("CLK", "RESET_B", "SCE"):
            chosen = None
            for name in order[:NEARBY_REGISTERS]:
                net = routed.instances[name][1][pin]
                # a gated clock or another reset would change the register's function
                if routed.value(net) != wanted[pin]:
                    continue
                if load_count[net] + added_loads[net] < FANOUT_LIMIT:
                    chosen = net
                    break
            if chosen is None:
                waiting[pin].append(cell_name)
                continue
            added_loads[chosen] += 1
            entry["pins"][pin] = chosen

    for pin, flops in sorted(waiting.items()):
        if pin == "CLK":
            raise SystemExit(f"no clock net with room near {flops[0]}: the clock tree needs a hand edit")
        for group_start in range(0, len(flops), FANOUT_LIMIT):
            group = flops[group_start:group_start + FANOUT_LIMIT]
            place = (sum(places[f][0] for f in group) // len(group), sum(places[f][1] for f in group) // len(group))
            value = new_cells[group[0]]["wanted"][pin]
            matching = [name for name in routed_flops if routed.value(routed.instances[name][1][pin]) == value]
            nearest_flop = by_distance(matching, place)[0]
            tree_net = routed.instances[nearest_flop][1][pin]
            driver_name, driver_pin = routed.driver[tree_net]
            master = routed.instances[driver_name][0]
            feeds = [net for net in routed.driver if routed.value(net) == value
                     and load_count.get(net, 0) + added_loads[net] < FANOUT_LIMIT]
            if not feeds:
                raise SystemExit(f"no {pin} net with room for a new buffer")
            feed = nearest(feeds, place)
            added_loads[feed] += 1
            buffer_name = new_name(f"{pin.lower()}_buffer_{group_start // FANOUT_LIMIT}")
            output = buffer_name + "_X"
            new_nets.append(output)
            new_cells[buffer_name] = {"master": master, "pins": {"A": feed, "X": output}}
            places[buffer_name] = place
            for flop in group:
                new_cells[flop]["pins"][pin] = output
            print(f"{pin} of {len(group)} new registers from new {master} {buffer_name} on {feed}")

    # scan: each chain takes an equal share of the new registers, so that the chains stay as
    # balanced as the frozen stitch left them. A chain is known by the lockup latch at its head.
    # Each share goes in just ahead of the chain's register nearest to it, whose scan input, a
    # single pin, is the only one that moves.
    chain_of = {}

    def chain(name):
        path = []
        current = name
        while current not in chain_of:
            path.append(current)
            cell, pins = routed.instances[current]
            net = pins.get("SCD") if cell.startswith("sg13g2_sdf") else pins.get("A")
            source = routed.driver.get(net) if net else None
            if source is None:
                raise SystemExit(f"scan path from {name} ends at {current}")
            current = source[0]
            match = re.fullmatch(r"scan_lockup_(\d+)", current)
            if match:
                chain_of[current] = int(match.group(1))
        for step in path:
            chain_of[step] = chain_of[current]
        return chain_of[current]

    chains = defaultdict(list)
    for name in routed_flops:
        chains[chain(name)].append(name)
    new_registers = sorted(name for name, entry in new_cells.items() if "register" in entry)
    if len(new_registers) % len(chains):
        raise SystemExit(f"{len(new_registers)} new registers do not share evenly over {len(chains)} chains")
    share = len(new_registers) // len(chains)
    pairs = sorted((abs(locations[routed_name][0] - places[flop][0]) + abs(locations[routed_name][1] - places[flop][1]),
                    flop, number) for number, members in chains.items() for routed_name in members
                   for flop in new_registers)
    assigned = {}
    taken = defaultdict(int)
    for _, flop, number in pairs:
        if flop in assigned or taken[number] == share:
            continue
        assigned[flop] = number
        taken[number] += 1
    chain_edits = []
    for number in sorted(chains):
        flops = sorted(flop for flop, chosen in assigned.items() if chosen == number)
        centre = (sum(places[f][0] for f in flops) // len(flops), sum(places[f][1] for f in flops) // len(flops))
        neighbour = by_distance(chains[number], centre)[0]
        previous_net = routed.instances[neighbour][1]["SCD"]
        for flop in flops:
            new_cells[flop]["pins"]["SCD"] = previous_net
            previous_net = new_cells[flop]["pins"]["Q"]
        chain_edits.append((neighbour, "SCD", previous_net))
        print(f"chain {number}: {', '.join(flops)} ahead of {neighbour}")
    reconnect.extend(chain_edits)

    # gates left driving nothing
    load_sets = {net: set(loads) for net, loads in routed.loads.items()}
    for name, pin, net in reconnect:
        old = routed.instances[name][1][pin]
        load_sets[old].discard((name, pin))
    for cell_name, entry in new_cells.items():
        for pin, net in entry["pins"].items():
            if net in load_sets and not routed.driver.get(net) == (cell_name, pin):
                load_sets[net].add((cell_name, pin))
    removed = set()
    work = [routed.instances[name][1][pin] for name, pin, _ in reconnect]
    while work:
        net = work.pop()
        source = routed.driver.get(net)
        if source is None or source[0] in removed:
            continue
        name, _ = source
        cell, pins = routed.instances[name]
        if routed.is_leaf_cell(cell):
            continue
        live = [load for load in load_sets.get(net, ()) if load[0] not in removed
                and routed.instances.get(load[0], ("",))[0] != "sg13g2_antennanp"]
        if live:
            continue
        removed.add(name)
        for load in load_sets.get(net, ()):
            if routed.instances.get(load[0], ("",))[0] == "sg13g2_antennanp":
                removed.add(load[0])
        for pin, input_net in pins.items():
            if pin in cells[cell]["inputs"]:
                load_sets[input_net].discard((name, pin))
                work.append(input_net)

    with open(args.edits, "w") as out:
        for cell_name in sorted(new_cells):
            entry = new_cells[cell_name]
            x, y = places[cell_name]
            out.write(f"cell {cell_name} {entry['master']} {x} {y}\n")
        for net in sorted(set(new_nets)):
            out.write(f"net {net}\n")
        for cell_name in sorted(new_cells):
            for pin, net in sorted(new_cells[cell_name]["pins"].items()):
                out.write(f"connect {cell_name} {pin} {net}\n")
        for name, pin, net in reconnect:
            out.write(f"reconnect {name} {pin} {net}\n")
        for name in sorted(removed):
            out.write(f"remove {name}\n")

    summary = {
        "compared_inputs": compared,
        "changed_inputs": [f"{name}/{pin}" for name, pin in changed],
        "new_registers": sorted(new_flops),
        "cells_added": len(new_cells),
        "cells_removed": len(removed),
        "logic_removed": sorted(name for name in removed if routed.instances[name][0] != "sg13g2_antennanp"),
        "nets_added": len(set(new_nets)),
        "reused_nets": sum(1 for key, value in resolved.items() if value in routed.driver),
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"{len(new_cells)} cells to add, {len(removed)} to remove, {len(reconnect)} pins to move")


if __name__ == "__main__":
    main()
