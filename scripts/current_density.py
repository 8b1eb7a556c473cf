#!/usr/bin/env python3
"""Supply grid currents from the static IR run against the technology LEF's DC current limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

BUCKET = 10.0
TOLERANCE = 0.0015
NEAREST_VIA = 5.0


class CheckError(Exception):
    pass


# Technology and macro LEF

def read_lefs(paths):
    """Layers in order with their type and limit, and each macro's supply pin rectangles with the macro's size."""
    layers = []
    kinds = {}
    limits = {}
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"LEF {path} is missing")
        text = re.sub(r"#[^\n]*", " ", Path(path).read_text())
        for block in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            kind = re.search(r"\bTYPE\s+(\w+)", body)
            if not kind:
                continue
            if name not in kinds:
                layers.append(name)
            kinds[name] = kind.group(1)
            for statement in re.findall(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body):
                words = statement.split()
                if len(words) != 1:
                    raise CheckError(f"{path}: {name} has a DCCURRENTDENSITY table, which this check does not read")
                limits[name] = float(words[0])
        for block in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = block.group(1), block.group(2)
            size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
            origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
            if origin and (float(origin.group(1)) or float(origin.group(2))):
                raise CheckError(f"{path}: macro {name} has an origin other than 0 0")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if not re.search(r"\bUSE\s+(POWER|GROUND)\b", pin.group(2)):
                    continue
                rectangles = []
                layer = None
                for statement in re.findall(r"(LAYER\s+\S+|RECT\s+[^;]*|POLYGON\s+[^;]*|VIA\s+[^;]*)\s*;", pin.group(2)):
                    words = statement.split()
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        values = [float(word) for word in words[1:] if word != "MASK"]
                        if len(values) != 4:
                            raise CheckError(f"{path}: {name}/{pin.group(1)} has a RECT this check does not read")
                        rectangles.append((layer, *values))
                    else:
                        raise CheckError(f"{path}: {name}/{pin.group(1)} has a {words[0]}, which this check does not read")
                pins[pin.group(1)] = rectangles
            if size:
                macros[name] = ((float(size.group(1)), float(size.group(2))), pins)
    if not layers:
        raise CheckError("no layers in the LEF files")
    return layers, kinds, limits, macros


def place(rectangle, origin, orient, size):
    """A macro's rectangle in die coordinates; DEF's orientations, with the macro's box kept at the origin."""
    x0, y0, x1, y1 = rectangle
    width, height = size
    corners = []
    for x, y in ((x0, y0), (x1, y1)):
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        elif orient == "FE":
            point = (height - y, width - x)
        else:
            raise CheckError(f"orientation {orient} is unknown")
        corners.append((origin[0] + point[0], origin[1] + point[1]))
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


# Layout DEF

def def_section(text, name):
    match = re.search(r"^\s*" + name + r"\s+\d+\s*;(.*?)^\s*END\s+" + name + r"\s*$", text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, kinds, nets):
    """Wire rectangles and via instances of the named supply nets, and the macro pins that they join."""
    if not Path(path).is_file():
        raise CheckError(f"DEF {path} is missing")
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE")
    scale = float(units.group(1))

    # Via definitions
    vias = {}
    for statement in def_section(text, "VIAS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unread line in VIAS: {statement.strip()[:80]}")
        name = words[1]
        body = " ".join(words[2:])
        if "+ PATTERN" in body:
            raise CheckError(f"{path}: via {name} has a cut PATTERN, which this check does not read")
        if "+ VIARULE" in body:
            def number(key, count):
                match = re.search(r"\+ " + key + r"((?:\s+-?\d+){" + str(count) + "})", body)
                if not match:
                    raise CheckError(f"{path}: via {name} has no {key}")
                return [float(value) / scale for value in match.group(1).split()]

            layers = re.search(r"\+ LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            if not layers:
                raise CheckError(f"{path}: via {name} has no LAYERS")
            layers = layers.groups()
            cut_width, cut_height = number("CUTSIZE", 2)
            space_x, space_y = number("CUTSPACING", 2)
            below_x, below_y, above_x, above_y = number("ENCLOSURE", 4)
            # A generated via without ROWCOL has one cut
            rowcol = re.search(r"\+ ROWCOL\s+(\d+)\s+(\d+)", body)
            rows, columns = (int(value) for value in rowcol.groups()) if rowcol else (1, 1)
            if re.search(r"\+ (ORIGIN|OFFSET)", body):
                raise CheckError(f"{path}: via {name} has an ORIGIN or OFFSET, which this check does not read")
            half_x = (columns * cut_width + (columns - 1) * space_x) / 2 + max(below_x, above_x)
            half_y = (rows * cut_height + (rows - 1) * space_y) / 2 + max(below_y, above_y)
            vias[name] = (layers[1], rows * columns, (-half_x, -half_y, half_x, half_y))
        else:
            shapes = re.findall(r"\+ RECT\s+(\S+)(?:\s+\+\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                body)
            cuts = [shape for shape in shapes if kinds.get(shape[0]) == "CUT"]
            if not shapes or len({shape[0] for shape in cuts}) != 1 or "POLYGON" in body:
                raise CheckError(f"{path}: via {name} is not a set of rectangles with one cut layer")
            values = [[float(value) / scale for value in shape[1:]] for shape in shapes]
            box = (min(v[0] for v in values), min(v[1] for v in values), max(v[2] for v in values), max(v[3] for v in values))
            vias[name] = (cuts[0][0], len(cuts), box)

    # Macros
    components = {}
    for statement in def_section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            components[match.group(1)] = (match.group(2), float(match.group(3)) / scale, float(match.group(4)) / scale,
                                          match.group(5))

    # Supply wiring
    rectangles = {net: [] for net in nets}
    placed = {net: [] for net in nets}
    joins = {net: [] for net in nets}
    found = set()
    for statement in def_section(text, "SPECIALNETS").split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise CheckError(f"{path}: unread statement in SPECIALNETS: {statement.strip()[:80]}")
        net = words[1]
        if net not in nets:
            continue
        found.add(net)
        position = 2
        while position < len(words) and words[position] == "(":
            joins[net].append((words[position + 1], words[position + 2]))
            position += 4
        layer = None
        width = 0.0
        last = None
        while position < len(words):
            word = words[position]
            if word in ("+", "NEW") and position + 1 < len(words) and (word == "NEW" or words[position + 1] in
                                                                       ("ROUTED", "FIXED", "COVER", "SHIELD")):
                if word == "+":
                    position += 1
                if words[position] == "SHIELD":
                    raise CheckError(f"{path}: SHIELD wiring on {net}")
                layer = words[position + 1]
                width = float(words[position + 2]) / scale
                last = None
                position += 3
            elif word == "+" and words[position + 1] in ("SHAPE", "MASK", "STYLE"):
                position += 3
            elif word == "+" and words[position + 1] in ("USE", "WEIGHT", "SOURCE", "ORIGINAL", "PATTERN", "VOLTAGE"):
                position += 3
            elif word == "+" and words[position + 1] in ("RECT", "POLYGON", "VIA"):
                raise CheckError(f"{path}: {net} has a + {words[position + 1]}, which this check does not read")
            elif word == "(":
                x = last[0] if words[position + 1] == "*" else float(words[position + 1]) / scale
                y = last[1] if words[position + 2] == "*" else float(words[position + 2]) / scale
                end = words.index(")", position)
                if end - position not in (3, 4):
                    raise CheckError(f"{path}: unread point on {net}")
                if last is not None and width > 0:
                    half = width / 2
                    if last[1] == y:
                        rectangles[net].append((layer, min(last[0], x) - half, y - half, max(last[0], x) + half, y + half))
                    elif last[0] == x:
                        rectangles[net].append((layer, x - half, min(last[1], y) - half, x + half, max(last[1], y) + half))
                    else:
                        raise CheckError(f"{path}: diagonal wire on {net}")
                last = (x, y)
                position = end + 1
            elif word in vias:
                if last is None:
                    raise CheckError(f"{path}: via {word} on {net} without a point")
                cut, cuts, box = vias[word]
                placed[net].append((cut, cuts, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]), word))
                position += 1
            else:
                raise CheckError(f"{path}: unread word '{word}' on {net}")
    missing = set(nets) - found
    if missing:
        raise CheckError(f"{path}: no special net {', '.join(sorted(missing))}")
    return rectangles, placed, joins, components


def macro_rectangles(joins, components, macros):
    """Supply pin rectangles of the macros that a net joins, by ( * PIN ) or ( INSTANCE PIN )."""
    found = []
    for instance, (master, x, y, orient) in components.items():
        if master not in macros:
            continue
        size, pins = macros[master]
        for component, pin in joins:
            if component in ("*", instance) and pin in pins:
                for layer, *rectangle in pins[pin]:
                    found.append((layer, *place(rectangle, (x, y), orient, size)))
    return found


# Index of rectangles by layer and grid bucket

class Index:
    def __init__(self, items, box):
        self.buckets = defaultdict(list)
        for item in items:
            layer, x0, y0, x1, y1 = box(item)
            for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
                for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                    self.buckets[layer, i, j].append(item)

    def near(self, layer, x, y):
        return self.buckets.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), [])


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE


def overlap(first, second):
    return (first[0] <= second[2] + TOLERANCE and second[0] <= first[2] + TOLERANCE and
            first[1] <= second[3] + TOLERANCE and second[1] <= first[3] + TOLERANCE)


def check_net(name, path, layers, kinds, limits, shapes, vias, cut_area):
    if not Path(path).is_file():
        raise CheckError(f"current file {path} is missing")
    order = {layer: position for position, layer in enumerate(layers)}
    wires = Index(shapes, lambda shape: shape)
    via_index = Index(vias, lambda via: (via[0], *via[2]))
    worst = {}
    segments = defaultdict(int)
    unmatched = []
    per_via = defaultdict(list)
    nearby = 0

    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or "Current" not in header[6]:
            raise CheckError(f"{path}: header is not that of a segment current file")
        rows = 0
        for row in reader:
            rows += 1
            if len(row) != 7:
                raise CheckError(f"{path}: line {rows + 1} has {len(row)} fields")
            try:
                lower, upper = row[0], row[3]
                x0, y0, x1, y1 = (float(row[i]) for i in (1, 2, 4, 5))
                current = abs(float(row[6]))
            except ValueError:
                raise CheckError(f"{path}: line {rows + 1} does not parse")
            for layer in (lower, upper):
                if layer not in order:
                    raise CheckError(f"{path}: layer {layer} is not in the technology LEF")

            if lower == upper:
                candidates = [shape for shape in wires.near(lower, (x0 + x1) / 2, (y0 + y1) / 2)
                              if inside(shape[1:], x0, y0) and inside(shape[1:], x1, y1)]
                joined = False
                if not candidates:
                    # A resistor between two overlapping shapes, such as a rail and a cell's pin
                    first = [shape for shape in wires.near(lower, x0, y0) if inside(shape[1:], x0, y0)]
                    second = [shape for shape in wires.near(lower, x1, y1) if inside(shape[1:], x1, y1)]
                    if first and second and any(overlap(a[1:], b[1:]) for a in first for b in second):
                        candidates = first + second
                        joined = True
                if not candidates:
                    unmatched.append(row)
                    continue
                # Where shapes overlap, the narrowest is taken, so the density is never understated
                if joined:
                    width = min(min(shape[3] - shape[1], shape[4] - shape[2]) for shape in candidates)
                elif y0 == y1 and x0 != x1:
                    width = min(shape[4] - shape[2] for shape in candidates)
                elif x0 == x1 and y0 != y1:
                    width = min(shape[3] - shape[1] for shape in candidates)
                else:
                    width = min(min(shape[3] - shape[1], shape[4] - shape[2]) for shape in candidates)
                layer = lower
                if layer not in limits:
                    raise CheckError(f"layer {layer} carries supply current and has no DCCURRENTDENSITY")
                limit = limits[layer] * width * 1e-3
                segments[layer] += 1
                ratio = current / limit
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, current, limit, f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}), {width:.3f} um wide")
                continue

            if order[lower] > order[upper]:
                lower, upper, x0, y0, x1, y1 = upper, lower, x1, y1, x0, y0
            cuts_between = [layer for layer in layers[order[lower] + 1:order[upper]] if kinds[layer] == "CUT"]
            if len(cuts_between) != 1:
                raise CheckError(f"{path}: {lower} and {upper} are not joined by one cut layer")
            cut = cuts_between[0]
            candidates = []
            for x, y in ((x0, y0), (x1, y1)):
                for via in via_index.near(cut, x, y):
                    if inside(via[2], x, y):
                        centre = ((via[2][0] + via[2][2]) / 2, (via[2][1] + via[2][3]) / 2)
                        candidates.append((math.hypot(centre[0] - x, centre[1] - y), id(via), via))
            if not candidates:
                # The solver can hang a via on the nearest node of a layer, outside the via's own box
                for x, y in ((x0, y0), (x1, y1)):
                    for i in (-1, 0, 1):
                        for j in (-1, 0, 1):
                            for via in via_index.near(cut, x + i * BUCKET, y + j * BUCKET):
                                box = via[2]
                                gap = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                                if gap <= NEAREST_VIA:
                                    candidates.append((gap, id(via), via))
                if candidates:
                    nearby += 1
            if not candidates:
                unmatched.append(row)
                continue
            via = min(candidates)[2]
            per_via[id(via)].append((current, via))

    if rows == 0:
        raise CheckError(f"{path} holds no segments")

    # The solver splits a via array into parallel resistors, so its cuts are shared evenly among them
    for entries in per_via.values():
        cut, cuts, box, via_name = entries[0][1]
        if cut not in limits:
            raise CheckError(f"cut layer {cut} carries supply current and has no DCCURRENTDENSITY")
        if cut_area is not None:
            limit_per_cut = limits[cut] * cut_area[via_name] * 1e-3
        else:
            limit_per_cut = limits[cut] * 1e-3
        share = cuts / len(entries)
        current = max(entry[0] for entry in entries)
        limit = limit_per_cut * share
        segments[cut] += len(entries)
        ratio = current / limit
        if cut not in worst or ratio > worst[cut][0]:
            worst[cut] = (ratio, current, limit, f"{via_name} at ({(box[0] + box[2]) / 2:.3f}, {(box[1] + box[3]) / 2:.3f}), "
                                                 f"{share:g} of {cuts} cuts")
    return rows, segments, worst, unmatched, nearby


def read_cut_areas(path):
    """Area of one cut of each via in the DEF, for the per-area reading of a cut layer's limit."""
    text = Path(path).read_text()
    scale = float(re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
    areas = {}
    for statement in def_section(text, "VIAS").split(";"):
        match = re.search(r"-\s+(\S+).*?\+ CUTSIZE\s+(\d+)\s+(\d+)", statement, re.S)
        if match:
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3)) / scale ** 2
        elif statement.strip():
            raise CheckError(f"{path}: via without CUTSIZE, whose cut area this check does not read")
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then macro LEFs")
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the layout that the IR run read")
    parser.add_argument("--currents", required=True, help="folder with NET.current.csv")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--cut-limit", choices=("cut", "area"), default="cut",
                        help="read a cut layer's limit in mA per cut, or in mA per um2 of cut")
    arguments = parser.parse_args()

    failed = False
    try:
        layers, kinds, limits, macros = read_lefs(arguments.lef)
        rectangles, vias, joins, components = read_def(arguments.layout, kinds, arguments.net)
        cut_area = None
        if arguments.cut_limit == "area":
            cut_area = read_cut_areas(arguments.layout)
        print(f"{'net':<5} {'layer':<10} {'segments':>9} {'worst current (mA)':>19} {'limit (mA)':>11} {'ratio':>7}  where")
        for net in arguments.net:
            shapes = rectangles[net] + macro_rectangles(joins[net], components, macros)
            rows, segments, worst, unmatched, nearby = check_net(net, Path(arguments.currents) / f"{net}.current.csv", layers,
                                                         kinds, limits, shapes, vias[net], cut_area)
            for layer in sorted(worst, key=layers.index):
                ratio, current, limit, where = worst[layer]
                mark = "  OVER" if ratio > 1 else ""
                print(f"{net:<5} {layer:<10} {segments[layer]:>9} {current * 1e3:>19.4f} {limit * 1e3:>11.4f} "
                      f"{ratio:>7.3f}  {where}{mark}")
                failed |= ratio > 1
            if nearby:
                print(f"{net}: {nearby} via segments taken by the nearest via of their cut layer, within {NEAREST_VIA:g} um")
            if unmatched:
                failed = True
                print(f"{net}: {len(unmatched)} of {rows} segments lie on no wire, pin or via of the layout, for example:")
                for row in unmatched[:5]:
                    print("    " + ",".join(row))
    except CheckError as error:
        print(f"current_density: {error}")
        return 1
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
