"""Structural netlist reading and Icarus runs shared by scan_shift.py and xprop_reset.py."""

import os
import re
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
STDCELL_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAM_DIR = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Flops get 100 ps from clock to Q. With zero delay everywhere, a flop at
# the end of a deeper clock branch can see its neighbour's new Q in the same
# time step and take two bits in one clock.
CLOCK_TO_Q = "0.1"

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S)


class NetlistError(Exception):
    pass


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


def missing_files(paths):
    return [path for path in paths if not os.path.isfile(path)]


def require_files(paths):
    missing = missing_files(paths)
    if missing:
        fail("missing input file: " + ", ".join(missing))


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError("unreadable text at offset %d: %r" % (position, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind is not None:
            tokens.append((kind, match.group(kind), match.start()))
    if position != len(text):
        raise NetlistError("unreadable text at offset %d" % position)
    return tokens


def constant_bits(literal):
    size, _, value = literal.partition("'")
    base = value[0].lower() if value[0].lower() in "bhdo" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    __slots__ = ("cell", "name", "pins", "nets", "start", "end")

    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.nets = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for name in self.port_order:
            if self.ports[name] == direction:
                result.extend(self.bits(name))
        return result


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        kind, text, offset = self.tokens[self.index]
        if expected is not None and text != expected:
            raise NetlistError("expected %r at offset %d, found %r" % (expected, offset, text))
        self.index += 1
        return kind, text, offset

    def identifier(self):
        kind, text, offset = self.take()
        if kind == "escaped":
            return text[1:]
        if kind != "name":
            raise NetlistError("expected a name at offset %d, found %r" % (offset, text))
        return text

    def integer(self):
        return int(self.take()[1])

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, text, offset = self.tokens[self.index]
        if text == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(text) if "'" in text else constant_bits("32'd" + text)
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.integer()
        if self.peek() == ":":
            self.take()
            lsb = self.integer()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return ["%s[%d]" % (name, msb)]

    def declaration(self, module, keyword):
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bounds is not None:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.ports[name] = keyword
            if self.take()[1] == ";":
                return

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, text, offset = self.tokens[self.index]
            if text == "endmodule":
                self.take()
                return module
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, text)
            elif text == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError("unexpected %r at offset %d in module %s" % (text, offset, module.name))

    def instance(self, module):
        start = self.tokens[self.index][2]
        cell = self.identifier()
        if self.peek() == "#":
            raise NetlistError("parameterised instance of %s at offset %d" % (cell, start))
        instance = Instance(cell, self.identifier(), start)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            if self.peek() != ")":
                instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        instance.end = self.take(";")[2] + 1
        module.instances.append(instance)


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    parser = Parser(tokenize(text))
    modules = {}
    while parser.index < len(parser.tokens):
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            raise NetlistError("%s: expected a module, found %r" % (path, parser.peek()))
    return modules, text


# cell pin directions from the kit's models
HEADER = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+);", re.M)


def read_cell_pins(paths):
    library = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in HEADER.finditer(text):
            pins = {}
            for port in PORT.finditer(match.group(3)):
                direction, msb, lsb, names = port.groups()
                for name in names.replace("\n", " ").split(","):
                    name = name.strip()
                    if name:
                        pins[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            library[match.group(1)] = pins
    return library


def module_pins(module):
    pins = {}
    for name in module.port_order:
        bounds = module.ranges.get(name)
        pins[name] = (module.ports[name], bounds[0] if bounds else None, bounds[1] if bounds else None)
    return pins


def pin_bits(pins, pin):
    _, msb, lsb = pins[pin]
    if msb is None:
        return [pin]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (pin, index) for index in range(msb, lsb + step, step)]


class Connectivity:
    """Drivers and loads of every net bit of one module."""

    def __init__(self, module, library):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.driver = {}
        self.loads = {}
        self.unknown_cells = set()
        for instance in module.instances:
            pins = library.get(instance.cell)
            if pins is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, nets in instance.pins.items():
                if pin not in pins:
                    raise NetlistError("%s %s has no pin %s" % (instance.cell, instance.name, pin))
                names = pin_bits(pins, pin)
                if len(names) != len(nets):
                    raise NetlistError("%s.%s takes %d bits, %d connected" % (instance.name, pin, len(names), len(nets)))
                for name, net in zip(names, nets):
                    net = self.resolve(net)
                    instance.nets[name] = net
                    if pins[pin][0] == "output":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


def patch_cell_models(folder):
    """Copies the kit's cell models without timing checks, with a clock-to-Q delay on every flop."""
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(STDCELL_DIR, "sg13g2_stdcell.v")) as handle:
        text = handle.read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*wire\s+delayed_[\w\s,]+;\s*$", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

    def delay_outputs(match):
        body = match.group(0)
        if "ihp_dff" not in body:
            return body
        return re.sub(r"^(\s*)(buf|not)\s*\((Q|Q_N),", r"\1\2 #%s (\3," % CLOCK_TO_Q, body, flags=re.M)

    text = re.sub(r"^\s*module\s+\w+.*?^\s*endmodule", delay_outputs, text, flags=re.S | re.M)
    cells = os.path.join(folder, "sg13g2_stdcell.v")
    with open(cells, "w") as handle:
        handle.write(text)
    return [cells, os.path.join(STDCELL_DIR, "sg13g2_udp.v")]


def sram_models(cells):
    files = []
    for cell in sorted(cells):
        path = os.path.join(SRAM_DIR, cell + ".v")
        if os.path.isfile(path):
            files.append(path)
    return files + [os.path.join(SRAM_DIR, core) for core in SRAM_CORES]


def library_for(netlists):
    """Cell pins of every kit cell and macro, and of every module of the netlists."""
    library = read_cell_pins([os.path.join(STDCELL_DIR, "sg13g2_stdcell.v")])
    srams = sorted(name[:-2] for name in os.listdir(SRAM_DIR) if name.startswith("RM_IHPSG13_") and "core" not in name)
    library.update(read_cell_pins(sram_models(srams)[:-len(SRAM_CORES)]))
    for modules in netlists:
        for module in modules.values():
            library[module.name] = module_pins(module)
    return library


def used_srams(netlists):
    return {instance.cell for modules in netlists for module in modules.values()
            for instance in module.instances if instance.cell.startswith("RM_IHPSG13_")}


def write_wrapper(path, name, module, inputs, outputs, ports):
    """A module NAME(ports) that instantiates MODULE with INPUTS driven and OUTPUTS taken.

    Inputs not named are tied low, outputs not named are left open."""
    lines = ["module %s (" % name]
    lines.append(",\n".join("  %s" % port for port in ports))
    lines.append(");")
    lines.append("")
    lines.append("  %s u_dut (" % module.name)
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        width = len(module.bits(port))
        if direction == "input":
            value = inputs.get(port, "%d'b0" % width)
        else:
            value = outputs.get(port, "")
        connections.append("    .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd=None, timeout=3600):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as handle:
        text = handle.read()
    return code, text, time.time() - start


def floating_inputs(connectivity, library):
    """Cell inputs that are left open or sit on a net that nothing drives."""
    module = connectivity.module
    sources = set(connectivity.driver) | {connectivity.resolve(bit) for bit in module.port_bits("input")}
    found = []
    for instance in module.instances:
        pins = library.get(instance.cell, {})
        for pin, (direction, _, _) in pins.items():
            if direction != "input":
                continue
            for name in pin_bits(pins, pin):
                net = instance.nets.get(name)
                if net is None or (net not in sources and not net.startswith("1'b")):
                    found.append("%s.%s" % (instance.name, name))
    return found
