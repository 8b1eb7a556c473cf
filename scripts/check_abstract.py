#!/usr/bin/env python3
"""Compares the pins of a LEF abstract with the pin shapes and labels of the block's GDS."""

import argparse
import collections
import re
import sys

import klayout.db as db


class AbstractError(Exception):
    pass


def read_lef(path, cell, units):
    """Size, pin directions and uses, and pin shapes {(pin, layer): [(x1, y1, x2, y2)]} in database units. The
    abstract writer puts each statement on a line of its own, which this reader relies on."""
    macro = None
    size = origin = None
    pins = {}
    shapes = collections.defaultdict(list)
    pin = layer = None
    in_port = in_obs = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head == "MACRO":
            macro = words[1]
        elif macro != cell:
            continue
        elif head == "END" and len(words) == 1:
            in_port = in_obs = False
        elif in_obs:
            continue
        elif head == "END" and words[1] == cell:
            macro = None
        elif pin is None and head == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif pin is None and head == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif pin is None and head == "OBS":
            in_obs = True
        elif pin is None and head == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL"}
        elif pin is None:
            continue
        elif head == "END" and words[1] == pin:
            pin = None
        elif head == "PORT":
            in_port = True
            layer = None
        elif not in_port and head in ("DIRECTION", "USE"):
            pins[pin][head.lower()] = words[1]
        elif in_port and head == "LAYER":
            layer = words[1]
        elif in_port and head == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if layer is None or len(values) != 4:
                raise AbstractError(f"{path}:{number}: pin {pin} has a rectangle that is not read")
            x1, y1, x2, y2 = (round(float(value) * units) for value in values)
            shapes[(pin, layer)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif in_port:
            raise AbstractError(f"{path}:{number}: pin {pin} has a port statement that is not read: {line.strip()}")
    if size is None:
        raise AbstractError(f"{path} has no macro {cell} with a size")
    if origin not in (None, (0.0, 0.0)):
        raise AbstractError(f"{path}: macro {cell} has an origin other than 0 0")
    return size, pins, shapes


def read_map(path):
    """Layers of the stream map that the GDS was written with: the stack of metals and cuts in order, and per
    layer its drawing, pin and label (number, datatype), with the die area's."""
    stack = []
    drawing = {}
    pin_layers = {}
    label_layers = {}
    die_area = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or line.startswith("#"):
                continue
            name, purposes, number, datatype = words
            layer = (int(number), int(datatype))
            purposes = set(purposes.split(","))
            if name == "NAME":
                if len(purposes) == 1 and next(iter(purposes)).endswith("/PIN"):
                    label_layers[next(iter(purposes))[:-len("/PIN")]] = layer
                continue
            if name == "DIEAREA":
                die_area = layer
                continue
            if "NET" in purposes or purposes == {"VIA"}:
                drawing[name] = layer
                if name not in stack:
                    stack.append(name)
            elif purposes == {"PIN", "LEFPIN"}:
                pin_layers[name] = layer
    if not pin_layers or not label_layers or die_area is None:
        raise AbstractError(f"{path} names no pin, label or die area layers")
    return stack, drawing, pin_layers, label_layers, die_area


def netlist_ports(path, module):
    """Port directions of a module in a flat Verilog netlist, by bit."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not found:
        raise AbstractError(f"{path} has no module {module}")
    directions = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(1), re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    directions[f"{name}[{bit}]"] = kind.upper()
            else:
                directions[name] = kind.upper()
    if not directions:
        raise AbstractError(f"{path}: module {module} declares no ports")
    return directions


def net_names(layout, top, map_layers, pin_layers, labelled, below):
    """Net names of pin shapes, taken from the labels that lie on shapes of the same net. The net runs through the
    drawing and pin shapes of the pin layers, of the layer above each, and of the layers below down to the given
    number of layers (cuts counted), or down to the first metal if that is None. Returns a function from
    (layer name, box) to the set of label texts of its net."""
    stack, drawing, pin_map = map_layers[0], map_layers[1], map_layers[2]
    wanted = set()
    for name in pin_layers:
        position = stack.index(name)
        lowest = 0 if below is None else max(position - below, 0)
        wanted.update(stack[lowest:position + 3])
    netlist = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    regions = {}
    previous = None
    for name in [layer for layer in stack if layer in wanted]:
        parts = []
        for purpose in (drawing, pin_map):
            index = layout.find_layer(*purpose[name]) if name in purpose else None
            if index is not None:
                parts.append(netlist.make_layer(index, f"{name}_{len(parts)}"))
        for part in parts:
            netlist.connect(part)
            netlist.connect(parts[0], part)
            if previous is not None:
                netlist.connect(previous, part)
        if parts:
            regions[name] = parts[-1]
            previous = parts[0]
    netlist.extract_netlist()

    def probe(layer, box):
        point = db.DPoint(box.center().x * layout.dbu, box.center().y * layout.dbu)
        return netlist.probe_net(regions[layer], point)

    texts = collections.defaultdict(set)
    for layer, box, text in labelled:
        net = probe(layer, box) if layer in regions else None
        if net is not None:
            texts[net.cluster_id].add(text)

    def lookup(layer, box):
        net = probe(layer, box)
        return set() if net is None else texts.get(net.cluster_id, set())

    return lookup


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="stream layer map that the GDS was written with")
    parser.add_argument("--netlist", required=True, help="routed netlist, for the signal pins' directions")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--power", action="append", default=[], help="supply net of USE POWER")
    parser.add_argument("--ground", action="append", default=[], help="supply net of USE GROUND")
    args = parser.parse_args()

    failures = []
    try:
        layout = db.Layout()
        layout.read(args.gds)
        units = round(1 / layout.dbu)
        size, pins, lef_shapes = read_lef(args.lef, args.cell, units)
        map_layers = read_map(args.map)
        stack, drawing, pin_map, label_map, die_layer = map_layers
        ports = netlist_ports(args.netlist, args.cell)
    except (AbstractError, OSError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1
    tops = [cell for cell in layout.top_cells() if cell.name == args.cell]
    if len(tops) != 1:
        print(f"FAIL: {args.gds} has no top cell {args.cell}")
        return 1
    top = tops[0]

    # Outline
    die = layout.find_layer(*die_layer)
    outline = db.Region(top.shapes(die)) if die is not None else db.Region()
    expected = db.Box(0, 0, round(size[0] * units), round(size[1] * units))
    if outline.count() != 1 or outline.bbox() != expected:
        failures.append(f"the GDS die area {outline.bbox()} is not the LEF size {size[0]} by {size[1]}")

    # Pin shapes and labels of the GDS top cell
    gds_shapes = []
    labels = []
    for name in stack:
        if name in pin_map:
            index = layout.find_layer(*pin_map[name])
            if index is not None:
                for shape in top.shapes(index).each():
                    if not shape.is_box():
                        failures.append(f"a {name} pin shape of the GDS is no rectangle: {shape}")
                        continue
                    gds_shapes.append((name, shape.box))
        if name in label_map:
            index = layout.find_layer(*label_map[name])
            if index is not None:
                for shape in top.shapes(index).each():
                    if shape.is_text():
                        labels.append((name, shape.text.x, shape.text.y, shape.text.string))
    if not gds_shapes:
        failures.append(f"the GDS top cell {args.cell} has no pin shapes")

    labelled = []
    for layer, x, y, text in labels:
        under = [box for name, box in gds_shapes if name == layer and box.contains(db.Point(x, y))]
        if not under:
            where = f"({x * layout.dbu:.3f}, {y * layout.dbu:.3f})"
            failures.append(f"label {text} on {layer} at {where} lies on no pin shape")
        labelled += [(layer, box, text) for box in under]
    direct = collections.defaultdict(set)
    for layer, box, text in labelled:
        direct[(layer, box.left, box.bottom, box.right, box.top)].add(text)
    unlabelled = [(layer, box) for layer, box in gds_shapes
                  if (layer, box.left, box.bottom, box.right, box.top) not in direct]
    # A supply pin carries one label for all its shapes. The grid next to the pin layer joins them in most
    # layouts, and the whole stack down to the cells' rails where it does not.
    lookup = None
    for below in (2, None):
        if not unlabelled:
            break
        lookup = net_names(layout, top, map_layers, sorted({layer for layer, _ in unlabelled}), labelled, below)
        if all(lookup(layer, box) for layer, box in unlabelled):
            break

    gds_named = set()
    for layer, box in gds_shapes:
        key = (layer, box.left, box.bottom, box.right, box.top)
        names = direct.get(key) or lookup(layer, box)
        where = f"{layer} ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}; " \
                f"{box.right * layout.dbu:.3f}, {box.top * layout.dbu:.3f})"
        if not names:
            failures.append(f"GDS pin shape {where} has no label and joins no labelled shape")
        elif len(names) > 1:
            failures.append(f"GDS pin shape {where} carries the labels of {', '.join(sorted(names))}")
        else:
            gds_named.add((next(iter(names)),) + key)

    # Every LEF shape on a GDS pin shape of the same layer with the pin's label, and the reverse
    lef_named = set()
    for (pin, layer), rectangles in lef_shapes.items():
        if layer not in pin_map:
            failures.append(f"pin {pin} is on {layer}, which the stream map has no pin layer for")
        for rectangle in rectangles:
            lef_named.add((pin, layer) + rectangle)
    for pin, layer, *rectangle in sorted(lef_named - gds_named):
        where = ", ".join(f"{value / units:.3f}" for value in rectangle)
        failures.append(f"LEF shape of pin {pin} on {layer} ({where}) has no GDS pin shape with that label")
    for pin, layer, *rectangle in sorted(gds_named - lef_named):
        where = ", ".join(f"{value / units:.3f}" for value in rectangle)
        failures.append(f"GDS pin shape of {pin} on {layer} ({where}) is not in the LEF")

    # Names, directions and uses
    for pin in sorted(set(pins) - {key[0] for key in lef_shapes}):
        failures.append(f"LEF pin {pin} has no shape")
    for pin in sorted({label[3] for label in labels} - set(pins)):
        failures.append(f"GDS label {pin} is no LEF pin")
    supplies = {name: "POWER" for name in args.power}
    supplies.update({name: "GROUND" for name in args.ground})
    for pin, entry in sorted(pins.items()):
        if pin in supplies:
            if entry["use"] != supplies[pin] or entry["direction"] != "INOUT":
                failures.append(f"supply pin {pin} is {entry['direction']} {entry['use']}, "
                                f"not INOUT {supplies[pin]}")
        elif pin not in ports:
            failures.append(f"LEF pin {pin} is no port of the netlist")
        elif entry["direction"] != ports[pin]:
            failures.append(f"LEF pin {pin} is {entry['direction']}, the netlist's port is {ports[pin]}")
    for pin in sorted(set(ports) - set(pins)):
        failures.append(f"netlist port {pin} is missing from the LEF")
    for pin in sorted(set(supplies) - set(pins)):
        failures.append(f"supply pin {pin} is missing from the LEF")

    count = collections.Counter(layer for _, layer, *_ in lef_named)
    print(f"abstract {args.lef} against {args.gds}")
    layers = ", ".join(f"{number} on {layer}" for layer, number in sorted(count.items()))
    print(f"{len(pins)} pins, {len(lef_named)} LEF pin shapes ({layers}), {len(gds_shapes)} GDS pin shapes, "
          f"{len(labels)} labels, {len(unlabelled)} shapes named through their net")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if len(failures) > 40:
        print(f"FAIL: and {len(failures) - 40} more")
    if failures:
        print(f"abstract {args.cell}: {len(failures)} failures")
        return 1
    print(f"abstract {args.cell}: every pin shape matched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
