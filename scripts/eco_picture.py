"""Picture of a metal-only ECO's region, drawn by KLayout from the ECO'd DEF and the DEF that it started from.

The changed nets are those whose connections differ between the two DEFs. Their wires are drawn in a colour per
layer over the placement, with the used spares labelled and the other nets' wires faint.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
ROTATED = ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_COLOURS = [0x40a0ff, 0xff4040, 0x40ff40, 0xffa020, 0xff40ff, 0x40ffff, 0xffffff]


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_spares(path):
    used = []
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "cell":
                used.append(words[1])
            elif words and words[0] != "net":
                raise SystemExit(f"eco_picture: {path}: unparsed line: {line.strip()}")
    if not used:
        raise SystemExit(f"eco_picture: {path} lists no used spare")
    return used


def read_def(path, sizes=None):
    """Connections and wire statements of every net; with sizes, also the components' boxes in nm."""
    units = 1000
    design = None
    boxes = {}
    masters = {}
    connections = {}
    wires = {}
    section = None
    header = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DESIGN":
                    design = words[1]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END":
                if words[1] == "NETS":
                    break
                section = None
                continue

            if section == "COMPONENTS" and sizes is not None:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orientation = match.groups()
                if master not in sizes:
                    raise SystemExit(f"eco_picture: no LEF size for {master}")
                width, height = sizes[master]
                if orientation in ROTATED:
                    width, height = height, width
                x0 = int(x) * 1000 // units
                y0 = int(y) * 1000 // units
                boxes[name] = db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
                masters[name] = master
            elif section == "PINS" and sizes is not None:
                if words[0] == "-":
                    pin = words[1]
                match = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match and ("PIN", pin) not in boxes:
                    x0 = int(match.group(1)) * 1000 // units
                    y0 = int(match.group(2)) * 1000 // units
                    boxes[("PIN", pin)] = db.Box(x0 - 1000, y0 - 1000, x0 + 1000, y0 + 1000)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    connections[net] = set()
                    wires[net] = []
                    header = True
                if words[0] in ("NEW", "+") and words[0:2] != ["+", "USE"]:
                    header = False
                if header:
                    connections[net].update(CONNECTION.findall(line.split("+")[0]))
                    if "+" in line:
                        header = False
                elif sizes is not None:
                    wires[net].append(line)
    return design, units, boxes, masters, connections, wires


def segments(lines, units):
    """Layer and points (nm) of every routed segment with two or more points."""
    for line in lines:
        words = line.split()
        if words[0] == "+":
            words = words[1:]
        if words[0] not in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD") or len(words) < 2:
            continue
        layer = words[1]
        points = []
        x = y = None
        for match in POINT.finditer(line.split("RECT")[0]):
            x = x if match.group(1) == "*" else int(match.group(1)) * 1000 // units
            y = y if match.group(2) == "*" else int(match.group(2)) * 1000 // units
            points.append(db.Point(x, y))
        if len(points) >= 2:
            yield layer, points


def outline(box):
    return db.Path([box.p1, db.Point(box.left, box.top), box.p2, db.Point(box.right, box.bottom), box.p1], 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco_def")
    parser.add_argument("start_def")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="the ECO's list of used spares")
    parser.add_argument("--margin", type=float, default=10.0, help="around the region, um")
    parser.add_argument("--width", type=int, default=500)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    used = read_spares(args.spares)
    design, units, boxes, masters, connections, wires = read_def(args.eco_def, sizes)
    start_connections = read_def(args.start_def)[4]
    missing = [name for name in used if name not in boxes]
    if missing:
        raise SystemExit(f"eco_picture: used spares not in {args.eco_def}: {' '.join(missing)}")

    # Changed nets and the window
    changed = sorted(net for net in set(connections) | set(start_connections)
                     if connections.get(net) != start_connections.get(net))
    if not changed:
        raise SystemExit(f"eco_picture: no net changed between {args.start_def} and {args.eco_def}")
    window = db.Box()
    for name in used:
        window += boxes[name]
    for net in changed:
        for instance, pin in connections.get(net, set()) | start_connections.get(net, set()):
            key = ("PIN", pin) if instance == "PIN" else instance
            if key not in boxes:
                raise SystemExit(f"eco_picture: net {net} connects to {instance}, which has no place")
            window += boxes[key]
    margin = round(args.margin * 1000)
    window = window.enlarged(margin, margin)

    # The region is drawn on the left. On the right, the used spares and the moved pin farthest from them are
    # magnified to the region's width, with their labels in a column.
    label_pixels = 115
    gap_pixels = 12
    pixel = 2 * window.width() / (args.width - label_pixels - gap_pixels)
    gap = round(gap_pixels * pixel)
    pitch = round(14 * pixel)
    text_size = 7.5 * pixel
    spares_box = db.Box()
    for name in used:
        spares_box += boxes[name]
    source = spares_box.enlarged(2000, 2000)
    magnification = window.width() / source.width()
    moved = sorted({(instance, pin) for net in changed
                    for instance, pin in connections.get(net, set()) ^ start_connections.get(net, set())
                    if instance not in used and instance != "PIN"})
    centre = spares_box.center()
    far = max(moved, key=lambda item: boxes[item[0]].center().sq_distance(centre), default=None)
    far_source = None
    if far and not source.overlaps(boxes[far[0]]):
        far_source = source.moved(boxes[far[0]].center() - source.center())

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("region")
    styles = {"macro": (0x203a60, 1, 0), "cell": (0x505050, 1, 0), "spare": (0xa03838, 1, 0),
              "faint": (0x283040, 1, 0), "tapped": (0xffffff, 1, 1), "used": (0xffff00, 1, 0)}
    styles.update({metal: (colour, 3, 0) for metal, colour in zip(METALS, METAL_COLOURS)})
    styles.update({"frame": (0xffff00, 1, 0), "text": (0xffffff, 1, 0)})
    layers = {name: layout.layer(number, 0) for number, name in enumerate(styles)}

    # Cells
    tapped = {instance for net in changed for instance, pin in connections.get(net, set())}
    for name, box in boxes.items():
        if isinstance(name, tuple) or not box.overlaps(window):
            continue
        if name in used:
            top.shapes(layers["used"]).insert(box)
            continue
        if name.startswith("spare_"):
            top.shapes(layers["spare"]).insert(box & window)
        elif box.width() * box.height() > 1e9:
            top.shapes(layers["macro"]).insert(box & window)
        elif not masters[name].startswith("sg13g2_fill"):
            top.shapes(layers["cell"]).insert(box & window)
        if name in tapped:
            top.shapes(layers["tapped"]).insert(box.enlarged(300, 300) & window)

    # Wires are drawn as lines a few pixels wide, because their own width is below a pixel at this scale
    changed_set = set(changed)
    edges = {name: db.Edges() for name in ["faint"] + METALS}
    for net, lines in wires.items():
        for layer, points in segments(lines, units):
            if net not in changed_set:
                layer = "faint"
            elif layer not in edges:
                continue
            for first, second in zip(points, points[1:]):
                edges[layer].insert(db.Edge(first, second))
    edges = {name: wire & db.Region(window) for name, wire in edges.items()}
    wire_count = sum(wire.count() for name, wire in edges.items() if name != "faint")
    if wire_count == 0:
        raise SystemExit(f"eco_picture: the changed nets have no wires in {args.eco_def}")
    for name, wire in edges.items():
        top.shapes(layers[name]).insert(wire)

    # Panels
    def draw_panel(source, labels, title):
        height = round(max(source.height() * magnification, len(labels) * pitch) + 2 * pitch)
        panel_top = max(window.bottom + height, min(window.top, source.center().y + height // 2))
        panel = db.Box(window.right + gap, panel_top - height,
                       window.right + gap + window.width() + round(label_pixels * pixel), panel_top)
        zoom = db.ICplxTrans(magnification, 0, False, panel.left - magnification * source.left,
                             panel.top - 1.5 * pitch - magnification * source.top)
        clip = db.Region(source)
        for name in styles:
            shapes = top.shapes(layers[name])
            if name in edges:
                shapes.insert((edges[name] & clip).transformed(zoom))
            elif not shapes.is_empty() and name != "frame":
                shapes.insert((db.Region(shapes) & clip).transformed(zoom))
        top.shapes(layers["frame"]).insert(outline(source))
        top.shapes(layers["frame"]).insert(outline(panel))
        column = panel.right - round((label_pixels - 8) * pixel)
        row = round(panel.top - 1.5 * pitch - (source.height() * magnification - (len(labels) - 1) * pitch) / 2)
        for text, box in sorted(labels, key=lambda item: -item[1].center().y):
            top.shapes(layers["used"]).insert(db.Text(text, db.Trans(db.Point(column, row - pitch // 3)),
                                                      text_size, -1))
            leader = [box.transformed(zoom).center(), db.Point(column - round(2 * pixel), row)]
            top.shapes(layers["frame"]).insert(db.Path(leader, 0))
            row -= pitch
        title = f"{title}, magnified {magnification:.0f}x"
        top.shapes(layers["used"]).insert(db.Text(title, db.Trans(db.Point(panel.left + round(5 * pixel),
                                                                            panel.top - pitch)), text_size, -1))
        return panel

    panel = draw_panel(source, [(name, boxes[name]) for name in used], "used spares")
    panels = panel
    if far_source:
        labels = [(f"{instance} {pin}", boxes[instance]) for instance, pin in moved
                  if boxes[instance].inside(far_source)]
        panels += draw_panel(far_source, labels, "moved pins")

    # Legend, below the panel
    shown = [metal for metal in METALS if not edges[metal].is_empty()]
    legend = [(f"{design}: nets changed by the ECO ({len(changed)})", "text"), ("", None),
              ("used spare", "used"), ("free spare", "spare"), ("cell on a changed net", "text"), ("", None)]
    legend += [(f"wires on {metal}", metal) for metal in shown] + [("other wires", "faint")]
    y = panel.bottom - 2 * pitch
    for words, name in legend:
        if name:
            top.shapes(layers[name]).insert(db.Text(words, db.Trans(db.Point(panel.left + round(5 * pixel), y)),
                                                    text_size, -1))
        y -= pitch

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    for name, (colour, width, dither) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layers[name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    picture = window + panels
    view.zoom_box(db.DBox(picture.left / 1000, picture.bottom / 1000, picture.right / 1000, picture.top / 1000))
    height = max(1, round(args.width * picture.height() / picture.width()))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {len(changed)} changed nets, {wire_count} of their segments, {len(used)} used spares, "
          f"window {window.width() / 1000:.0f} x {window.height() / 1000:.0f} um")


if __name__ == "__main__":
    main()
