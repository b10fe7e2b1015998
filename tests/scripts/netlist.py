# ============================================================================
# netlist.py: structural Verilog reader and scan chain tracer
# ============================================================================
import os
import re
from pathlib import Path

PROJECT = Path(__file__).resolve().parents[2]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
CELL_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
MACRO_MODELS = sorted((PROJECT / "models").glob("fake*.sv"))
VT_SUFFIXES = ("R", "L", "SL")

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|(\S)",
    re.S,
)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, comment, punct = match.groups()
        if comment is not None:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("punct", punct)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        bits = "".join(
            digit * bits_per_digit if digit in "xz?" else format(int(digit, 16), f"0{bits_per_digit}b")
            for digit in digits
        )
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["const" + ("x" if bit == "?" else bit) for bit in bits]


# ---------------------------------------------------------------- cell pins
class Library:
    """Pin directions and bus widths of every cell and macro a netlist uses."""

    def __init__(self):
        self.pins = {}
        for name in CELL_MODEL_FILES:
            path = CELL_MODELS / name
            if not path.is_file():
                raise NetlistError(f"cell models not found: {path}")
            self.read_cell_models(path.read_text(errors="replace"))
        for path in MACRO_MODELS:
            self.read_ansi_models(path.read_text())

    def read_cell_models(self, text):
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, _, body = match.groups()
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
                for pin in names.split(","):
                    pins[pin.strip()] = (direction, None)
            base = name.rsplit("_", 1)[0]
            for vt in VT_SUFFIXES:
                self.pins[f"{base}_{vt}"] = pins

    def read_ansi_models(self, text):
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M):
            name, header = match.groups()
            pins = {}
            for direction, msb, lsb, pin in re.findall(
                r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header
            ):
                pins[pin] = (direction, (int(msb), int(lsb)) if msb else None)
            self.pins[name] = pins

    def add_module(self, module):
        self.pins[module.name] = {name: (port.direction, port.range) for name, port in module.ports.items()}

    def direction(self, master, pin):
        pins = self.pins.get(master)
        if pins is None:
            raise NetlistError(f"no model of cell {master}")
        entry = pins.get(pin.split("[")[0])
        if entry is None:
            raise NetlistError(f"cell {master} has no pin {pin}")
        return entry[0]

    def pin_bits(self, master, pin, width):
        """The names of a pin's bits, most significant first."""
        entry = self.pins.get(master, {}).get(pin)
        if entry is None or entry[1] is None:
            if width != 1:
                raise NetlistError(f"{width} nets on the scalar pin {master}.{pin}")
            return [pin]
        msb, lsb = entry[1]
        step = -1 if msb >= lsb else 1
        names = [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        if len(names) != width:
            raise NetlistError(f"{width} nets on the {len(names)}-bit pin {master}.{pin}")
        return names


# ---------------------------------------------------------------- modules
class Port:
    def __init__(self, name, direction, bounds):
        self.name = name
        self.direction = direction
        self.range = bounds

    def bits(self):
        if self.range is None:
            return [self.name]
        msb, lsb = self.range
        step = -1 if msb >= lsb else 1
        return [f"{self.name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.wires = {}
        self.instances = {}
        self.aliases = []
        self.loads = {}
        self.drivers = {}
        self.port_of_net = {}

    def expand(self, name, select):
        if select is not None:
            return [f"{name}[{index}]" for index in select]
        bounds = self.ports[name].range if name in self.ports else self.wires.get(name)
        if bounds is None:
            return [name]
        return Port(name, "", bounds).bits()


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise NetlistError(f"expected {value or 'more text'}, found {item[1]!r} at token {self.position}")
        self.position += 1
        return item[1]

    def accept(self, value):
        if self.peek()[1] == value:
            self.position += 1
            return True
        return False

    def bounds(self):
        if not self.accept("["):
            return None
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if not self.accept(","):
                    break
            self.take("}")
            return bits
        if kind == "const":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        name = self.take()
        select = None
        if self.accept("["):
            high = int(self.take())
            low = high
            if self.accept(":"):
                low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            select = list(range(high, low + step, step))
        return module.expand(name, select)


def read_netlist(path):
    text = Path(path).read_text()
    reader = Reader(text)
    modules = {}
    while reader.peek()[0] != "end":
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        if reader.accept("("):
            while not reader.accept(")"):
                reader.take()
        reader.take(";")
        while not reader.accept("endmodule"):
            word = reader.take()
            if word in ("input", "output", "inout"):
                bounds = reader.bounds()
                while True:
                    name = reader.take()
                    module.ports[name] = Port(name, word, bounds)
                    if not reader.accept(","):
                        break
                reader.take(";")
            elif word in ("wire", "tri", "supply0", "supply1"):
                bounds = reader.bounds()
                while True:
                    module.wires[reader.take()] = bounds
                    if not reader.accept(","):
                        break
                reader.take(";")
            elif word == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            else:
                instance = Instance(word, None)
                if reader.accept("#"):
                    depth = 0
                    while True:
                        token = reader.take()
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0:
                            break
                instance.name = reader.take()
                reader.take("(")
                while not reader.accept(")"):
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    nets = [] if reader.peek()[1] == ")" else reader.expression(module)
                    reader.take(")")
                    instance.pins[pin] = nets
                    reader.accept(",")
                reader.take(";")
                module.instances[instance.name] = instance
        modules[module.name] = module
    return modules


def joiner(parent):
    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    return root


def resolve(modules, library):
    """Maps every instance pin bit to its net, joins assigned nets, and
    indexes drivers and loads."""
    for module in modules.values():
        library.add_module(module)
    for module in modules.values():
        parent = {}
        root = joiner(parent)
        for left, right in module.aliases:
            if left.startswith("const"):
                left, right = right, left
            parent[root(left)] = root(right)
        for port in module.ports.values():
            for bit in port.bits():
                net = root(bit)
                module.port_of_net.setdefault(net, []).append((bit, port.direction))
        for instance in module.instances.values():
            bits = {}
            for pin, nets in instance.pins.items():
                if not nets:
                    continue
                for name, net in zip(library.pin_bits(instance.master, pin, len(nets)), nets):
                    net = root(net)
                    bits[name] = net
                    direction = library.direction(instance.master, name)
                    table = module.drivers if direction == "output" else module.loads
                    table.setdefault(net, []).append((instance.name, name))
            instance.pins = bits
        module.root = root


# ---------------------------------------------------------------- cell kinds
def is_scan_flop(master):
    return master.startswith("SDFH")


def is_clock_gate(master):
    return master.startswith("ICG")


def stage_of(master):
    """Input, output and inversion of a buffer or an inverter, else None."""
    if re.match(r"(BUF|HB\d|CKBUF)", master):
        return ("A", "Y", 0)
    if re.match(r"(INV|CKINV)", master):
        return ("A", "Y", 1)
    return None


# ---------------------------------------------------------------- design
class Scope:
    """One placement of a module in the hierarchy."""

    def __init__(self, module, path="", parent=None, instance=None):
        self.module = module
        self.path = path
        self.parent = parent
        self.instance = instance

    def name(self, instance):
        return f"{self.path}.{instance}" if self.path else instance

    def child(self, instance, modules):
        master = self.module.instances[instance].master
        return Scope(modules[master], self.name(instance), self, instance)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.clocks = set()
        self.clock_gates = set()
        self.end = None
        self.fault = None

    @property
    def parity(self):
        return self.inversions % 2


class Design:
    def __init__(self, top, modules, library):
        self.modules = modules
        self.library = library
        self.top = Scope(modules[top])

    def hierarchical(self, master):
        return master in self.modules

    def scan_flops(self, scope=None):
        scope = scope or self.top
        found = []
        for instance in scope.module.instances.values():
            if is_scan_flop(instance.master):
                found.append(scope.name(instance.name))
            elif self.hierarchical(instance.master):
                found += self.scan_flops(scope.child(instance.name, self.modules))
        return found

    def next_stages(self, scope, net):
        """From a net through buffers and inverters to every scan input, scan
        output or partition scan input that it reaches, with the inversion."""
        found, waiting, seen = [], [(scope, net, 0)], set()
        while waiting:
            scope, net, inversion = waiting.pop()
            if (scope.path, net) in seen:
                continue
            seen.add((scope.path, net))
            module = scope.module
            for bit, direction in module.port_of_net.get(net, []):
                if direction != "output" or not bit.startswith("scan_out["):
                    continue
                if scope.parent is None:
                    found.append(("out", scope, bit, inversion))
                else:
                    outer = scope.parent.module.instances[scope.instance].pins.get(bit)
                    if outer is not None:
                        waiting.append((scope.parent, outer, inversion))
            for instance_name, pin in module.loads.get(net, []):
                instance = module.instances[instance_name]
                if is_scan_flop(instance.master):
                    if pin == "SI":
                        found.append(("flop", scope, instance_name, inversion))
                elif self.hierarchical(instance.master):
                    if pin.startswith("scan_in["):
                        inner = scope.child(instance_name, self.modules)
                        waiting.append((inner, inner.module.root(pin), inversion))
                elif (stage := stage_of(instance.master)) and pin == stage[0]:
                    onward = instance.pins.get(stage[1])
                    if onward is not None:
                        waiting.append((scope, onward, inversion ^ stage[2]))
        return found

    def driver(self, scope, net):
        """The instance pin or top port that drives a net, seen from any level."""
        for _ in range(16):
            drivers = scope.module.drivers.get(net, [])
            if drivers:
                return scope, drivers[0]
            inputs = [bit for bit, direction in scope.module.port_of_net.get(net, []) if direction == "input"]
            if not inputs:
                return scope, None
            if scope.parent is None:
                return scope, ("port", inputs[0])
            net = scope.parent.module.instances[scope.instance].pins.get(inputs[0])
            scope = scope.parent
            if net is None:
                return scope, None
        return scope, None

    def clock_of(self, scope, instance_name, pin="CLK"):
        """The top port behind a clock pin, and the clock gates on the way."""
        gates = []
        net = scope.module.instances[instance_name].pins.get(pin)
        for _ in range(64):
            if net is None:
                return None, gates
            scope, driver = self.driver(scope, net)
            if driver is None:
                return None, gates
            source, source_pin = driver
            if source == "port":
                return source_pin, gates
            instance = scope.module.instances[source]
            if is_clock_gate(instance.master):
                gates.append(scope.name(source))
                net = instance.pins.get("CLK")
            elif (stage := stage_of(instance.master)) and source_pin == stage[1]:
                net = instance.pins.get(stage[0])
            else:
                return None, gates
        return None, gates

    def trace(self, index, limit):
        chain = Chain(index)
        scope, net = self.top, self.top.module.root(f"scan_in[{index}]")
        seen = set()
        while True:
            found = self.next_stages(scope, net)
            if len(found) != 1:
                chain.fault = (f"ends after {len(chain.flops)} flops" if not found
                               else f"forks after {len(chain.flops)} flops into {len(found)} branches")
                return chain
            kind, scope, name, inversion = found[0]
            chain.inversions += inversion
            if kind == "out":
                chain.end = name
                if name != f"scan_out[{index}]":
                    chain.fault = f"ends on {name}"
                return chain
            full = scope.name(name)
            if full in seen or len(chain.flops) > limit:
                chain.fault = f"loops back to {full}"
                return chain
            seen.add(full)
            chain.flops.append(full)
            chain.inversions += 1
            clock, gates = self.clock_of(scope, name)
            chain.clocks.add(clock)
            chain.clock_gates.update(gates)
            net = scope.module.instances[name].pins.get("QN")
            if net is None:
                chain.fault = f"{full} drives nothing"
                return chain


def load_design(top, netlists):
    library = Library()
    modules = {}
    for path in netlists:
        if not Path(path).is_file():
            raise NetlistError(f"netlist not found: {path}")
        for name, module in read_netlist(path).items():
            if name in modules:
                raise NetlistError(f"module {name} defined twice")
            modules[name] = module
    if top not in modules:
        raise NetlistError(f"no module {top} in {', '.join(map(str, netlists))}")
    resolve(modules, library)
    return Design(top, modules, library)
