# ==============================================================================
# netlist.py               Reader of a flat gate-level Verilog netlist
# ==============================================================================
"""Read the top module of a flat structural netlist.

Any statement beyond declarations, single-bit assigns and instances with
named connections raises NetlistError, so that no check runs on a netlist
that was only partly read.
"""

import re

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"^\d*'[sS]?[bBoOdDhH]")
OPEN = {"(", "[", "{"}
CLOSE = {")", "]", "}"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.modules = set()
        self.alias = {}

    def net(self, name):
        """Canonical name of a net after the assigns are applied."""
        while name in self.alias:
            name = self.alias[name]
        return name


# ------------------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)


def identifier(token):
    """An escaped name that needs no escape is the same as the plain name."""
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


# ------------------------------------------------------------------------------
# Parser
# ------------------------------------------------------------------------------

class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends inside a statement")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.index}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or SIMPLE_NAME.match(token)):
            raise NetlistError(f"expected a name, found '{token}' at token {self.index}")
        return identifier(token)

    def until(self, stop):
        """Tokens up to a closing token at depth zero, which is consumed."""
        depth = 0
        tokens = []
        while True:
            token = self.take()
            if depth == 0 and token == stop:
                return tokens
            if token in OPEN:
                depth += 1
            elif token in CLOSE:
                depth -= 1
                if depth < 0:
                    raise NetlistError(f"unbalanced '{token}' at token {self.index}")
            tokens.append(token)

    def range_width(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)


def reference(tokens):
    """Net name of a connection, None when open, or a tuple for a bus expression."""
    if not tokens:
        return None
    if len(tokens) == 1:
        token = tokens[0]
        if CONSTANT.match(token):
            return token.replace(" ", "")
        return identifier(token)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return f"{identifier(tokens[0])}[{tokens[2]}]"
    return tuple(tokens)


def read(path, top=None):
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        keyword = parser.take()
        if keyword not in ("module", "macromodule"):
            raise NetlistError(f"unexpected '{keyword}' outside a module")
        netlist = read_module(parser)
        modules[netlist.name] = netlist

    if not modules:
        raise NetlistError(f"{path} holds no module")
    if top is None:
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules: name the top")
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    netlist = modules[top]
    nested = {instance.cell for instance in netlist.instances} & set(modules)
    if nested:
        raise NetlistError(f"{top} is hierarchical (instantiates {sorted(nested)[0]}): a flat netlist is needed")
    return netlist


def read_module(parser):
    netlist = Netlist()
    netlist.name = parser.name()
    if parser.peek() == "(":
        parser.take("(")
        parser.until(")")
    parser.take(";")

    while True:
        keyword = parser.take()
        if keyword == "endmodule":
            return netlist

        if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            if parser.peek() in ("wire", "logic", "reg"):
                parser.take()
            width = parser.range_width()
            names = [identifier(token) for token in parser.until(";") if token != ","]
            for name in names:
                if keyword in ("input", "output", "inout"):
                    netlist.ports[name] = keyword
                if width is not None:
                    netlist.widths[name] = width
            continue

        if keyword == "assign":
            left = reference(parser.until("="))
            right = reference(parser.until(";"))
            if not isinstance(left, str) or not isinstance(right, str):
                raise NetlistError(f"assign of a bus expression is not supported: {left} = {right}")
            netlist.alias[left] = right
            continue

        # Cell instance
        cell = identifier(keyword)
        if parser.peek() == "#":
            parser.take("#")
            parser.take("(")
            parser.until(")")
        name = parser.name()
        parser.take("(")
        pins = {}
        while parser.peek() != ")":
            if parser.peek() == ",":
                parser.take(",")
                continue
            if parser.take() != ".":
                raise NetlistError(f"instance {name} of {cell} has a positional connection")
            pin = parser.name()
            parser.take("(")
            pins[pin] = reference(parser.until(")"))
        parser.take(")")
        parser.take(";")
        netlist.instances.append(Instance(cell, name, pins))
        netlist.modules.add(cell)
