#!/usr/bin/env python3
"""Breaks the power of each routed level down by unit and by kind, from per-instance power reports."""

import argparse
import hashlib
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gated_flops import ParseError, parse_liberty, read_netlist

TOLERANCE = 0.001
KINDS = ("clock", "registers", "logic", "macros")
REPORT_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Units by instance name, first match wins. Registers, SRAMs and cells with hierarchical names are placed by
# these; a row name may take the first group of its pattern.
UNITS = {
    "ginan_antenna": [
        ("spare cells", r"spare_g\d+_"),
        ("subcarrier buffer, write side", r"u_subcarrier_buffer\.(started|count|even_sample|write_request|write_word|"
                                          r"write_data|capture_fresh|start_pending|writing|start_half)\b"),
        ("subcarrier buffer, read side", r"u_subcarrier_buffer\.(reading|read_half|zero_fill|read_word|issued_1|"
                                         r"issued_2|root_cycle|queue\w*|stream_first|stream_data)\b"),
        ("subcarrier SRAM", r"u_subcarrier_buffer\.u_subcarrier_ram\."),
        ("root generator", r"u_root_generator\."),
        ("rotation", r"u_rotation\."),
        ("delay-line SRAMs", r"u_ifft\.u_ram_delay\."),
        ("transform {}", r"u_ifft\.(g_pair\[\d+\]\.\w+|\w+)\."),
        ("reorder SRAM", r"u_power_noise\.u_reorder_ram\."),
        ("power and noise", r"u_power_noise\."),
        ("port registers", r"[^.]+$"),
    ],
    "ginan_prd": [
        ("spare cells", r"spare_g\d+_"),
        ("combine", r"u_combine\."),
        ("list head", r"u_sequential_test\.u_list_head\."),
        ("list SRAMs", r"u_sequential_test\.u_list[01]_ram\."),
        ("sequential test", r"u_sequential_test\."),
        ("peak finder", r"u_peak_finder\."),
        ("thresholds", r"u_thresholds\."),
        ("scheduler, configuration copy", r"u_scheduler\.(occ_\w+|ctl_noise_clip)\b"),
        ("scheduler, rest", r"u_scheduler\."),
        ("register file, configuration", r"u_register_file\.cfg_\w+\b"),
        ("register file, rest", r"u_register_file\."),
        ("report queue", r"u_report_queue\."),
        ("ring node", r"u_ring_node\."),
        ("reset synchronizers", r"u_(core|ring)_reset\."),
        ("port registers, antenna inputs", r"ant_[^.]*$"),
        ("port registers, partition control", r"part_[^.]*$"),
        ("port registers, partition bins and status",
         r"(bin_power|bin_valid|bin_first|head_valid|noise_sum|wrap_power|input_error|repetition_ready)\b[^.]*$"),
    ],
}
PARTITIONS_ROW = "hardened partitions"
CLOCK_ROW = "clock network"
THROUGH_ROW = "buffers between ports and partitions"
NO_UNIT_ROW = "no unit (listed below)"


class BreakdownError(Exception):
    pass


def canonical(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name)


# Liberty

class CellInfo:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.clocks = set()
        self.sequential = False
        self.clock_gate = False
        self.gate_clock = None
        self.macro = False
        self.passed = None


def read_cells(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise BreakdownError(f"Liberty file {path} is missing")
        try:
            libraries = parse_liberty(path)
        except ParseError as error:
            raise BreakdownError(str(error))
        for library in libraries:
            for group in library.children("cell"):
                cell = CellInfo(group.names[0])
                cell.sequential = any(group.children(kind) for kind in ("ff", "ff_bank", "latch", "latch_bank"))
                cell.clock_gate = "clock_gating_integrated_cell" in group.attributes
                cell.macro = (bool(group.children("memory")) or group.attributes.get("is_macro_cell") == "true"
                              or group.attributes.get("interface_timing") == "true")
                functions = {}
                for pin in group.children("pin") + group.children("bus") + group.children("bundle"):
                    for name in pin.names:
                        direction = pin.attributes.get("direction")
                        if direction == "input":
                            cell.inputs.add(name)
                        elif direction in ("output", "inout"):
                            cell.outputs.add(name)
                        if pin.attributes.get("clock") == "true":
                            cell.clocks.add(name)
                        if pin.attributes.get("clock_gate_clock_pin") == "true":
                            cell.gate_clock = name
                        if "function" in pin.attributes:
                            functions[name] = re.sub(r"[()\s]", "", pin.attributes["function"])
                if cell.clock_gate:
                    if cell.gate_clock is None:
                        raise BreakdownError(f"{path}: clock gate {cell.name} has no clock_gate_clock_pin")
                    cell.sequential = False
                elif not cell.sequential and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                    source = next(iter(cell.inputs))
                    if functions.get(next(iter(cell.outputs))) in (source, "!" + source, source + "'"):
                        cell.passed = source
                cells[cell.name] = cell
    if not cells:
        raise BreakdownError("no cells in the Liberty files")
    return cells


# Netlist graph

class Level:
    def __init__(self, module_name, netlist, cells, block_cells):
        modules = {}
        try:
            read_netlist(netlist, modules)
        except ParseError as error:
            raise BreakdownError(str(error))
        if module_name not in modules:
            raise BreakdownError(f"module {module_name} is not in {netlist}")
        module = modules[module_name]
        self.name = module_name
        self.netlist = netlist
        self.cells = cells
        self.instances = {}
        self.block_cells = block_cells

        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for target, source in module.aliases.items():
            if source is not None:
                parent[find(target)] = find(source)

        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                net = find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))

        for raw_name, (cell_name, connections) in module.instances.items():
            name = canonical(raw_name)
            cell = cells.get(cell_name)
            if cell is None:
                raise BreakdownError(f"{netlist}: cell {cell_name} of {name} is in no Liberty file")
            self.instances[name] = cell
            pins = {}
            for pin, nets in connections.items():
                if pin not in cell.inputs and pin not in cell.outputs:
                    raise BreakdownError(f"{netlist}: {name} connects pin {pin}, which {cell_name} does not have")
                resolved = [find(net) for net in nets if net is not None]
                pins[pin] = resolved
                for net in resolved:
                    if pin in cell.outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
            self.pins[name] = pins

    def kind(self, name):
        cell = self.instances[name]
        if cell.name in self.block_cells:
            return "block"
        if cell.macro:
            return "sram"
        if cell.clock_gate:
            return "gate"
        if cell.sequential:
            return "register"
        if not cell.outputs:
            return "physical"
        return "logic"

    def output_nets(self, name):
        cell = self.instances[name]
        return [net for pin in cell.outputs for net in self.pins[name].get(pin, [])]

    def input_nets(self, name):
        cell = self.instances[name]
        return [net for pin in cell.inputs for net in self.pins[name].get(pin, [])]


# Clock network: every cell between a clock port and a clock pin, through buffers, inverters and clock gates

def clock_network(level):
    passes = {}
    for name, cell in level.instances.items():
        if cell.clock_gate:
            passes[name] = cell.gate_clock
        elif cell.passed:
            passes[name] = cell.passed

    roots = set()
    for name, cell in level.instances.items():
        for pin in cell.clocks | ({cell.gate_clock} if cell.clock_gate else set()):
            for net in level.pins[name].get(pin, []):
                seen = set()
                while net not in seen:
                    seen.add(net)
                    driver = level.driver.get(net)
                    if driver is None:
                        break
                    if driver[0] == "port":
                        roots.add(net)
                        break
                    source = passes.get(driver[0])
                    nets = level.pins[driver[0]].get(source, []) if source else []
                    if not nets:
                        break
                    net = nets[0]

    members = set()
    pending = list(roots)
    while pending:
        net = pending.pop()
        for load, pin in level.loads.get(net, []):
            if load != "port" and passes.get(load) == pin and load not in members:
                members.add(load)
                pending += level.output_nets(load)
    return members


# Unit placement

class Placement:
    def __init__(self, level):
        self.level = level
        self.rules = [(row, re.compile(pattern)) for row, pattern in UNITS[level.name]]
        self.clock = clock_network(level)
        self.unit = {}
        self.shares = {}
        self.clock_shares = {}
        self.unplaced = []
        self.loops = 0
        self.kinds = {}

        for name in level.instances:
            kind = level.kind(name)
            if kind == "gate" or (kind == "logic" and name in self.clock):
                kind = "clock"
            self.kinds[name] = kind

        missing = []
        for name, kind in self.kinds.items():
            if kind == "block":
                self.unit[name] = PARTITIONS_ROW
            elif kind in ("register", "sram") or (kind == "logic" and ("." in name or name.startswith("spare_"))):
                row = self.by_name(name)
                if row is None:
                    missing.append(name)
                self.unit[name] = row
        if missing:
            listed = ", ".join(sorted(missing)[:10])
            raise BreakdownError(f"{level.name}: {len(missing)} registers, SRAMs or named cells match no unit, "
                                 f"for example {listed}")

        self.place_clock()
        self.place_logic()

    def by_name(self, name):
        for row, pattern in self.rules:
            match = pattern.match(name)
            if match:
                return row.format(*match.groups()) if "{}" in row else row
        return None

    # Sinks below each clock net, by unit
    def place_clock(self):
        level = self.level
        below = {}

        def sinks(net):
            if net in below:
                return below[net]
            total = Counter()
            below[net] = total
            for load, pin in level.loads.get(net, []):
                if load == "port":
                    continue
                if self.kinds[load] == "clock":
                    for output in level.output_nets(load):
                        total.update(sinks(output))
                elif pin in level.instances[load].clocks and self.unit.get(load):
                    total[self.unit[load]] += 1
            return total

        sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
        for name in [name for name, kind in self.kinds.items() if kind == "clock"]:
            counts = Counter()
            for net in level.output_nets(name):
                counts.update(sinks(net))
            total = sum(counts.values())
            self.clock_shares[name] = {unit: number / total for unit, number in counts.items()} if total else {}
        self.gate_shares = {name: shares for name, shares in self.clock_shares.items()
                            if level.instances[name].clock_gate}

    # Logic goes with the first registers that its output reaches, else with those that feed it
    def place_logic(self):
        level = self.level
        forward = {}
        backward = {}

        def endpoint_forward(load, pin):
            kind = self.kinds[load]
            if kind in ("register", "sram"):
                return load
            if kind == "clock" and level.instances[load].clock_gate and pin != level.instances[load].gate_clock:
                return load
            return None

        def reach(name, memo, step):
            stack = [(name, iter(step(name)))]
            active = {name}
            memo_sets = {name: set()}
            while stack:
                current, items = stack[-1]
                advanced = False
                for item in items:
                    kind, value = item
                    if kind == "endpoint":
                        memo_sets[current].add(value)
                        continue
                    if value in memo:
                        memo_sets[current] |= memo[value]
                        continue
                    if value in active:
                        self.loops += 1
                        continue
                    active.add(value)
                    memo_sets[value] = set()
                    stack.append((value, iter(step(value))))
                    advanced = True
                    break
                if advanced:
                    continue
                stack.pop()
                active.discard(current)
                memo[current] = frozenset(memo_sets.pop(current))
                if stack:
                    memo_sets[stack[-1][0]] |= memo[current]
            return memo[name]

        def step_forward(name):
            for net in level.output_nets(name):
                for load, pin in level.loads.get(net, []):
                    if load == "port":
                        continue
                    endpoint = endpoint_forward(load, pin)
                    if endpoint is not None:
                        yield ("endpoint", endpoint)
                    elif self.kinds[load] == "logic" and load not in self.unit:
                        yield ("cell", load)

        def step_backward(name):
            for net in level.input_nets(name):
                driver = level.driver.get(net)
                if driver is None or driver[0] == "port":
                    continue
                source = driver[0]
                if self.kinds[source] in ("register", "sram"):
                    yield ("endpoint", source)
                elif self.kinds[source] == "logic" and source not in self.unit:
                    yield ("cell", source)

        for name, kind in self.kinds.items():
            if kind == "physical":
                self.shares[name] = {NO_UNIT_ROW: 1.0}
                continue
            if kind == "clock":
                self.shares[name] = {CLOCK_ROW: 1.0}
                continue
            if name in self.unit:
                self.shares[name] = {self.unit[name]: 1.0}
                continue
            weights = self.weigh(reach(name, forward, step_forward))
            if not weights:
                weights = self.weigh(reach(name, backward, step_backward))
            if not weights:
                row = THROUGH_ROW if self.between_boundaries(name) else NO_UNIT_ROW
                if row == NO_UNIT_ROW:
                    self.unplaced.append(name)
                self.shares[name] = {row: 1.0}
                continue
            best = max(weights.values())
            winners = [unit for unit, weight in weights.items() if weight >= best * (1 - 1e-9)]
            self.shares[name] = {unit: 1.0 / len(winners) for unit in winners}

    def between_boundaries(self, name):
        """Whether logic that neither reaches nor is fed by a register joins ports or partition pins."""
        level = self.level
        pending = [name]
        seen = {name}
        while pending:
            current = pending.pop()
            for net in level.output_nets(current) + level.input_nets(current):
                driver = level.driver.get(net)
                for end, _ in level.loads.get(net, []) + ([driver] if driver else []):
                    if end == "port" or self.kinds.get(end) == "block":
                        return True
                    if end not in seen and self.kinds[end] == "logic" and end not in self.unit:
                        seen.add(end)
                        pending.append(end)
        return False

    def weigh(self, endpoints):
        weights = Counter()
        for endpoint in endpoints:
            if endpoint in self.gate_shares:
                for unit, share in self.gate_shares[endpoint].items():
                    weights[unit] += share
            elif self.unit.get(endpoint):
                weights[self.unit[endpoint]] += 1
        return weights


# Power reports

def read_instances(path):
    """Per-instance power in watts, keyed by instance name, with the cell of each."""
    path = Path(path)
    if not path.is_file():
        raise BreakdownError(f"power report {path} is missing")
    powers = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != REPORT_HEADER:
            raise BreakdownError(f"{path}: header is not {' '.join(REPORT_HEADER)}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(REPORT_HEADER):
                    raise ValueError
                values = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            name = canonical(fields[0])
            if name in powers:
                raise BreakdownError(f"{path}:{number}: instance {name} listed twice")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise BreakdownError(f"{path}:{number}: parts of {name} do not add up to its total")
            powers[name] = (fields[1], total)
    return powers


def read_json(path):
    path = Path(path)
    try:
        return json.loads(path.read_text())
    except OSError:
        raise BreakdownError(f"report {path} is missing")
    except ValueError as error:
        raise BreakdownError(f"{path}: {error}")


def signoff_figures(run, layout):
    """Sign-off's power figures of a run, in mW, by kind, after checking that the run read this layout."""
    report = read_json(Path(run) / "report.json")
    if layout:
        digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
        if digest not in report.get("inputs", {}).values():
            raise BreakdownError(f"sign-off run {run} did not read the layout {layout}")
    figures = report.get("figures", {})
    names = {"total": "power_mw", "clock": "clock_power_mw", "registers": "sequential_power_mw",
             "logic": "combinational_power_mw", "macros": "macro_power_mw", "pads": "pad_power_mw"}
    try:
        return {kind: float(figures[name]) for kind, name in names.items()}
    except (KeyError, TypeError, ValueError) as error:
        raise BreakdownError(f"{run}/report.json: no figure {error}")


def gate_figures(path):
    """The idle check's power groups of one report, in mW."""
    report = read_json(path)
    names = {"total": "Total", "clock": "Clock", "registers": "Sequential", "logic": "Combinational",
             "macros": "Macro", "pads": "Pad"}
    try:
        return {kind: float(report[name]["total"]) * 1e3 for kind, name in names.items()}
    except (KeyError, TypeError, ValueError) as error:
        raise BreakdownError(f"{path}: no group {error}")


# Tables

class Table:
    def __init__(self, level, placement, title):
        self.level = level
        self.placement = placement
        self.title = title
        self.rows = defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
        self.clock_below = Counter()
        self.kind_totals = dict.fromkeys(KINDS + ("pads",), 0.0)
        self.partition_note = None
        self.standard_cells = None
        self.checks = []
        self.flops = Counter(placement.unit[name] for name, kind in placement.kinds.items() if kind == "register")
        self.physical = Counter(level.instances[name].name for name, kind in placement.kinds.items()
                                if kind == "physical")
        self.physical_power = 0.0

    def add(self, powers, source):
        """Adds one report, which must list exactly the netlist's instances, and returns its sums by kind in mW."""
        level = self.level
        extra = sorted(set(powers) - set(level.instances))
        if extra:
            raise BreakdownError(f"{source}: {len(extra)} instances not in {level.netlist}, first {extra[0]}")
        absent = sorted(set(level.instances) - set(powers))
        if absent:
            raise BreakdownError(f"{source}: {len(absent)} instances of {level.netlist} missing, first {absent[0]}")
        sums = dict.fromkeys(KINDS + ("pads",), 0.0)
        for name, (cell_name, watts) in powers.items():
            if cell_name != level.instances[name].name:
                raise BreakdownError(f"{source}: {name} is {cell_name} there and {level.instances[name].name} "
                                     f"in {level.netlist}")
            power = watts * 1e3
            kind = self.placement.kinds[name]
            column = {"clock": "clock", "register": "registers", "sram": "macros", "block": "macros"}.get(kind, "logic")
            sums[column] += power
            for unit, share in self.placement.shares[name].items():
                self.rows[unit][column] += power * share
            if kind == "clock":
                for unit, share in self.placement.clock_shares.get(name, {}).items():
                    self.clock_below[unit] += power * share
            if kind == "physical":
                self.physical_power += power
        for kind, value in sums.items():
            self.kind_totals[kind] += value
        return sums

    def replace_partitions(self, own, partitions, source):
        """Puts the partitions' own runs in place of the figure that the top's run gives their instances."""
        self.rows[PARTITIONS_ROW]["macros"] += partitions - own
        self.kind_totals["macros"] += partitions - own
        self.partition_note = (f"{PARTITIONS_ROW}: {partitions:.3f} mW from {source}, in place of "
                               f"{own:.6f} mW that the top's own run gives the instances")

    def compare(self, label, mine, theirs):
        for kind in ("total",) + KINDS + ("pads",):
            if kind not in theirs:
                continue
            value = sum(mine[name] for name in KINDS + ("pads",)) if kind == "total" else mine[kind]
            difference = value - theirs[kind]
            ok = abs(difference) <= TOLERANCE * abs(theirs[kind]) + 1e-9
            self.checks.append((label, kind, value, theirs[kind], difference, ok))

    def failures(self):
        return [f"{label} {kind}: {value:.6f} mW summed, the source gives {source:.6f} mW, "
                f"{difference:+.6f} mW ({difference / source:+.3%})" if source else
                f"{label} {kind}: {value:.6f} mW summed, the source gives 0 mW"
                for label, kind, value, source, difference, ok in self.checks if not ok]

    def row_order(self):
        rows = []
        for row, _ in UNITS[self.level.name]:
            if "{}" in row:
                prefix = row.split("{}")[0]
                rows += sorted(name for name in self.rows if name.startswith(prefix) and name not in rows)
            elif row not in rows:
                rows.append(row)
        fixed = (THROUGH_ROW, PARTITIONS_ROW, CLOCK_ROW, NO_UNIT_ROW)
        rows += sorted(name for name in self.rows if name not in rows and name not in fixed)
        return rows + [row for row in fixed if row in self.rows or row in (CLOCK_ROW, NO_UNIT_ROW)]

    def text(self):
        total = sum(self.kind_totals[kind] for kind in KINDS)
        partitions = self.rows[PARTITIONS_ROW]["macros"] if PARTITIONS_ROW in self.rows else 0.0
        own = total - partitions
        attributed = sum(self.clock_below.values())
        columns = (("registers", 10), ("logic", 9), ("macros", 9), ("clock", 9))
        head = (f"{'unit':<44} {'flops':>6} " + " ".join(f"{name:>{width}}" for name, width in columns)
                + f" {'total':>9} {'share':>7}" + (f" {'of own':>7}" if partitions else "")
                + f" {'clock below':>12} {'with clock':>11}")
        lines = [self.title, "", "By unit (mW)", head, "-" * len(head)]
        for row in self.row_order():
            values = self.rows.get(row, dict.fromkeys(KINDS, 0.0))
            row_total = sum(values.values())
            if row == CLOCK_ROW:
                below = row_total - attributed
                below = 0.0 if abs(below) < 5e-7 else below
                with_clock = below
            else:
                below = self.clock_below.get(row, 0.0)
                with_clock = row_total + below
            line = (f"{row:<44} {self.flops.get(row, 0):>6} "
                    + " ".join(f"{values[name]:>{width}.3f}" for name, width in columns)
                    + f" {row_total:>9.3f} {share(row_total, total):>7}")
            if partitions:
                line += f" {'' if row == PARTITIONS_ROW else share(row_total, own):>7}"
            lines.append(line + f" {below:>12.3f} {with_clock:>11.3f}")
        lines.append("-" * len(head))
        lines.append(f"{'total':<44} {sum(self.flops.values()):>6} "
                     + " ".join(f"{self.kind_totals[name]:>{width}.3f}" for name, width in columns)
                     + f" {total:>9.3f} {share(total, total):>7}")
        if partitions:
            lines.append(f"{'top without the partitions':<44} {'':>6} " + " ".join(" " * width for _, width in columns)
                         + f" {own:>9.3f} {share(own, total):>7} {share(own, own):>7}")
        lines += [
            "",
            "Flops are counted once a netlist. The clock column holds the clock network (clock buffers, inverters",
            "and clock gates). Clock below splits each of its cells over the units of the flops, SRAMs and",
            "partitions that it clocks, in proportion to their number, and the clock network row keeps what",
            "clocks nothing. Logic counts with the unit of the first registers or SRAMs that its output reaches,",
            "a clock gate's enable with the flops below that gate, and logic that reaches none with the",
            "registers that feed it. The unit with most registers takes the cell, and a tie is split evenly.",
        ]
        if self.partition_note:
            lines.append(self.partition_note + ".")

        names = {"clock": "clock network", "registers": "registers", "logic": "logic",
                 "macros": "SRAMs and hardened partitions" if partitions else "SRAMs"}
        lines += ["", "By kind (mW)", f"{'kind':<30} {'mW':>9} {'share':>7}"]
        for kind in KINDS:
            lines.append(f"{names[kind]:<30} {self.kind_totals[kind]:>9.3f} {share(self.kind_totals[kind], total):>7}")
        lines.append(f"{'total':<30} {total:>9.3f} {share(total, total):>7}")

        if self.standard_cells is not None:
            lines.append(f"Standard cells of the top and its partitions, as the idle check counts them: "
                         f"{self.standard_cells:.3f} mW")

        width = max([len(label) for label, *_ in self.checks] + [6])
        lines += ["", "Against the source's totals (mW, tolerance 0.1%)",
                  f"  {'source':<{width}} {'kind':<10} {'summed':>11} {'source':>11} {'difference':>11}"]
        for label, kind, value, source, difference, ok in self.checks:
            lines.append(f"  {label:<{width}} {kind:<10} {value:>11.6f} {source:>11.6f} {difference:>+11.6f}"
                         f"  {'ok' if ok else 'FAIL'}")

        unplaced = self.rows[NO_UNIT_ROW]["logic"] if NO_UNIT_ROW in self.rows else 0.0
        lines += ["", f"Not in a unit: {unplaced:.6f} mW"]
        if self.physical:
            lines.append("  cells without a signal output: "
                         + ", ".join(f"{number} {cell}" for cell, number in sorted(self.physical.items()))
                         + f", {self.physical_power:.6f} mW")
        for name in sorted(self.placement.unplaced):
            lines.append(f"  {name} ({self.level.instances[name].name}), which joins no register, port or partition")
        if self.placement.loops:
            lines.append(f"  {self.placement.loops} combinational loop edges were cut while tracing logic")
        return "\n".join(lines) + "\n"


def share(value, total):
    return f"{value / total:.1%}" if total else "-"


def write_table(table, out, stem, failures):
    path = Path(out) / f"{stem}.txt"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(table.text())
    found = table.failures()
    failures += found
    print(f"{table.title}: {path}{'' if not found else ' (FAIL)'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells, SRAMs and partition")
    parser.add_argument("--partition", required=True, metavar="MODULE=NETLIST")
    parser.add_argument("--top", required=True, metavar="MODULE=NETLIST")
    parser.add_argument("--blocks", nargs="+", required=True, help="the top's partition instances")
    parser.add_argument("--signoff", nargs=2, metavar=("PARTITION_RUN", "TOP_RUN"),
                        help="sign-off run folders, with power/instances.tsv and report.json")
    parser.add_argument("--layouts", nargs=2, metavar=("PARTITION_DEF", "TOP_DEF"),
                        help="layouts that the sign-off runs must have read")
    parser.add_argument("--gate", action="append", default=[], metavar="RUN=INSTANCES:TOTALS",
                        help="the idle check's run: folders of the per-instance reports and of its own reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failures = []
    try:
        cells = read_cells(args.lib)
        partition_module, _, partition_netlist = args.partition.partition("=")
        top_module, _, top_netlist = args.top.partition("=")
        if partition_module not in UNITS or top_module not in UNITS:
            raise BreakdownError(f"no units are defined for {partition_module} or {top_module}")
        partition = Level(partition_module, partition_netlist, cells, set())
        top = Level(top_module, top_netlist, cells, {partition_module})
        placed = {top_module: Placement(top), partition_module: Placement(partition)}
        blocks = sorted(name for name in top.instances if top.kind(name) == "block")
        if blocks != sorted(args.blocks):
            raise BreakdownError(f"{top_netlist}: partition instances are {' '.join(blocks)}")

        if args.signoff:
            partition_run, top_run = args.signoff
            layouts = args.layouts or (None, None)
            table = Table(partition, placed[partition_module],
                          f"{partition_module}, full load, sign-off's power run {partition_run}")
            sums = table.add(read_instances(Path(partition_run) / "power/instances.tsv"), partition_run)
            figures = signoff_figures(partition_run, layouts[0])
            table.compare("sign-off report.json", sums, figures)
            write_table(table, args.out, f"full_load_{partition_module}", failures)

            table = Table(top, placed[top_module], f"{top_module}, full load, sign-off's power run {top_run}")
            sums = table.add(read_instances(Path(top_run) / "power/instances.tsv"), top_run)
            own = table.rows[PARTITIONS_ROW]["macros"]
            partitions = len(blocks) * figures["total"]
            table.replace_partitions(own, partitions, f"{len(blocks)} x power_mw of {partition_run}")
            sums["macros"] += partitions - own
            table.compare("sign-off report.json", sums, signoff_figures(top_run, layouts[1]))
            write_table(table, args.out, f"full_load_{top_module}", failures)

        for item in args.gate:
            run, _, folders = item.partition("=")
            instance_folder, _, totals_folder = folders.partition(":")
            if not run or not instance_folder or not totals_folder:
                raise BreakdownError(f"--gate {item} is not RUN=INSTANCES:TOTALS")
            label = {"idle": "idle", "workload": "full load"}.get(run, run)

            table = Table(partition, placed[partition_module],
                          f"{partition_module}, {label}, the idle check's run '{run}', "
                          f"{len(blocks)} instances added")
            partition_totals = 0.0
            for block in blocks:
                sums = table.add(read_instances(Path(instance_folder) / f"{block}.instances.tsv"), block)
                figures = gate_figures(Path(totals_folder) / f"{block}.json")
                table.compare(f"{Path(totals_folder) / block}.json", sums, figures)
                partition_totals += figures["total"]
            partition_cells = sum(table.kind_totals[kind] for kind in ("clock", "registers", "logic"))
            write_table(table, args.out, f"{run}_{partition_module}", failures)

            table = Table(top, placed[top_module], f"{top_module}, {label}, the idle check's run '{run}'")
            sums = table.add(read_instances(Path(instance_folder) / f"{top_module}.instances.tsv"), top_module)
            table.compare(f"{Path(totals_folder) / top_module}.json", sums,
                          gate_figures(Path(totals_folder) / f"{top_module}.json"))
            own = table.rows[PARTITIONS_ROW]["macros"]
            table.replace_partitions(own, partition_totals, f"the {len(blocks)} partition runs")
            table.standard_cells = partition_cells + sum(sums[kind] for kind in ("clock", "registers", "logic"))
            write_table(table, args.out, f"{run}_{top_module}", failures)
    except BreakdownError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("POWER BREAKDOWN FAIL" if failures else "POWER BREAKDOWN PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
