#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]\w*[^\n]*)
  | (?P<string>"[^"\n]*")
  | (?P<symbol>[^\s])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
TYPES = ("wire", "logic", "reg", "signed", "unsigned", "var", "tri")

ICG = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        first, last = self.ranges.get(name, (None, None))
        if first is None:
            return [name]
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "directive", "string"):
            continue
        yield kind, match.group()


class Parser:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise NetlistError(f"{path} not found")
        with open(path) as handle:
            self.items = list(tokens(handle.read()))
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: '{expected}' expected, '{value}' found "
                               f"at token {self.position}")
        self.position += 1
        return value

    def name(self):
        kind, value = self.items[self.position]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: name expected, '{value}' found at token {self.position}")
        self.position += 1
        return value

    def skip_statement(self):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def range(self):
        self.take("[")
        first = self.take()
        if self.peek() == ":":
            self.take(":")
            last = self.take()
            self.take("]")
            return int(first), int(last)
        self.take("]")
        return int(first), int(first)

    def declaration(self, module):
        direction = self.take()
        span = None
        while True:
            if self.peek() in TYPES:
                self.take()
            elif self.peek() == "[":
                span = self.range()
            else:
                break
        while True:
            value = self.peek()
            if value is None or value in DIRECTIONS or not (value[0].isalpha() or value[0] in "_\\"):
                return
            name = self.name()
            module.ports[name] = direction
            if span is not None:
                module.ranges[name] = span
            while self.peek() == "[":
                self.range()
            if self.peek() != ",":
                return
            self.take(",")

    def wire(self, module):
        self.take()
        span = None
        while True:
            if self.peek() in TYPES:
                self.take()
            elif self.peek() == "[":
                span = self.range()
            else:
                break
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            while self.peek() == "[":
                self.range()
            if self.peek() == "=":
                self.take()
                self.expression(module)
            if self.take() == ";":
                return

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind = self.items[self.position][0]
        if kind == "number":
            self.take()
            return [f"const:{value}"]
        name = self.name()
        if self.peek() == "[":
            first, last = self.range()
            if first == last:
                return [f"{name}[{first}]"]
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        return module.bits(name)

    def instance(self, module, master):
        name = self.name()
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameterized instance {name} is not a netlist cell")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.declaration(module)
                else:
                    self.take()
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            value = self.peek()
            if value is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if value in DIRECTIONS:
                self.declaration(module)
                self.take(";")
            elif value in ("wire", "reg", "logic", "tri"):
                self.wire(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif self.items[self.position][0] in ("name", "escaped") and self.peek(1) not in ("=", "<=", "("):
                self.instance(module, self.name())
            else:
                self.skip_statement()
        self.take("endmodule")
        return module


# modules of a structural netlist, with connections expanded to bits
def read_netlist(path):
    parser = Parser(path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


# port directions and ranges of every module in the given files
def read_interfaces(paths):
    interfaces = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"{path} not found")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*(\(.*?\)\s*;|;)(.*?)\bendmodule\b", text, re.DOTALL):
            module = Module(match.group(1))
            parser = Parser.__new__(Parser)
            parser.path = path
            parser.items = [item for item in tokens(match.group(2) + match.group(3))]
            parser.position = 0
            while parser.peek() is not None:
                if parser.peek() in DIRECTIONS:
                    parser.declaration(module)
                else:
                    parser.take()
            interfaces[module.name] = module
    return interfaces


# Cells that the model files lack get a model here: the clock gate's other drives and thresholds
# copy the project's clock gate, and cells without pins (taps, fill) are empty. Any other cell
# without a model is an error.
def extra_models(netlists, model_files, icg_model, provided=()):
    known = read_interfaces(model_files)
    known.update({name: None for name in provided})
    for modules in netlists:
        known.update(modules)
    with open(icg_model) as handle:
        icg_text = handle.read()
    icg_name = re.search(r"\bmodule\s+(\w+)", icg_text).group(1)

    masters = {}
    for modules in netlists:
        for module in modules.values():
            for master, _, pins in module.instances:
                masters[master] = masters.get(master, False) or bool(pins)
    text = []
    missing = []
    for master, connected in sorted(masters.items()):
        if master in known:
            continue
        if ICG.match(master):
            text.append(re.sub(rf"\b{icg_name}\b", master, icg_text))
        elif not connected:
            text.append(f"module {master};\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        raise NetlistError(f"no simulation model for {len(missing)} cells: {' '.join(missing[:10])}")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro model files")
    parser.add_argument("--icg", required=True, help="clock gate model, copied for other drives")
    parser.add_argument("--provided", nargs="*", default=[], help="modules that the RTL provides")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        netlists = [read_netlist(path) for path in args.netlists]
        text = extra_models(netlists, args.models + [args.icg], args.icg, args.provided)
    except NetlistError as error:
        print(f"gate_netlist: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
