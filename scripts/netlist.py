# Flat netlist reader

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at character {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment"):
            continue
        yield kind, match.group()
    if position != len(text):
        raise NetlistError(f"unreadable text at character {position}: {text[position:position + 40]!r}")


def plain_name(name):
    """Name of an instance or net as the layout database prints it, without escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("netlist ends early")
        kind, value = self.items[self.index]
        self.index += 1
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        return value

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, module):
        """Bits of one connection, most significant first."""
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.bits(module))
                if self.take() == "}":
                    return result
        value = self.take()
        if value[0].isdigit() or value.startswith("'"):
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
            if not match:
                raise NetlistError(f"constant {value!r} is not binary")
            digits = match.group(3).replace("_", "")
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit.lower()}" for digit in digits]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.widths:
            high, low = module.widths[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]

    def declaration(self, module, kind):
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if width:
                module.widths[name] = width
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.bits(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.bits(module)
                self.take("=")
                right = self.bits(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)


def read_netlist(path, top):
    reader = Reader(Path(path).read_text())
    modules = {}
    while reader.peek() is not None:
        word = reader.take()
        if word != "module":
            raise NetlistError(f"expected a module, found {word!r}")
        module = reader.module()
        modules[module.name] = module
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return modules[top]


def cell_pins(lef_paths):
    """Signal pins of each LEF macro with their directions."""
    pins = {}
    macro = None
    pin = None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].upper()
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";").upper() in ("POWER", "GROUND"):
                pins[macro].pop(pin, None)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return pins
