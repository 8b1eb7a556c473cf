#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced from each scan output back to its scan input."""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$")
DIRECTIONS = ("input", "output", "inout")
SPARE_FLOP = re.compile(r"spare_(g\d+)_flop\d+$")


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.drivers = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}
        self.pin_bits = {}


def tokenize(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    lines = [line for line in text.splitlines() if not line.lstrip().startswith("`")]
    return TOKEN.findall("\n".join(lines))


def constant_bits(token):
    found = CONSTANT.match(token)
    width = int(found.group(1)) if found.group(1) else 32
    base = {"b": 2, "o": 8, "h": 16, "d": 10}[found.group(2).lower()]
    digits = found.group(3).replace("_", "").lower()
    if base == 10 or not re.search(r"[xz?]", digits):
        value = int(digits, base)
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["1'bx"] * per_digit)
        else:
            bits.extend(f"1'b{bit}" for bit in format(int(digit, base), f"0{per_digit}b"))
    bits = bits[-width:]
    return ["1'b0"] * (width - len(bits)) + bits


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SyntaxError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise SyntaxError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, word):
        while self.peek() is not None and self.peek() != word:
            self.position += 1
        self.take(word)

    def skip_statement(self):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == ";" and depth <= 0:
                return

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise SyntaxError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self, full):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "primitive":
                self.skip_to("endprimitive")
            elif token == "module":
                module = self.module(full)
                found[module.name] = module
        return found

    def module(self, full):
        module = Module(self.take())
        if self.peek() == "#":
            self.take("#")
            self.group("(", ")")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in DIRECTIONS:
                    self.declaration(module, token, ansi=True)
                    continue
                if token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")

        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS:
                self.declaration(module, token)
            elif token in ("wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.declaration(module, None)
            elif not full:
                # A model's ports are declared ahead of its behaviour, which the tracer never reads
                self.skip_to("endmodule")
                return module
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def group(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1

    def declaration(self, module, direction, ansi=False):
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        span = self.range()
        while True:
            name = self.take()
            if direction is not None:
                module.direction[name] = direction
                if ansi and name not in module.port_order:
                    module.port_order.append(name)
            if span is not None:
                module.ranges[name] = span
            while self.peek() == "[":
                self.group("[", "]")
            if self.peek() == "=":
                self.skip_statement()
                return
            separator = self.peek()
            if ansi:
                if separator == ",":
                    if self.peek(1) in DIRECTIONS:
                        self.take(",")
                        return
                    self.take(",")
                    continue
                return
            self.take()
            if separator == ";":
                return
            if separator != ",":
                raise SyntaxError(f"{self.path}: bad declaration of {name} in {module.name}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            if self.peek(1) == "{" and self.peek().isdigit():
                count = self.number()
                self.take("{")
                inner = self.expression_list(module, "}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module, "}")
            self.take("}")
            return bits
        if CONSTANT.match(token):
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    def expression_list(self, module, closing):
        bits = []
        while self.peek() != closing:
            bits.extend(self.expression(module))
            if self.peek() == ",":
                self.take(",")
        return bits

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = (["1'b0"] * len(left) + right)[-len(left):]
            module.assigns.extend(zip(left, right))
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.group("(", ")")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() != ".":
                raise SyntaxError(f"{self.path}: {instance.name} connects by position")
            pin = self.take()
            self.take("(")
            instance.connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance


class Design:
    def __init__(self, netlists, models, top):
        self.modules = {}
        for path in netlists:
            self.modules.update(Parser(tokenize(path), path).modules(full=True))
        self.cells = {}
        for path in models:
            for name, module in Parser(tokenize(path), path).modules(full=False).items():
                self.cells.setdefault(name, module)
        if top not in self.modules:
            sys.exit(f"scan_chains: no module {top} in the netlists")
        self.top = top
        for module in self.modules.values():
            self.index(module)

    def definition(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.cells:
            return self.cells[cell]
        raise KeyError(cell)

    def index(self, module):
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(port):
                    module.drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            module.drivers[left] = ("assign", right)
        for instance in module.instances.values():
            try:
                definition = self.definition(instance.cell)
            except KeyError:
                sys.exit(f"scan_chains: no model or module for cell {instance.cell} ({instance.name})")
            for pin, nets in instance.connections.items():
                pin_bits = definition.bits(pin)
                if len(nets) != len(pin_bits):
                    if not nets:
                        continue
                    sys.exit(f"scan_chains: {instance.name}.{pin} has {len(nets)} bits for {len(pin_bits)}")
                for pin_bit, net in zip(pin_bits, nets):
                    instance.pin_bits[pin_bit] = net
                    if definition.direction.get(pin) == "output":
                        module.drivers[net] = ("instance", instance.name, pin_bit)


def is_scan_flop(definition):
    return {"SCD", "SCE", "Q"} <= set(definition.direction)


def is_buffer(cell, definition):
    return set(definition.direction) == {"A", "X"} and not cell.startswith("sg13g2_tie")


def is_inverter(cell, definition):
    return set(definition.direction) == {"A", "Y"}


def is_clock_gate(definition):
    return {"GCLK", "CLK"} <= set(definition.direction)


class Tracer:
    """Walks a net back to its driver, across module boundaries, through cells that a step allows."""

    def __init__(self, design):
        self.design = design

    def module(self, frames):
        return self.design.modules[frames[-1][0]]

    def driver(self, frames, net):
        """Driving cell pin of a net, or a top input port; frames are (module, instance) from the top down."""
        frames = list(frames)
        for _ in range(100000):
            if net.startswith("1'b"):
                return frames, ("constant", net)
            module = self.module(frames)
            found = module.drivers.get(net)
            if found is None:
                return frames, ("undriven", net)
            if found[0] == "assign":
                net = found[1]
                continue
            if found[0] == "port":
                if len(frames) == 1:
                    return frames, ("input", net)
                instance_name = frames.pop()[1]
                instance = self.module(frames).instances[instance_name]
                net = instance.pin_bits.get(net)
                if net is None:
                    return frames, ("undriven", f"{instance_name}.{found[1]}")
                continue
            instance = module.instances[found[1]]
            if instance.cell in self.design.modules:
                frames.append((instance.cell, instance.name))
                net = found[2]
                continue
            return frames, ("cell", instance, found[2])
        raise RuntimeError("scan_chains: net loop")

    @staticmethod
    def path(frames, instance):
        return ".".join([name for _, name in frames[1:]] + [instance.name.lstrip("\\")])

    def chain(self, scan_out):
        """Flops from the scan input to scan_out, the input port reached, inversions and the stop if any."""
        frames = [(self.design.top, None)]
        net = scan_out
        flops = []
        inverted = 0
        while True:
            frames, found = self.driver(frames, net)
            if found[0] == "input":
                flops.reverse()
                return flops, found[1], inverted, None
            if found[0] != "cell":
                flops.reverse()
                return flops, None, inverted, f"{found[0]} net {found[1]}"
            instance, pin = found[1], found[2]
            definition = self.design.definition(instance.cell)
            if is_scan_flop(definition) and pin == "Q":
                flops.append((frames, instance))
                net = instance.pin_bits.get("SCD")
            elif is_buffer(instance.cell, definition):
                net = instance.pin_bits.get("A")
            elif is_inverter(instance.cell, definition):
                inverted ^= 1
                net = instance.pin_bits.get("A")
            else:
                flops.reverse()
                return flops, None, inverted, f"{instance.cell} {self.path(frames, instance)}/{pin}"
            if net is None:
                flops.reverse()
                return flops, None, inverted, f"open input of {self.path(frames, instance)}"
            if len(flops) > 1000000:
                return flops, None, inverted, "a loop"

    def clock(self, frames, instance):
        net = instance.pin_bits.get("CLK")
        for _ in range(256):
            if net is None:
                return None
            frames, found = self.driver(frames, net)
            if found[0] == "input":
                return found[1]
            if found[0] != "cell":
                return None
            driver, pin = found[1], found[2]
            definition = self.design.definition(driver.cell)
            if is_clock_gate(definition) and pin == "GCLK":
                net = driver.pin_bits.get("CLK")
            elif is_buffer(driver.cell, definition) or is_inverter(driver.cell, definition):
                net = driver.pin_bits.get("A")
            else:
                return f"{driver.cell} {self.path(frames, driver)}/{pin}"
        return None

    def scan_flops(self):
        found = []

        def walk(frames):
            module = self.module(frames)
            for instance in module.instances.values():
                if instance.cell in self.design.modules:
                    walk(frames + [(instance.cell, instance.name)])
                elif is_scan_flop(self.design.definition(instance.cell)):
                    found.append((frames, instance))

        walk([(self.design.top, None)])
        return found

    def untied_spare(self, frames, instance):
        """Why a flop named as a spare is not set apart, or None when every input is on its group's low tie."""
        group = SPARE_FLOP.match(instance.name.lstrip("\\")).group(1)
        tie = f"spare_{group}_low"
        module = self.module(frames)
        if module.drivers.get(tie) != ("instance", f"spare_{group}_tielo0", "L_LO"):
            return f"{tie} is not driven by spare_{group}_tielo0/L_LO"
        definition = self.design.definition(instance.cell)
        for pin, direction in definition.direction.items():
            if direction != "input":
                continue
            net = instance.pin_bits.get(pin)
            if net != tie:
                return f"{pin} on {net or 'no net'}, not {tie}"
        return None


def statement_span(text, instance_name):
    """Start and end of one top-level instance's statement in a netlist's text."""
    escaped = "\\" + instance_name + " " if re.search(r"[^A-Za-z0-9_$]", instance_name) else instance_name + " "
    start = text.find(" " + escaped)
    if start < 0:
        sys.exit(f"scan_chains: {instance_name} not found in the netlist")
    return start, text.index(";", start)


def connection(text, span, pin):
    found = re.findall(rf"\.{pin}\(([^)]*)\)", text[span[0]:span[1]])
    if len(found) != 1:
        sys.exit(f"scan_chains: no single {pin} connection in {text[span[0]:span[0] + 60].strip()}")
    return found[0]


def reconnect(text, instance_name, pin, net):
    start, end = statement_span(text, instance_name)
    statement = re.sub(rf"\.{pin}\([^)]*\)", lambda _: f".{pin}({net})", text[start:end])
    return text[:start] + statement + text[end:]


def edit_netlist(source, target, edits):
    """Copy of a netlist with pins of top-level instances moved to other nets; edits are (instance, pin, net)."""
    with open(source) as netlist:
        text = netlist.read()
    for instance_name, pin, net in edits:
        connection(text, statement_span(text, instance_name), pin)
        text = reconnect(text, instance_name, pin, net)
    with open(target, "w") as netlist:
        netlist.write(text)


def net_of(source, instance_name, pin):
    with open(source) as netlist:
        text = netlist.read()
    return connection(text, statement_span(text, instance_name), pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--model", action="append", default=[], help="cell model, for pin directions")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports; the first is the default")
    parser.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=CLOCK")
    parser.add_argument("--include", help="SystemVerilog include for the shift testbench")
    parser.add_argument("--json", help="chains, lengths and flops")
    parser.add_argument("--cut", nargs=2, metavar=("CHAIN", "NETLIST"),
                        help="write a copy of the first netlist with CHAIN cut at its middle flop")
    parser.add_argument("--bypass", nargs=2, metavar=("CHAIN", "NETLIST"),
                        help="write a copy of the first netlist in which CHAIN bypasses its middle flop")
    parser.add_argument("--untie-spare", metavar="NETLIST",
                        help="write a copy of the first netlist with the first spare flop's D on its group's high tie")
    args = parser.parse_args()

    design = Design(args.netlists, args.model, args.top)
    tracer = Tracer(design)
    top = design.modules[args.top]
    if args.scan_out not in top.direction or args.scan_in not in top.direction:
        sys.exit(f"scan_chains: {args.top} has no {args.scan_in} or {args.scan_out} port")
    scan_ins = list(reversed(top.bits(args.scan_in)))
    scan_outs = list(reversed(top.bits(args.scan_out)))
    if len(scan_ins) != len(scan_outs):
        sys.exit("scan_chains: scan_in and scan_out differ in width")

    expected_clock = {index: args.clocks[0] for index in range(len(scan_outs))}
    for item in args.chain_clock:
        index, clock = item.split("=")
        expected_clock[int(index)] = clock

    faults = []
    chains = []
    on_chain = set()
    for index, scan_out in enumerate(scan_outs):
        flops, reached, inverted, stop = tracer.chain(scan_out)
        names = [tracer.path(frames, instance) for frames, instance in flops]
        clocks = {}
        for frames, instance in flops:
            clock = tracer.clock(frames, instance)
            clocks[clock] = clocks.get(clock, 0) + 1
        chains.append({"chain": index, "scan_in": scan_ins[index], "scan_out": scan_out, "length": len(flops),
                       "inverted": inverted, "clocks": clocks, "expected_clock": expected_clock[index],
                       "reached": reached, "stop": stop, "flops": names})
        if stop is not None:
            faults.append(f"chain {index}: {scan_out} traces back to {stop} after {len(flops)} flops")
        elif reached != scan_ins[index]:
            faults.append(f"chain {index}: {scan_out} traces back to input {reached}, not {scan_ins[index]}")
        if not flops:
            faults.append(f"chain {index}: no scan flops")
        if set(clocks) - {expected_clock[index]}:
            faults.append(f"chain {index}: flops clocked by {clocks}, expected {expected_clock[index]} alone")
        for name in names:
            if name in on_chain:
                faults.append(f"chain {index}: {name} is on two chains")
            on_chain.add(name)

    # Spare flops are on no chain until an ECO uses them, and are set apart while their inputs are tied
    scan_flops = tracer.scan_flops()
    every_flop = [tracer.path(frames, instance) for frames, instance in scan_flops]
    set_apart = []
    untied = {}
    for frames, instance in scan_flops:
        name = tracer.path(frames, instance)
        if not SPARE_FLOP.match(instance.name.lstrip("\\")) or name in on_chain:
            continue
        reason = tracer.untied_spare(frames, instance)
        if reason is None:
            set_apart.append(name)
        else:
            untied[name] = reason
    missing = [name for name in every_flop if name not in on_chain and name not in set_apart]
    for name, reason in untied.items():
        faults.append(f"{name} is named as a spare flop but not set apart: {reason}")
    if missing:
        faults.append(f"{len(missing)} of {len(every_flop)} scan flops are on no chain, such as {missing[0]}")

    print(f"{'chain':>5}  {'in':<12} {'out':<13} {'flops':>6}  clock")
    for chain in chains:
        clock = " ".join(f"{name}:{count}" for name, count in chain["clocks"].items()) or "-"
        print(f"{chain['chain']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['length']:>6}  {clock}")
    print(f"{len(chains)} chains, {sum(chain['length'] for chain in chains)} flops on chains, "
          f"{len(every_flop)} scan flops in the netlist")
    print(f"set apart {len(set_apart)} spare flops (spare_*, on their group's ties)")

    if args.json:
        with open(args.json, "w") as report:
            json.dump({"top": args.top, "netlists": args.netlists, "chains": chains, "faults": faults,
                       "scan_flops": len(every_flop),
                       "set_apart": set_apart}, report, indent=1)

    if args.cut:
        chain = chains[int(args.cut[0])]
        middle = chain["flops"][len(chain["flops"]) // 2]
        edit_netlist(args.netlists[0], args.cut[1], [(middle, "SCD", "1'b0")])
        print(f"Cut chain {args.cut[0]} at {middle}, written to {args.cut[1]}")

    # The next flop takes the middle flop's scan data, and the middle flop holds its own value in shift
    if args.bypass:
        chain = chains[int(args.bypass[0])]
        position = len(chain["flops"]) // 2
        middle, following = chain["flops"][position:position + 2]
        edits = [(following, "SCD", net_of(args.netlists[0], middle, "SCD")),
                 (middle, "SCD", net_of(args.netlists[0], middle, "Q"))]
        edit_netlist(args.netlists[0], args.bypass[1], edits)
        print(f"Chain {args.bypass[0]} bypasses {middle}, written to {args.bypass[1]}")

    if args.untie_spare:
        if not set_apart:
            sys.exit("scan_chains: no spare flop is set apart, so none can be untied")
        spare = set_apart[0]
        group = SPARE_FLOP.match(spare.split(".")[-1]).group(1)
        edit_netlist(args.netlists[0], args.untie_spare, [(spare, "D", f"spare_{group}_high")])
        print(f"{spare} has D on spare_{group}_high, written to {args.untie_spare}")

    # The include is written even for faulty chains, with length 0 for a broken one, so that the testbench
    # shows what the rest of the chains do
    if args.include:
        clock_index = {clock: position for position, clock in enumerate(args.clocks)}
        lengths = [0 if chain["stop"] is not None or chain["reached"] != chain["scan_in"] else chain["length"]
                   for chain in chains]
        with open(args.include, "w") as include:
            include.write(f"// Written by scripts/scan_chains.py from {' '.join(args.netlists)}\n")
            include.write(f"localparam int CHAINS = {len(chains)};\n")
            include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
            include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{"
                          + ", ".join(f"1'b{chain['inverted']}" for chain in chains) + "};\n")
            include.write("localparam int CHAIN_CLOCK [CHAINS] = '{"
                          + ", ".join(str(clock_index[chain["expected_clock"]]) for chain in chains) + "};\n")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"SCAN CHAINS FAIL: {len(faults)} faults")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
