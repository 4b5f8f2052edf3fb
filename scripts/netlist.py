import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<directive>`[^\n]*)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        value = self.items[self.index][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} at token {self.index}")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
            elif word in ("primitive", "table"):
                raise NetlistError(f"{word} is not structural netlist text")
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{module.name}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if kind != "wire" and kind != "reg":
                module.directions[name] = kind
            if bounds is not None:
                module.ranges[name] = bounds
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{module.name}: unexpected {separator!r} in a declaration")

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{module.name}: unexpected {separator!r} in a concatenation")
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{word}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{word}[{first}]"]
        return module.bits(word)

    def instance(self, module, cell):
        name = self.take()
        instance = Instance(cell, name)
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"{module.name}: instance {name} appears twice")
        module.instances[name] = instance


def constant_bits(word):
    size, value = word.split("'")
    base = value[0].lower()
    if base == "s":
        value = value[1:]
        base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b" and all(character in "01" for character in digits):
        number = int(digits, 2)
    elif base == "h" and all(character in "0123456789abcdefABCDEF" for character in digits):
        number = int(digits, 16)
    elif base == "d" and digits.isdigit():
        number = int(digits)
    else:
        return ["1'bx"] * width
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(width))]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, module in Parser(text).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules
