#!/usr/bin/env python3
"""Share of flops whose clock comes through a clock gate, in the routed netlists of each level."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


SPARE_FLOP = re.compile(r"spare_(g\d+)_flop\d+$")


class ParseError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    # A simple attribute ends at its line's end where the semicolon is left out
    def skip_lines():
        nonlocal position
        while position < len(tokens) and tokens[position] == "\n":
            position += 1

    def expect(token):
        nonlocal position
        skip_lines()
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ParseError(f"{path}: expected '{token}', found '{found}'")
        position += 1

    def statement(parent):
        nonlocal position
        word = tokens[position]
        position += 1
        skip_lines()
        if position >= len(tokens):
            raise ParseError(f"{path}: file ends after '{word}'")
        if tokens[position] == ":":
            position += 1
            value = []
            while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                value.append(tokens[position])
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            parent.attributes[word] = " ".join(value).strip('"')
            return
        expect("(")
        names = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                names.append(tokens[position].strip('"'))
            position += 1
        expect(")")
        skip_lines()
        if position < len(tokens) and tokens[position] == "{":
            position += 1
            group = Group(word, names)
            skip_lines()
            while position < len(tokens) and tokens[position] != "}":
                statement(group)
                skip_lines()
            expect("}")
            parent.groups.append(group)
        elif position < len(tokens) and tokens[position] == ";":
            position += 1

    root = Group("file", [])
    skip_lines()
    while position < len(tokens):
        statement(root)
        skip_lines()
    libraries = root.children("library")
    if not libraries:
        raise ParseError(f"{path}: no library group")
    return libraries


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock = None
        self.flop = False
        self.clock_gate = False
        self.gate_clock = None

    def passed_input(self):
        """The input of a one-input cell whose single output passes or inverts it, else None."""
        if self.flop or self.clock_gate or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        function = re.sub(r"[()\s]", "", self.functions.get(self.outputs[0], ""))
        source = self.inputs[0]
        return source if function in (source, "!" + source, source + "'") else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise ParseError(f"Liberty file {path} is missing")
        for library in parse_liberty(path):
            for group in library.children("cell"):
                cell = Cell(group.names[0])
                cell.flop = bool(group.children("ff") or group.children("ff_bank"))
                cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
                pins = group.children("pin") + group.children("bus") + group.children("bundle")
                for pin in pins:
                    for name in pin.names:
                        direction = pin.attributes.get("direction")
                        if direction == "input":
                            cell.inputs.append(name)
                        elif direction in ("output", "inout"):
                            cell.outputs.append(name)
                        if "function" in pin.attributes:
                            cell.functions[name] = pin.attributes["function"]
                        if pin.attributes.get("clock") == "true":
                            cell.clock = name
                        if pin.attributes.get("clock_gate_clock_pin") == "true":
                            cell.gate_clock = name
                if cell.flop and cell.clock is None:
                    raise ParseError(f"{path}: flop {cell.name} has no clock pin")
                if cell.clock_gate and cell.gate_clock is None:
                    raise ParseError(f"{path}: clock gate {cell.name} has no clock_gate_clock_pin")
                cells[cell.name] = cell
    if not cells:
        raise ParseError("no cells in the Liberty files")
    return cells


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[()\[\]{}:;,.=#]|\S")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign", "module", "endmodule"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def port_bits(self, port):
        return self.bits(port)


class Tokens:
    def __init__(self, path, text):
        self.path = path
        self.items = VERILOG_TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise ParseError(f"{self.path}: file ends inside a statement")
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise ParseError(f"{self.path}: expected '{token}', found '{found}' (token {self.position})")


def parse_range(tokens):
    tokens.expect("[")
    high = int(tokens.next())
    tokens.expect(":")
    low = int(tokens.next())
    tokens.expect("]")
    return high, low


def parse_expression(tokens, module):
    """Bit names, most significant first; constants become None."""
    token = tokens.next()
    if token == "{":
        bits = []
        while True:
            bits += parse_expression(tokens, module)
            token = tokens.next()
            if token == "}":
                return bits
            if token != ",":
                raise ParseError(f"{tokens.path}: '{token}' inside a concatenation")
    if "'" in token or token.isdigit():
        width = int(token.split("'")[0]) if token.split("'")[0] else 1
        return [None] * (width if "'" in token else 32)
    if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
        raise ParseError(f"{tokens.path}: unexpected '{token}' in a connection")
    if tokens.peek() == "[":
        tokens.next()
        high = int(tokens.next())
        if tokens.peek() == ":":
            tokens.next()
            low = int(tokens.next())
            tokens.expect("]")
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)]
        tokens.expect("]")
        return [f"{token}[{high}]"]
    return module.bits(token)


def parse_module(tokens):
    module = Module(tokens.next())
    if tokens.peek() == "#":
        raise ParseError(f"{tokens.path}: parameterized module {module.name}")
    if tokens.peek() == "(":
        tokens.next()
        while tokens.peek() != ")":
            token = tokens.next()
            if token in ("input", "output", "inout"):
                raise ParseError(f"{tokens.path}: ANSI port list in {module.name}")
            if token != ",":
                module.port_order.append(token)
        tokens.next()
    tokens.expect(";")
    pending = []

    while True:
        token = tokens.next()
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bus = parse_range(tokens) if tokens.peek() == "[" else None
            while True:
                name = tokens.next()
                if bus:
                    module.ranges[name] = bus
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                separator = tokens.next()
                if separator == ";":
                    break
                if separator != ",":
                    raise ParseError(f"{tokens.path}: '{separator}' in a declaration in {module.name}")
        elif token == "assign":
            pending.append(("assign", tokens.position))
            depth = 0
            while True:
                item = tokens.next()
                depth += item in "({" and len(item) == 1
                depth -= item in ")}" and len(item) == 1
                if item == ";" and depth == 0:
                    break
        elif token.startswith("\\") or re.match(r"[A-Za-z_]", token):
            if token in KEYWORDS:
                raise ParseError(f"{tokens.path}: unexpected '{token}' in {module.name}")
            if tokens.peek() == "#":
                raise ParseError(f"{tokens.path}: parameters on an instance of {token} in {module.name}")
            name = tokens.next()
            pending.append(("instance", token, name, tokens.position))
            depth = 0
            while True:
                item = tokens.next()
                if item == "(":
                    depth += 1
                elif item == ")":
                    depth -= 1
                elif item == ";" and depth == 0:
                    break
        else:
            raise ParseError(f"{tokens.path}: unexpected '{token}' in {module.name}")
    end = tokens.position

    # Connections are read once every declaration of the module is known
    for item in pending:
        if item[0] == "assign":
            tokens.position = item[1]
            left = parse_expression(tokens, module)
            tokens.expect("=")
            right = parse_expression(tokens, module)
            tokens.expect(";")
            if len(left) != len(right):
                raise ParseError(f"{tokens.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            for target, source in zip(left, right):
                module.aliases[target] = source
            continue
        _, cell, name, position = item
        tokens.position = position
        tokens.expect("(")
        pins = {}
        while tokens.peek() != ")":
            if tokens.peek() == ",":
                tokens.next()
                continue
            tokens.expect(".")
            pin = tokens.next()
            tokens.expect("(")
            pins[pin] = [] if tokens.peek() == ")" else parse_expression(tokens, module)
            tokens.expect(")")
        tokens.expect(")")
        tokens.expect(";")
        module.instances[name] = (cell, pins)
    tokens.position = end
    return module


def read_netlist(path, modules):
    if not Path(path).is_file():
        raise ParseError(f"netlist {path} is missing")
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'^\s*`[^\n]*', ' ', text, flags=re.M)
    tokens = Tokens(path, text)
    while tokens.peek() is not None:
        token = tokens.next()
        if token != "module":
            raise ParseError(f"{path}: '{token}' outside a module")
        module = parse_module(tokens)
        modules[module.name] = module


# Clock tracing

class Design:
    def __init__(self, cells, modules):
        self.cells = cells
        self.modules = modules
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for name, (cell_name, pins) in module.instances.items():
                if cell_name in modules:
                    child = modules[cell_name]
                    for pin, nets in pins.items():
                        if child.directions.get(pin) in ("output", "inout"):
                            for bit, net in zip(child.port_bits(pin), nets):
                                if net is not None:
                                    drivers[net] = (name, bit)
                    continue
                cell = cells.get(cell_name)
                if cell is None:
                    continue
                for pin in cell.outputs:
                    for net in pins.get(pin, []):
                        if net is not None:
                            drivers[net] = (name, pin)
            self.drivers[module.name] = drivers

    def trace(self, stack, net, hierarchical):
        """Follow a clock net back to a port of the outermost module on the stack.

        stack holds (module, instance name) pairs from the top down. The result is the port or the reason the trace
        stopped, and the names of the clock gates passed on the way."""
        gates = []
        seen = set()
        while True:
            module, _ = stack[-1]
            key = (tuple(name for _, name in stack), net)
            if key in seen:
                return "loop", gates
            seen.add(key)
            if net is None:
                return "constant", gates
            if net in module.aliases:
                net = module.aliases[net]
                continue
            base = net.split("[")[0] if not net.startswith("\\") else net
            if module.directions.get(base) == "input":
                if len(stack) == 1:
                    return "port " + net, gates
                _, instance = stack.pop()
                parent = stack[-1][0]
                pins = parent.instances[instance][1]
                connected = dict(
                    (bit, outer) for pin, nets in pins.items() for bit, outer in zip(module.port_bits(pin), nets))
                if net not in connected:
                    return f"unconnected pin {instance}/{net}", gates
                net = connected[net]
                continue
            driver = self.drivers[module.name].get(net)
            if driver is None:
                return "undriven net " + net, gates
            instance, pin = driver
            cell_name, pins = module.instances[instance]
            if cell_name in self.modules:
                if not hierarchical:
                    return "block " + cell_name, gates
                stack.append((self.modules[cell_name], instance))
                net = pin
                continue
            cell = self.cells[cell_name]
            if cell.clock_gate:
                gates.append("/".join([name for _, name in stack[1:]] + [instance]))
                source = cell.gate_clock
            else:
                source = cell.passed_input()
            if source is None or not pins.get(source):
                return "cell " + cell_name, gates
            net = pins[source][0]

    def untied_spare(self, module, name, cell, pins):
        """Why a flop named as a spare is not set apart, or None when every input is on its group's low tie."""
        group = SPARE_FLOP.match(name.lstrip("\\")).group(1)
        tie = f"spare_{group}_low"
        driver = self.drivers[module.name].get(tie)
        if driver != (f"spare_{group}_tielo0", "L_LO"):
            return f"{tie} is not driven by spare_{group}_tielo0/L_LO"
        tie_cell = self.cells.get(module.instances[driver[0]][0])
        if tie_cell is None or tie_cell.functions.get("L_LO") != "0":
            return f"spare_{group}_tielo0 is no tie-low cell"
        for pin in cell.inputs:
            nets = pins.get(pin) or [None]
            if nets != [tie]:
                return f"{pin} on {nets[0] or 'no net'}, not {tie}"
        return None


def count_flops(design, top, hierarchical):
    """Flop count, sources of their clocks, gated count, unknown cells; the top's own flops only unless hierarchical.

    Spare flops whose every input is on their own group's low tie are set apart, in neither count."""
    flops = 0
    gated = 0
    sources = Counter()
    unknown = Counter()
    blocks = Counter()
    ungated = Counter()
    set_apart = 0
    untied = {}

    def walk(stack):
        nonlocal flops, gated, set_apart
        module = stack[-1][0]
        for name, (cell_name, pins) in module.instances.items():
            if cell_name in design.modules:
                if hierarchical:
                    walk(stack + [(design.modules[cell_name], name)])
                else:
                    blocks[cell_name] += 1
                continue
            cell = design.cells.get(cell_name)
            if cell is None:
                unknown[cell_name] += 1
                continue
            if not cell.flop:
                continue
            path = [name for _, name in stack[1:]] + [name]
            if SPARE_FLOP.match(name.lstrip("\\")):
                reason = design.untied_spare(module, name, cell, pins)
                if reason is None:
                    set_apart += 1
                    continue
                untied["/".join(path)] = reason
            flops += 1
            nets = pins.get(cell.clock) or [None]
            source, gates = design.trace(list(stack), nets[0], hierarchical)
            sources[source, bool(gates)] += 1
            if gates:
                gated += 1
            else:
                ungated[unit(path)] += 1

    walk([(design.modules[top], top)])
    return flops, gated, sources, unknown, blocks, ungated, set_apart, untied


def unit(path):
    """The block instance and the first level of the RTL hierarchy in a flattened instance name."""
    name = path[-1].lstrip("\\")
    first = name.split(".")[0] if "." in name else "(top level)"
    return "/".join(path[:-1] + [first])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[], required=True)
    parser.add_argument("--target", type=float, default=90.0, help="least share in percent")
    parser.add_argument("--each-level", action="store_true", help="hold each level alone to the least share too")
    parser.add_argument("--ungated", type=int, default=0, metavar="N", help="list the N units with most ungated flops")
    parser.add_argument("level", nargs="+", help="MODULE=NETLIST, the partition first and the top last")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.lib)
        modules = {}
        levels = []
        for level in arguments.level:
            top, _, path = level.partition("=")
            if not top or not path:
                raise ParseError(f"level '{level}' is not MODULE=NETLIST")
            read_netlist(path, modules)
            if top not in modules:
                raise ParseError(f"module {top} is not in {path}")
            levels.append(top)
        design = Design(cells, modules)
    except ParseError as error:
        print(f"gated_flops: {error}")
        return 1

    # Each level on its own, then the last with the levels below it. The least share binds every whole design: a
    # level without blocks, and the last level with its blocks.
    runs = []
    for top in levels:
        has_blocks = any(name in modules for name in instantiated(modules[top]))
        if not has_blocks:
            reason = "every level without blocks"
        elif arguments.each_level:
            reason = "each level alone (--each-level)"
        else:
            reason = None
        runs.append((top, False, reason))
    if any(name in modules for name in instantiated(modules[levels[-1]])):
        runs.append((levels[-1], True, "the whole design"))

    failures = []
    print(f"{'level':<34} {'flops':>7} {'gated':>7} {'share':>7}")
    for top, hierarchical, reason in runs:
        flops, gated, sources, unknown, blocks, ungated, set_apart, untied = count_flops(design, top, hierarchical)
        label = top + (" with its blocks" if hierarchical else "")
        share = 100.0 * gated / flops if flops else 0.0
        print(f"{label:<34} {flops:>7} {gated:>7} {share:>6.1f}%")
        print(f"    set apart {set_apart} spare flops (spare_*, on their group's ties), neither gated nor ungated")
        for name, reason in sorted(untied.items()):
            print(f"    {name} is named as a spare flop but not set apart: {reason}")
        for (source, behind_gate), number in sorted(sources.items()):
            print(f"    {number:>7} clocked from {source}, {'through' if behind_gate else 'without'} a clock gate")
        if arguments.ungated:
            for name, number in ungated.most_common(arguments.ungated):
                print(f"    {number:>7} without a gate in {name}")
        for block, number in sorted(blocks.items()):
            print(f"    {number:>7} instances of {block}, counted at their own level")
        traced = all(source.startswith("port ") for source, _ in sources)
        if unknown:
            print(f"    cells in neither the Liberty files nor the netlists: {', '.join(sorted(unknown))}")
            failures.append(f"{label}: unknown cells")
        if not traced:
            print("    some clock pins do not trace back to a port through buffers, inverters and clock gates")
            failures.append(f"{label}: untraced clock pins")
        if flops == 0:
            print("    no flops found")
            failures.append(f"{label}: no flops")
        elif reason is None:
            relation = "below" if share < arguments.target else "at least"
            print(f"    {relation} {arguments.target:g}%, which binds this level only with its blocks")
        elif share < arguments.target:
            print(f"    below the least share of {arguments.target:g}%, which binds {reason}")
            failures.append(f"{label}: {gated} of {flops} flops behind a clock gate, {share:.1f}%, below the least "
                            f"share of {arguments.target:g}%, which binds {reason}")
        else:
            print(f"    at least {arguments.target:g}%, which binds {reason}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


def instantiated(module):
    return {cell_name for cell_name, _ in module.instances.values()}


if __name__ == "__main__":
    sys.exit(main())
