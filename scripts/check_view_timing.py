#!/usr/bin/env python3
"""Compares the port arcs of a Liberty timing model with a timing run of the same block."""

import argparse
import bisect
import re
import sys


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: unreadable text {text[position:position + 20]!r}")
        word = match.group(0)
        line += word.count("\n")
        position = match.end()
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word, line


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        word, line = stream[index]
        if expected is not None and word != expected:
            raise LibertyError(f"line {line}: expected {expected!r}, found {word!r}")
        index += 1
        return word, line

    def statement():
        name, line = take()
        word, _ = take()
        if word == ":":
            value, _ = take()
            take(";")
            return ("attribute", name, unquote(value))
        if word != "(":
            raise LibertyError(f"line {line}: expected ':' or '(' after {name!r}")
        arguments = []
        while True:
            word, line = take()
            if word == ")":
                break
            if word != ",":
                arguments.append(unquote(word))
        word, line = take()
        if word == ";":
            return ("complex", name, arguments)
        if word != "{":
            raise LibertyError(f"line {line}: expected ';' or '{{' after {name}(...)")
        group = Group(name, arguments)
        while stream[index][0] != "}":
            kind, key, value = statement()
            if kind == "attribute":
                group.attributes[key] = value
            elif kind == "complex":
                group.complex.setdefault(key, []).append(value)
            else:
                group.groups.append(value)
        take("}")
        return ("group", name, group)

    kind, _, library = statement()
    if kind != "group" or library.kind != "library":
        raise LibertyError("the file holds no library group")
    if index != len(stream):
        raise LibertyError(f"line {stream[index][1]}: text after the library group")
    return library


def numbers(text):
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise LibertyError(f"not a list of numbers: {text[:40]!r}")


class Table:
    def __init__(self, group, templates):
        self.group = group
        if group.name() == "scalar":
            variables, indexes = [], []
        else:
            if group.name() not in templates:
                raise LibertyError(f"table template {group.name()} is not defined")
            template = templates[group.name()]
            variables = [template.attributes[f"variable_{axis}"] for axis in (1, 2, 3)
                         if f"variable_{axis}" in template.attributes]
            indexes = []
            for axis in range(1, len(variables) + 1):
                source = group if f"index_{axis}" in group.complex else template
                if f"index_{axis}" not in source.complex:
                    raise LibertyError(f"table {group.kind}({group.name()}) has no index_{axis}")
                indexes.append(numbers(source.complex[f"index_{axis}"][0][0]))
        if "values" not in group.complex:
            raise LibertyError(f"table {group.kind}({group.name()}) has no values")
        rows = [numbers(row) for row in group.complex["values"][0]]
        if len(variables) > 2:
            raise LibertyError(f"table {group.kind}({group.name()}) has three axes")
        if len(variables) == 2:
            if len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows):
                raise LibertyError(f"table {group.kind}({group.name()}) does not fit its indexes")
        elif len(rows) != 1 or len(rows[0]) != (len(indexes[0]) if indexes else 1):
            raise LibertyError(f"table {group.kind}({group.name()}) does not fit its indexes")
        self.variables = variables
        self.indexes = indexes
        self.rows = rows

    def value(self, point):
        """Interpolates the table at point, a dict of axis variable to value."""
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"no value given for table axis {variable}")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indexes[0], self.rows[0], point[self.variables[0]])
        column = [interpolate(self.indexes[1], row, point[self.variables[1]]) for row in self.rows]
        return interpolate(self.indexes[0], column, point[self.variables[0]])


def interpolate(index, values, where):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, where), 1), len(index) - 1)
    lower = upper - 1
    share = (where - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


SLEW_AXES = ("related_pin_transition", "constrained_pin_transition", "input_net_transition")
LOAD_AXIS = "total_output_net_capacitance"
CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_KINDS = {"min_clock_tree_path": "clock_tree_min", "max_clock_tree_path": "clock_tree_max"}
IGNORED_KINDS = ("min_pulse_width", "minimum_period")
MEASURED_KINDS = ("setup", "hold", "output_max", "output_min", "clock_tree_min", "clock_tree_max")


def model_arcs(path, cell_name, slews):
    """The model's pins {name: direction} and arcs {(kind, port, clock, edge, slew): value}, read at each port
    transition in slews and at no load outside the block."""
    with open(path) as handle:
        library = parse_liberty(handle.read())
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise LibertyError(f"{path} holds no cell {cell_name}")
    pins = cells[0].children("pin")
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")
    directions = {}
    arcs = {}
    for pin in pins:
        name = pin.name()
        directions[name] = pin.attributes.get("direction")
        for timing in pin.children("timing"):
            timing_type = timing.attributes.get("timing_type")
            if timing_type in CHECK_KINDS:
                kind, tables = CHECK_KINDS[timing_type], ("rise_constraint", "fall_constraint")
            elif timing_type == "rising_edge":
                kind = "output_min" if "sdf_cond" in timing.attributes else "output_max"
                tables = ("cell_rise", "cell_fall")
            elif timing_type in TREE_KINDS:
                kind, tables = TREE_KINDS[timing_type], ("cell_rise", "cell_fall")
            elif timing_type in IGNORED_KINDS:
                continue
            else:
                raise LibertyError(f"{name} has an arc of type {timing_type}, which the check does not know")
            clock = timing.attributes.get("related_pin", name)
            for table_kind, edge in zip(tables, ("rise", "fall")):
                for group in timing.children(table_kind):
                    table = Table(group, templates)
                    for slew in slews:
                        point = {axis: slew for axis in SLEW_AXES}
                        point[LOAD_AXIS] = own_load(pin)
                        key = (kind, name, clock, edge, slew)
                        if key in arcs:
                            raise LibertyError(f"{name} has two {kind} arcs for a {edge} edge of {clock}")
                        arcs[key] = table.value(point)
    return directions, arcs


def own_load(pin):
    """The load of an output inside the block, which the model gives as the pin's capacitance."""
    values = [pin.attributes.get(name) for name in ("rise_capacitance", "fall_capacitance", "capacitance")]
    values = [float(value) for value in values if value is not None]
    if not values:
        raise LibertyError(f"pin {pin.name()} has no capacitance")
    return values[0]


def measured_arcs(path):
    """The timing run's ports {name: direction} and arcs, as model_arcs gives them."""
    directions = {}
    arcs = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if line.startswith("# end"):
                ended = True
            elif line.startswith("#"):
                continue
            elif len(words) == 3 and words[0] == "port":
                directions[words[1]] = words[2]
            elif len(words) == 6 and (words[0] in MEASURED_KINDS):
                kind, port, clock, edge, slew, value = words
                arcs[(kind, port, clock, edge, float(slew))] = float(value)
            else:
                raise LibertyError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not ended:
        raise LibertyError(f"{path} ends early")
    return directions, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--measured", required=True, help="report of scripts/view_timing.tcl")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--tolerance", action="append", default=[], metavar="KIND=BELOW:ABOVE",
                        help="how far (ns) the model may lie below and above the measurement, per arc kind")
    args = parser.parse_args()

    tolerances = {}
    for item in args.tolerance:
        kind, _, window = item.partition("=")
        below, _, above = window.partition(":")
        tolerances[kind] = (float(below), float(above or below))
    if set(tolerances) != set(MEASURED_KINDS):
        sys.exit(f"check_view_timing: give a tolerance for each of {', '.join(MEASURED_KINDS)}")

    try:
        measured_ports, measured = measured_arcs(args.measured)
        slews = sorted({key[4] for key in measured})
        if not slews:
            raise LibertyError(f"{args.measured} holds no arc")
        model_pins, model = model_arcs(args.liberty, args.cell, slews)
    except (LibertyError, OSError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    for port, direction in sorted(measured_ports.items()):
        if port not in model_pins:
            failures.append(f"pin {port} is missing from the model")
        elif model_pins[port] != direction:
            failures.append(f"pin {port} is {model_pins[port]} in the model and {direction} in the netlist")
    for pin in sorted(set(model_pins) - set(measured_ports)):
        failures.append(f"pin {pin} of the model is no port of the netlist")
    for key in sorted(set(measured) - set(model)):
        failures.append("missing arc: {} {} to {} {} at {} ns, measured {:.5f}".format(*key, measured[key]))
    for key in sorted(set(model) - set(measured)):
        failures.append("arc {} {} to {} {} at {} ns is not found by the timing run".format(*key))

    worst = {}
    for key in sorted(set(model) & set(measured)):
        kind = key[0]
        difference = model[key] - measured[key]
        below, above = tolerances[kind]
        if difference < -below or difference > above:
            failures.append("outside tolerance: {} {} to {} {} at {} ns, model {:.5f}, measured {:.5f}, "
                            "difference {:+.5f}".format(*key, model[key], measured[key], difference))
        entry = (abs(difference), difference, key)
        if (kind, key[4]) not in worst or entry > worst[(kind, key[4])]:
            worst[(kind, key[4])] = entry

    # The writer marks the earliest clock to output with an sdf_cond, which is read as such only if it is never later
    for key in sorted(model):
        late = ("output_max",) + key[1:]
        if key[0] == "output_min" and late in model and model[key] > model[late] + 1e-4:
            failures.append("earliest clock to output above the latest: {} to {} {} at {} ns".format(*key[1:]))

    print(f"model {args.liberty}")
    print(f"timing run {args.measured}")
    print(f"{'arc':16} {'transition':>10} {'tolerance':>15} {'worst':>10}  at")
    for (kind, slew), (_, difference, key) in sorted(worst.items()):
        below, above = tolerances[kind]
        count = sum(1 for other in model if other[0] == kind and other[4] == slew)
        print(f"{kind:16} {slew:10.4f} {-below:+7.4f}/{above:+.4f} {difference:+10.5f}  "
              f"{key[1]} {key[3]} ({count} arcs)")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: and {len(failures) - 40} more")
    if failures:
        print(f"view timing: {len(failures)} failures")
        return 1
    print(f"view timing: {len(model)} arcs within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
