"""Picture of a placed level with its spare groups marked, drawn by KLayout from the DEF's components.

Macros are dark, standard cells grey and spare cells red, and each spare group gets a red frame grown by a margin
so that it shows at the picture's scale.
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=10.0, help="frame around a group, um")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("level")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "cell", "spare", "frame"])}

    units = 1000
    groups = {}
    spares = 0
    with open(args.def_file) as handle:
        section = None
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                scale = 1000 / units
                die = db.Box(numbers[0] * scale, numbers[1] * scale, numbers[-2] * scale, numbers[-1] * scale)
                top.shapes(layers["die"]).insert(db.Region(die.enlarged(2000, 2000)) - db.Region(die))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif section == "components":
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orientation = match.groups()
                if master not in sizes:
                    raise SystemExit(f"spare_picture: no LEF size for {master}")
                width, height = sizes[master]
                if orientation in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                x0 = int(x) * 1000 // units
                y0 = int(y) * 1000 // units
                box = db.Box(x0, y0, x0 + round(width * 1000), y0 + round(height * 1000))
                group = re.match(r"spare_(g\d+)_", name)
                if group:
                    spares += 1
                    top.shapes(layers["spare"]).insert(box)
                    groups[group.group(1)] = groups.get(group.group(1), db.Box()) + box
                elif width * height > 1000:
                    top.shapes(layers["macro"]).insert(box)
                elif not master.startswith("sg13g2_fill"):
                    top.shapes(layers["cell"]).insert(box)
    if spares == 0:
        raise SystemExit(f"spare_picture: {args.def_file} has no spare cells")

    margin = round(args.margin * 1000)
    for box in groups.values():
        frame = db.Region(box.enlarged(margin, margin)) - db.Region(box.enlarged(margin // 2, margin // 2))
        top.shapes(layers["frame"]).insert(frame)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = {"die": 0x808080, "macro": 0x203a60, "cell": 0x909090, "spare": 0xff2020, "frame": 0xff2020}
    for name, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {len(groups)} spare groups, {spares} spare cells marked")


if __name__ == "__main__":
    main()
