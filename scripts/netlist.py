import re
from pathlib import Path

from check_common import CannotRun

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width or None)
        self.instances = []      # (cell, name, {pin: [bit nets]})
        self.aliases = []        # (left bit nets, right bit nets)


# escaped names lose the backslash, so that a net has one spelling
def plain(name):
    return name[1:] if name.startswith("\\") else name


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, text):
        self.words = tokens(text)
        self.position = 0
        self.widths = {}

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            raise CannotRun(f"netlist: expected {expected!r} and found {word!r}")
        self.position += 1
        return word

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # bit nets of a net, select, constant or concatenation, left first
    def expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            nets = []
            while True:
                nets += self.expression()
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return nets
        word = self.take()
        if re.match(r"\d+'", word):
            base, digits = word.split("'")[1][0].lower(), word.split("'")[1][1:].replace("_", "")
            width = int(word.split("'")[0])
            value = int(digits.replace("x", "0").replace("z", "0"), {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = plain(word)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name, self.widths.get(name))

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        self.widths = {}
        while self.take() != ";":
            pass
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                span = self.range()
                while True:
                    name = plain(self.take())
                    self.widths[name] = span
                    if word != "wire":
                        module.ports[name] = (word, span)
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.aliases.append((left, right))
            else:
                cell = word
                name = plain(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
        self.take("endmodule")
        return module


def read_netlist(path, top):
    text = Path(path).read_text()
    parser = Parser(text)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise CannotRun(f"netlist: unexpected {parser.peek()!r} outside a module")
        module = parser.module()
        modules[module.name] = module
    if top not in modules:
        raise CannotRun(f"netlist {path} has no module {top}")
    if len(modules) > 1:
        raise CannotRun(f"netlist {path} is not flat: {', '.join(sorted(set(modules) - {top}))[:200]}")
    return modules[top]


# pins on each net, with assigned nets merged
class Connectivity:

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            if len(left) != len(right):
                raise CannotRun("netlist: an assign with unequal widths")
            for a, b in zip(left, right):
                self.union(a, b)
        self.pins = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    self.pins.setdefault(self.find(net), []).append((name, cell, pin, index))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # keep a port name as the root, so that a port stays visible
            if b in self.module.ports or b.split("[")[0] in self.module.ports:
                a, b = b, a
            self.parent[b] = a

    def loads(self, net):
        return self.pins.get(self.find(net), [])
