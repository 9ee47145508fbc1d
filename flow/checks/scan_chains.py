#!/usr/bin/env python3
"""Traces the eight scan chains of a hazard_engine netlist through its hazard_strip instances."""
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
CHAINS = 8


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, mark = match.groups()
        if escaped is not None:
            # An escaped name is the plain one when its text is a plain identifier.
            yield ("name", escaped if PLAIN.match(escaped) else "\\" + escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Parser:
    def __init__(self, path):
        self.items = list(tokens(path))
        self.position = 0
        self.modules = {}

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise SyntaxError("netlist ends inside a statement")
        if expected is not None and item[1] != expected:
            raise SyntaxError(f"expected '{expected}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def skip_to(self, mark):
        while self.take()[1] != mark:
            pass

    def parse(self):
        while self.peek()[0] != "end":
            if self.take()[1] == "module":
                self.module()
        return self.modules

    def module(self):
        module = Module(self.take()[1])
        self.modules[module.name] = module
        self.skip_to(";")
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            elif kind == "name":
                self.instance(module, word)
            else:
                raise SyntaxError(f"unexpected '{word}' in module {module.name}")

    def declaration(self, module, direction):
        width = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            if width is not None:
                module.widths[name] = width
            if direction != "wire":
                module.directions[name] = direction
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "constant":
            width, value = word.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                digits = format(int(digits, {"o": 8, "d": 10, "h": 16}[base]), "b")
            return [f"constant:{digit}" for digit in digits.rjust(int(width), "0")[-int(width):]]
        if kind != "name":
            raise SyntaxError(f"unexpected '{word}' in an expression of {module.name}")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
        if word in module.widths:
            msb, lsb = module.widths[word]
            step = -1 if msb >= lsb else 1
            return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [word]

    def instance(self, module, cell):
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Chains:
    """Net-level view of one module: the loads of every net, and the nets on the pins of its blocks."""

    def __init__(self, module, modules):
        self.module = module
        self.loads = {}
        self.flops = set()
        self.blocks = {}
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            if child is None:
                for pin, bits in pins.items():
                    for net in bits:
                        self.loads.setdefault(net, []).append((cell, name, pin, pins))
                if "SCD" in pins:
                    self.flops.add(name)
                continue
            nets = {}
            for pin, bits in pins.items():
                msb, lsb = child.widths.get(pin, (0, 0))
                step = -1 if msb >= lsb else 1
                names = [f"{pin}[{bit}]" for bit in range(msb, lsb + step, step)] if pin in child.widths else [pin]
                nets.update(zip(names, bits))
                if child.directions.get(pin) == "input":
                    for pin_bit, net in zip(names, bits):
                        self.loads.setdefault(net, []).append((cell, name, pin_bit, pins))
            self.blocks[name] = (cell, nets)
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, "A", {"X": [left]}))

    def next_steps(self, net):
        """The nearest SCD pins, block scan inputs or scan_out bits behind net, looking through buffers.

        Hold repair strings buffers on shift paths: in RC14 the engine's u_bist_collect/bist_fail reached its
        next SCD pin through ten, so up to 64 are followed."""
        frontier = [net]
        for depth in range(64):
            found = []
            following = []
            for current in frontier:
                if current.startswith("scan_out[") and self.module.directions.get("scan_out") == "output":
                    found.append(("port", current))
                for cell, name, pin, pins in self.loads.get(current, []):
                    if pin == "SCD":
                        found.append(("flop", name, pins["Q"][0]))
                    elif name in self.blocks and pin.startswith("scan_in["):
                        found.append(("block", name, pin))
                    elif (cell.startswith("sg13g2_buf_") or cell == "assign") and pin == "A":
                        following.append(pins["X"][0])
            if found:
                return found
            frontier = following
        return []


def trace(chains, start, inner, path):
    """Follows the chain from net start to a scan_out bit; gives the flop count and the port bit."""
    length = 0
    net = start
    seen = set()
    while True:
        steps = chains.next_steps(net)
        if len(steps) != 1:
            detail = "reaches no SCD pin or scan port" if not steps else f"forks to {len(steps)} loads"
            raise ValueError(f"{path}: net {net} after {length} flops {detail}")
        step = steps[0]
        if step[0] == "port":
            return length, step[1]
        if step[0] == "flop":
            if step[1] in seen:
                raise ValueError(f"{path}: loop at {step[1]}")
            seen.add(step[1])
            length += 1
            net = step[2]
            continue
        cell, nets = chains.blocks[step[1]]
        block_length, exit_bit = inner[cell](step[2])
        length += block_length
        net = nets[exit_bit]


def chain_lengths(engine_path, strip_path, top="hazard_engine", block="hazard_strip"):
    modules = Parser(strip_path).parse()
    modules.update(Parser(engine_path).parse())
    if top not in modules or block not in modules:
        raise ValueError(f"netlists hold no module {top} or {block}")
    strip = Chains(modules[block], modules)
    engine = Chains(modules[top], modules)
    strip_lengths = {}

    def through_strip(pin_bit):
        if pin_bit not in strip_lengths:
            strip_lengths[pin_bit] = trace(strip, pin_bit, {}, f"{block} {pin_bit}")
        return strip_lengths[pin_bit]

    lengths = []
    for chain in range(CHAINS):
        length, end = trace(engine, f"scan_in[{chain}]", {block: through_strip}, f"chain {chain}")
        if end != f"scan_out[{chain}]":
            raise ValueError(f"chain {chain}: scan_in[{chain}] reaches {end}")
        lengths.append(length)

    # Every scan flop must be on a chain.
    strip_total = sum(length for length, end in strip_lengths.values())
    if len(strip_lengths) != CHAINS or strip_total != len(strip.flops):
        raise ValueError(f"{block}: {strip_total} of {len(strip.flops)} scan flops in {len(strip_lengths)} chains")
    if sum(lengths) != len(engine.flops) + len(engine.blocks) * len(strip.flops):
        raise ValueError(f"{top}: {sum(lengths)} flops in the chains, "
                         f"{len(engine.flops) + len(engine.blocks) * len(strip.flops)} scan flops in the netlist")
    return lengths


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: scan_chains.py ENGINE_NETLIST STRIP_NETLIST")
    for chain, length in enumerate(chain_lengths(sys.argv[1], sys.argv[2])):
        print(f"chain {chain}: {length} flops")
