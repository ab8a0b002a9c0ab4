# Gate-level netlist reader

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VT_SUFFIX = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")
VT_NAMES = ("R", "L", "SL", "SRAM")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)$")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d$")
CLOCK_GATE = re.compile(r"^ICGx")

MACRO_MODELS = [
    "macros/fakeregfile_128x64.v",
    "macros/fakeregfile_32x46.v",
    "macros/sensor_stimulus_pkg.sv",
    "macros/thermal_droop_sensor.v",
]

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.X)


class NetlistError(Exception):
    pass


def cell_base(cell):
    match = VT_SUFFIX.match(cell)
    return match.group("base") if match else None


def cell_vt(cell):
    match = VT_SUFFIX.match(cell)
    return match.group("vt") if match else None


# Read the kit's cell models

def stdcell_model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the ASAP7 cell models can't be found")
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    if not folder.is_dir():
        raise NetlistError(f"no cell models in {folder}")
    return folder


def stdcell_model_files():
    # Leave out dff.v, which redefines the flops of the sequential file as
    # two-state models without the kit's X handling.
    folder = stdcell_model_dir()
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing or len(files) < 2:
        raise NetlistError(f"cell models missing in {folder}: {missing}")
    return files


def module_pins(text):
    pins = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*(\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.group(1), match.group(3) or "", match.group(4)
        directions = {}
        if re.search(r"\b(input|output|inout)\b", header):
            direction = None
            for item in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if direction is None or not words:
                    raise NetlistError(f"can't read the port list of module {name}")
                directions[words[-1]] = direction
        else:
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", declaration.group(2))
                for pin in names.replace(",", " ").split():
                    directions[pin] = declaration.group(1)
        pins[name] = directions
    return pins


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)


def stdcell_library():
    library = {}
    for path in stdcell_model_files():
        for name, pins in module_pins(strip_comments(path.read_text())).items():
            match = VT_SUFFIX.match(name)
            if not match:
                continue
            for vt in VT_NAMES:
                library[f"{match.group('base')}_ASAP7_75t_{vt}"] = pins
    return library


def macro_library(files):
    library = {}
    for path in files:
        library.update(module_pins(strip_comments(Path(path).read_text())))
    return library


def write_cell_models(folder):
    # The kit models only the RVT cells, so copy them under the other suffixes.
    # The primitives are guarded by ifdef, which keeps the copies from redefining them.
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in stdcell_model_files():
        text = path.read_text()
        files.append(path)
        for vt in VT_NAMES[1:]:
            copy = re.sub(r"(\bmodule\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{vt}", text)
            target = folder / f"{path.stem}_{vt}.v"
            target.write_text(copy)
            files.append(target)

    # Give physical-only cells that the kit leaves out an empty model
    known = set()
    for path in files:
        known.update(module_pins(strip_comments(Path(path).read_text())))
    extra = []
    for name in ("TAPCELL_WITH_FILLER", "DECAPx2b"):
        for vt in VT_NAMES:
            if f"{name}_ASAP7_75t_{vt}" not in known:
                extra.append(f"module {name}_ASAP7_75t_{vt};\nendmodule\n")
    target = folder / "physical_only.v"
    target.write_text("// Physical-only cells\n\n" + "".join(extra))
    files.append(target)
    return files


# Tokenize and parse a structural netlist

def tokenize(text, source="netlist"):
    tokens = []
    line = 1
    position = 0
    text = strip_comments(text)
    while position < len(text):
        if text[position] == "`":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        match = TOKEN.match(text, position)
        if not match:
            context = text[position:].split("\n", 1)[0][:40]
            raise NetlistError(f"{source}:{line}: can't read '{context}'")
        kind = match.lastgroup
        value = match.group(0)
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind != "space":
            tokens.append((kind, value.replace(" ", ""), line))
        line += value.count("\n")
        position = match.end()
    return tokens


def constant_bits(value, width_hint=1):
    if "'" not in value:
        number = int(value)
        width = max(width_hint, number.bit_length(), 1)
        return [f"<{(number >> i) & 1}>" for i in reversed(range(width))]
    size, _, rest = value.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4, "d": None}[base]
    if step is None:
        digits = bin(int(digits))[2:]
        step = 1
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([f"<{'z' if digit == '?' else digit}>"] * step)
        else:
            bits.extend(f"<{c}>" for c in format(int(digit, 16), f"0{step}b"))
    width = int(size) if size else len(bits)
    if len(bits) < width:
        pad = bits[0] if bits and bits[0] in ("<x>", "<z>") else "<0>"
        bits = [pad] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def fail(self, message):
        line = self.peek()[2]
        raise NetlistError(f"{self.source}:{line}: {message}")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.fail("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "name":
            self.fail(f"expected a name, found '{token[1]}'")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            self.fail(f"expected an integer, found '{token[1]}'")
        return int(token[1])

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            if self.peek()[1] != "module":
                self.fail(f"expected 'module', found '{self.peek()[1]}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            direction = None
            port_range = None
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    direction = self.take()[1]
                    if self.peek()[1] in ("wire", "logic", "reg"):
                        self.take()
                    port_range = self.range() if self.peek()[1] == "[" else None
                name = self.name()
                module.ports.append(name)
                if direction:
                    module.directions[name] = direction
                    if port_range:
                        module.ranges[name] = port_range
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def item(self, module):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
            self.take()
            if self.peek()[1] in ("wire", "logic", "reg"):
                self.take()
            declared_range = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.name()
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if declared_range:
                    module.ranges[name] = declared_range
                if keyword in ("supply0", "supply1"):
                    module.assigns.append(([name], ["<0>" if keyword == "supply0" else "<1>"]))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif keyword == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module, len(left))
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                module.assigns.append((left, right))
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take(";")
        elif self.peek()[0] == "name":
            self.instance(module)
        else:
            self.fail(f"can't read '{keyword}'")

    def instance(self, module):
        cell = self.name()
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {cell} are not supported")
        name = self.name()
        if self.peek()[1] == "[":
            self.fail(f"instance array {name} is not supported")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"instance {name} connects by position, which is not supported")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module, width_hint=1):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                bits = self.expression(module) * count
                self.take("}")
            else:
                bits = self.expression(module)
                while self.peek()[1] == ",":
                    self.take(",")
                    bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1], width_hint)
        name = self.name()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]


def read_modules(path):
    text = Path(path).read_text()
    return Parser(tokenize(text, path), path).modules()


# Flat connectivity of the top module

class Design:
    def __init__(self, path, top, library):
        modules = read_modules(path)
        if top not in modules:
            raise NetlistError(f"{path}: no module {top} (found {', '.join(sorted(modules)) or 'none'})")
        self.module = module = modules[top]
        self.library = library
        self.parent = {}

        # Join nets that assignments make equal
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(target, source)

        # Ports
        self.inputs = {}
        self.outputs = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"{path}: port {port} has no direction")
            for bit in module.bits(port):
                (self.inputs if direction == "input" else self.outputs)[bit] = self.root(bit)

        # Instances and the nets on their pins
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            if cell in modules:
                raise NetlistError(f"{path}: {top} instantiates module {cell}, "
                                   "so the netlist is hierarchical; flatten it first")
            if cell not in library:
                raise NetlistError(f"{path}: instance {name} is of cell {cell}, which has no model")
            if name in self.cells:
                raise NetlistError(f"{path}: instance name {name} is used twice")
            directions = library[cell]
            connections = {}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{path}: instance {name} ({cell}) has no pin {pin}")
                nets = [self.root(bit) for bit in bits]
                connections[pin] = nets
                for net in nets:
                    if directions[pin] == "output":
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = (cell, connections)
        for bit, net in self.inputs.items():
            self.drivers.setdefault(net, []).append((None, bit))
        self.output_nets = {}
        for bit, net in self.outputs.items():
            self.output_nets.setdefault(net, []).append(bit)

    def root(self, net):
        path = []
        while net in self.parent:
            path.append(net)
            net = self.parent[net]
        for item in path:
            self.parent[item] = net
        return net

    def join(self, target, source):
        target, source = self.root(target), self.root(source)
        if target == source:
            return
        if target.startswith("<"):
            target, source = source, target
        self.parent[target] = source

    def pin_net(self, name, pin):
        nets = self.cells[name][1].get(pin)
        if not nets:
            return None
        return nets[0]

    def port_list(self):
        listing = []
        for port in self.module.ports:
            listing.append((port, self.module.directions[port], self.module.ranges.get(port)))
        return listing
