"""Structural Verilog and Liberty readers."""
import glob
import gzip
import os
import re

TOKEN = re.compile(
    r"\\(\S+)"
    r"|(\d*'[sS]?[bhdoBHDO][0-9a-fA-FxXzZ_]+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d+)"
    r"|(//[^\n]*|/\*.*?\*/|`[^\n]*|\(\*.*?\*\))"
    r"|(\S)",
    re.S,
)

DIRECTIONS = ("input", "output", "inout")


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        return expand(name, self.widths.get(name))


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def expand(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bhdoBHDO])(.+)", text)
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-size:].rjust(size, "0")
    return [f"1'b{bit}" for bit in bits]


class Tokens:
    def __init__(self, text):
        self.items = []
        for match in TOKEN.finditer(text):
            if match.group(5):
                continue
            if match.group(1) is not None:
                self.items.append(("id", match.group(1)))
            elif match.group(2):
                self.items.append(("const", match.group(2)))
            elif match.group(3):
                self.items.append(("id", match.group(3)))
            elif match.group(4):
                self.items.append(("num", match.group(4)))
            else:
                self.items.append(("sym", match.group(6)))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("end", "")

    def next(self):
        item = self.peek()
        self.position += 1
        return item

    def expect(self, text):
        kind, value = self.next()
        if value != text:
            raise ParseError(f"expected '{text}', found '{value}' at token {self.position}")

    def skip_to(self, text):
        while True:
            kind, value = self.next()
            if kind == "end":
                raise ParseError(f"end of file while looking for '{text}'")
            if value == text and kind == "sym":
                return


def read_range(tokens):
    tokens.expect("[")
    msb = int(tokens.next()[1])
    tokens.expect(":")
    lsb = int(tokens.next()[1])
    tokens.expect("]")
    return msb, lsb


def read_expression(tokens, module):
    # bits of a net expression, most significant first
    kind, value = tokens.next()
    if kind == "sym" and value == "{":
        bits = []
        while True:
            bits.extend(read_expression(tokens, module))
            kind, value = tokens.next()
            if value == "}":
                return bits
            if value != ",":
                raise ParseError(f"unexpected '{value}' in a concatenation of {module.name}")
    if kind == "const":
        return constant_bits(value)
    if kind == "num":
        return constant_bits(f"32'd{value}")
    if kind != "id":
        raise ParseError(f"unexpected '{value}' in a connection of {module.name}")
    if tokens.peek() == ("sym", "["):
        tokens.next()
        first = int(tokens.next()[1])
        kind, separator = tokens.next()
        if separator == "]":
            return [f"{value}[{first}]"]
        second = int(tokens.next()[1])
        tokens.expect("]")
        return expand(value, (first, second))
    return expand(value, module.widths.get(value))


def read_module(tokens):
    module = Module(tokens.next()[1])
    if tokens.peek() == ("sym", "#"):
        raise ParseError(f"module {module.name} has parameters")
    if tokens.peek() == ("sym", "("):
        tokens.next()
        while True:
            kind, value = tokens.next()
            if value == ")":
                break
            if kind == "id" and value not in DIRECTIONS:
                module.port_order.append(value)
    tokens.expect(";")

    while True:
        kind, value = tokens.next()
        if kind == "end":
            raise ParseError(f"module {module.name} has no endmodule")
        if value == "endmodule":
            return module
        if value in DIRECTIONS or value in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
            width = None
            while tokens.peek()[1] in ("wire", "reg", "logic", "signed"):
                tokens.next()
            if tokens.peek() == ("sym", "["):
                width = read_range(tokens)
            while True:
                kind, name = tokens.next()
                if name == ";":
                    break
                if name == ",":
                    continue
                if kind != "id":
                    raise ParseError(f"unexpected '{name}' in a declaration of {module.name}")
                if width is not None:
                    module.widths[name] = width
                if value in DIRECTIONS:
                    module.ports[name] = value
                    if name not in module.port_order:
                        module.port_order.append(name)
            continue
        if value == "assign":
            target = read_expression(tokens, module)
            tokens.expect("=")
            source = read_expression(tokens, module)
            tokens.expect(";")
            if len(target) != len(source):
                source = source[-len(target):] if len(source) > len(target) else ["1'b0"] * (len(target) - len(source)) + source
            module.assigns.extend(zip(target, source))
            continue
        if kind == "id":
            cell = value
            if tokens.peek() == ("sym", "#"):
                raise ParseError(f"instance of {cell} in {module.name} has a parameter override")
            name = tokens.next()[1]
            tokens.expect("(")
            pins = {}
            if tokens.peek() != ("sym", ")"):
                while True:
                    tokens.expect(".")
                    pin = tokens.next()[1]
                    tokens.expect("(")
                    if tokens.peek() == ("sym", ")"):
                        bits = []
                    else:
                        bits = read_expression(tokens, module)
                    tokens.expect(")")
                    pins[pin] = bits
                    kind, separator = tokens.next()
                    if separator == ")":
                        break
                    if separator != ",":
                        raise ParseError(f"unexpected '{separator}' in instance {name} of {module.name}")
            else:
                tokens.next()
            tokens.expect(";")
            module.instances.append(Instance(cell, name, pins))
            continue
        raise ParseError(f"unexpected '{value}' in module {module.name}")


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = Tokens(handle.read())
        while True:
            kind, value = tokens.next()
            if kind == "end":
                break
            if value in ("module", "macromodule"):
                module = read_module(tokens)
                modules[module.name] = module
            elif kind == "id" and value not in ("timescale",):
                raise ParseError(f"{path}: unexpected '{value}' outside a module")
    return modules


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_scan_flop(self):
        return "SI" in self.pins and "SE" in self.pins and not self.clock_gate

    def buffer_polarity(self):
        # 0 for a buffer, 1 for an inverter, None for any other cell
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.clock_gate:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return 0
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return 1
        return None


def platform_liberty(corner="TT"):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavor in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_2*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {flavor} Liberty at {corner} in {folder}")
            files.append(found[0])
    return files


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if "clock_gating_integrated_cell" in line:
                    cell.clock_gate = True
                if pin is None:
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    if match.group(1) in DIRECTIONS:
                        cell.pins[pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    cell.functions[pin] = match.group(1)
    return cells
