# ==============================================================================
# netlist.py : structural Verilog reader for gate-level checks
# ==============================================================================

import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.wires = set()

    def port_bits(self, port):
        direction, width = self.ports[port]
        if width is None:
            return [port]
        return [f"{port}[{bit}]" for bit in range(width)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def tokens(text):
    for token in TOKEN.findall(strip_comments(text)):
        if token.startswith("\\"):
            yield token[1:]
        else:
            yield token


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        if self.position >= len(self.items):
            return None
        return self.items[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_width(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        if low != 0:
            raise NetlistError("bus ranges must end at bit 0")
        return high + 1

    def net_bits(self, module):
        # One connection: a net, a bit of a bus, a constant or a concatenation,
        # returned most significant bit first
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.net_bits(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
            number = int(digits, 16 if value[0] in "hH" else 10)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        if self.peek() == "[":
            self.take()
            index = self.take()
            self.take("]")
            return [f"{token}[{index}]"]
        if token in module.ports and module.ports[token][1] is not None:
            return list(reversed(module.port_bits(token)))
        return [token]


def read_module(reader):
    reader.take("module")
    module = Module(reader.take())
    reader.skip_statement()
    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in ("input", "output", "inout"):
            width = reader.range_width() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                module.ports[name] = (token, width)
                module.port_order.append(name)
                if reader.take() == ";":
                    break
        elif token in ("wire", "supply0", "supply1", "tri"):
            if reader.peek() == "[":
                reader.range_width()
            while True:
                module.wires.add(reader.take())
                if reader.take() == ";":
                    break
        elif token == "assign":
            left = reader.net_bits(module)
            reader.take("=")
            right = reader.net_bits(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of unequal widths in {module.name}")
            for target, source in zip(left, right):
                instance = Instance("assign", f"assign_{target}")
                instance.pins = {"A": [source], "X": [target]}
                module.instances.append(instance)
        else:
            instance = Instance(token, reader.take())
            reader.take("(")
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                instance.pins[pin] = reader.net_bits(module) if reader.peek() != ")" else []
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)


def read_netlist(path):
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        module = read_module(reader)
        modules[module.name] = module
    return modules


def legal_copy(path, modules, copy, retype=None):
    # Verilog keeps instances and nets in one name space, but the database can
    # hold a cell and a net of the same name (the flow's split tie cells). Such
    # instances get a suffix in the copy, and in the modules read from it.
    # Cells named in retype are given another module in the copy.
    retype = retype or {}
    renamed = {}
    for module in modules:
        taken = module.wires | set(module.ports)
        for instance in module.instances:
            if instance.name in taken:
                renamed[instance.name] = instance.name + "_cell"
                instance.name = renamed[instance.name]
    declaration = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")

    def rename(match):
        cell = retype.get(match.group(2), match.group(2))
        name = match.group(4).strip()
        bare = name[1:] if name.startswith("\\") else name
        if bare in renamed:
            name = ("\\" + renamed[bare] + " ") if name.startswith("\\") else renamed[bare]
        else:
            name = match.group(4)
        return match.group(1) + cell + match.group(3) + name + match.group(5)

    with open(path) as source, open(copy, "w") as target:
        for line in source:
            target.write(declaration.sub(rename, line, count=1))
    return len(renamed)


def model_ports(path):
    # Ports of every module in a Verilog model file, outputs first
    ports = {}
    with open(path) as handle:
        text = strip_comments(handle.read())
    for name, header, body in re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        outputs = set()
        for declaration in re.findall(r"\boutput\b([^;]*);", body):
            outputs.update(re.findall(r"[A-Za-z_]\w*", declaration))
        pins = re.findall(r"[A-Za-z_]\w*", header)
        ports[name] = ([pin for pin in pins if pin in outputs], [pin for pin in pins if pin not in outputs])
    return ports


def model_outputs(path):
    # Output pins of every module in a Verilog model file
    outputs = {}
    with open(path) as handle:
        text = strip_comments(handle.read())
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
        pins = set()
        for declaration in re.findall(r"\boutput\b([^;)\n]*)", body):
            declaration = re.sub(r"\[[^\]]*\]|\b(logic|wire|reg)\b", " ", declaration)
            pins.update(re.findall(r"[A-Za-z_]\w*", declaration))
        outputs[name] = pins
    return outputs


def cell_outputs(*model_files):
    # Output pins of the kit's cells and of the given macro models
    outputs = model_outputs(CELL_MODELS)
    for path in model_files:
        outputs.update(model_outputs(path))
    outputs["assign"] = {"X"}
    return outputs


def drivers(module, outputs):
    # Net bit to (instance, pin, bit) for every driven net bit of the module
    table = {}
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin not in outputs.get(instance.cell, ()):
                continue
            for offset, net in enumerate(reversed(bits)):
                if net in table:
                    raise NetlistError(f"{module.name}: net {net} has two drivers")
                table[net] = (instance, pin, offset)
    return table


def port_net(module, port, bit):
    # Port bits are nets of the same name in a flat netlist
    if module.ports[port][1] is None:
        return port
    return f"{port}[{bit}]"
