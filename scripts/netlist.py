"""Reads flat gate-level Verilog and LEF pin directions into nets of single bits."""

import os
import re

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
KIT_LEFS = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
    os.path.join(KIT, "sg13g2_io", "lef", "sg13g2_io.lef"),
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef"),
]

CONSTANT_0 = "1'b0"
CONSTANT_1 = "1'b1"

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at character {position}")


def constant_bits(text):
    if "'" not in text:
        value, width, base = int(text), 32, 10
        digits = None
    else:
        size, rest = text.split("'")
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if base == 2 and digits is not None:
        bits = list(digits.zfill(width))[-width:]
    else:
        value = int(digits, base) if digits is not None else value
        bits = list(format(value, "b").zfill(width))[-width:]
    names = {"0": CONSTANT_0, "1": CONSTANT_1}
    return [names.get(bit.lower(), "1'bx") for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        for port in self.ports:
            for bit in self.bits(port):
                yield bit, self.directions[port]


class Instance:
    def __init__(self, name, master, connections):
        self.name = name
        self.master = master
        self.connections = connections


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.skip_balanced_after("#")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, inline=True)
                elif value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout"):
                self.take()
                self.declaration(module, value)
            elif value in ("wire", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, None)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    module.assigns.append((left, right))
                    if self.take() == ";":
                        break
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"unexpected {value!r} in module {module.name}")

    def skip_balanced_after(self, symbol):
        self.take(symbol)
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def declaration(self, module, direction, inline=False):
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if direction:
                module.directions[name] = direction
                if inline:
                    module.ports.append(name)
            if width:
                module.ranges[name] = width
            follow = self.peek()[1]
            if inline and follow == "," and self.peek(1)[1] in ("input", "output", "inout"):
                self.take(",")
                return
            if inline and follow == ")":
                return
            self.take()
            if follow == ";":
                return

    def instance(self, module):
        master = self.take()
        if self.peek()[1] == "#":
            self.skip_balanced_after("#")
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError(f"instance array {name} is not supported")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(name, master, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "number":
            return constant_bits(value)
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def read_verilog(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} does not exist")
    with open(path) as handle:
        return Parser(handle.read()).modules()


def read_lef_pins(paths):
    """Pin directions and bus widths of every macro in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"LEF {path} does not exist")
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)[ \t]*$(.*?)^END \1[ \t]*$", text, re.S | re.M):
            name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"^[ \t]*PIN (\S+)[ \t]*$(.*?)^[ \t]*END \1[ \t]*$", body, re.S | re.M):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin_name] = direction.group(1).lower() if direction else "inout"
            masters[name] = pins
    return masters


class Master:
    """Bit pins of a cell or a module, in declaration order."""

    def __init__(self, directions):
        self.directions = directions
        self.buses = {}
        for pin in directions:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                self.buses.setdefault(match.group(1), []).append(int(match.group(2)))
        for bus in self.buses.values():
            bus.sort(reverse=True)

    def expand(self, pin, count):
        if pin in self.buses:
            indices = self.buses[pin]
            if len(indices) != count:
                raise NetlistError(f"bus {pin} has {len(indices)} bits and {count} connections")
            return [f"{pin}[{index}]" for index in indices]
        if count != 1:
            raise NetlistError(f"pin {pin} takes one bit, not {count}")
        return [pin]


class Design:
    """One module made flat at the bit level: drivers and loads of every net."""

    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for bit, direction in module.port_bits():
            net = self.find(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append(("", bit))
            else:
                self.loads.setdefault(net, []).append(("", bit))
        for instance in module.instances:
            master = masters.get(instance.master)
            if master is None:
                raise NetlistError(f"no view of {instance.master} (instance {instance.name})")
            self.cells[instance.name] = instance.master
            pins = {}
            for pin, bits in instance.connections.items():
                if not bits:
                    continue
                for pin_bit, net_bit in zip(master.expand(pin, len(bits)), bits):
                    net = self.find(net_bit)
                    pins[pin_bit] = net
                    direction = master.directions.get(pin_bit)
                    if direction is None:
                        raise NetlistError(f"{instance.master} has no pin {pin_bit} (instance {instance.name})")
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((instance.name, pin_bit))
            self.pins[instance.name] = pins

    def find(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # constants stay the representative, so that a tied net reads as one
        if first.startswith("1'b"):
            first, second = second, first
        self.alias[first] = second

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def instances_of(self, pattern):
        return [name for name, master in self.cells.items() if re.fullmatch(pattern, master)]


def masters_from(lef_paths, modules=()):
    masters = {name: Master(pins) for name, pins in read_lef_pins(lef_paths).items()}
    for module in modules:
        masters[module.name] = Master(dict(module.port_bits()))
    return masters


def load(path, top, lef_paths=(), submodules=()):
    modules = read_verilog(path)
    if top not in modules:
        raise NetlistError(f"{path} holds no module {top}")
    masters = masters_from(list(KIT_LEFS) + list(lef_paths), [m for m in submodules])
    for name, module in modules.items():
        if name != top:
            masters[name] = Master(dict(module.port_bits()))
    return Design(modules[top], masters)
