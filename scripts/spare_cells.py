#!/usr/bin/env python3
"""Holds a level's spare cells in its final layout to the plan."""

import argparse
import collections
import re
import sys

MAX_DISTANCE = 250.0
MAX_SHARE = 0.025
LOAD_LIMIT = 8
LISTED_NETS = 100

# Group contents: master, count and the tie on every input
GROUP = {
    "inv": ("sg13g2_inv_2", 2, "low"),
    "buf": ("sg13g2_buf_4", 1, "low"),
    "nand": ("sg13g2_nand2_1", 2, "high"),
    "nor": ("sg13g2_nor2_1", 2, "low"),
    "aoi": ("sg13g2_a21oi_1", 1, "high"),
    "oai": ("sg13g2_o21ai_1", 1, "high"),
    "mux": ("sg13g2_mux2_1", 1, "low"),
    "xor": ("sg13g2_xor2_1", 1, "low"),
    "flop": ("sg13g2_sdfrbpq_1", 2, "low"),
    "tielo": ("sg13g2_tielo", 1, None),
    "tiehi": ("sg13g2_tiehi", 1, None),
}
TIES = {"low": ("tielo", "L_LO"), "high": ("tiehi", "L_HI")}
FLOP_CONTROLS = ("CLK", "RESET_B")
SPARE_NAME = re.compile(r"spare_(g\d{2,})_([a-z]+)(\d+)")

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TURNED = {"E", "W", "FE", "FW"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA", "ROW",
          "TRACKS", "GCELLGRID"}
SKIPPED = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "PINPROPERTIES",
           "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS", "BEGINEXT"}
COMPONENT_OPTIONS = {"EEQMASTER", "SOURCE", "FIXED", "COVER", "PLACED", "UNPLACED", "MASKSHIFT", "HALO", "ROUTEHALO",
                     "WEIGHT", "REGION", "PROPERTY", "GENERATE", "FOREIGN"}
PIN_OPTIONS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE", "PORT",
               "LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER", "ANTENNAPINPARTIALMETALAREA",
               "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
               "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        found = 0
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            if not size or not kind:
                raise LayoutError(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"\bDIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)), "class": kind.group(1),
                "filler": kind.group(1) == "CORE" and kind.group(2) == "SPACER", "pins": pins,
            }
            found += 1
        if not found:
            raise LayoutError(f"{path}: no macro")
    return macros


class Layout:
    """Components, pins and net connections of a DEF. Routing is read past, not kept."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.uses = {}
        self.scan_names = set()
        with open(path) as source:
            self.read(enumerate(source, 1))

    def error(self, number, message):
        raise LayoutError(f"{self.path}:{number}: {message}")

    def read(self, lines):
        sections = set()
        ended = False
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if words == ["END", "DESIGN"]:
                ended = True
                break
            if keyword in ("COMPONENTS", "PINS", "NETS"):
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    self.error(number, f"cannot parse the {keyword} header: {line.strip()}")
                reader = {"COMPONENTS": self.component, "PINS": self.pin, "NETS": self.net}[keyword]
                count = 0
                for at, tokens in self.statements(lines, keyword):
                    try:
                        reader(tokens)
                    except (IndexError, ValueError):
                        self.error(at, f"cannot parse the {keyword} statement that starts here")
                    count += 1
                if count != int(words[1]):
                    self.error(number, f"{keyword} declares {words[1]} statements and holds {count}")
                sections.add(keyword)
            elif keyword in SKIPPED:
                self.skip(lines, keyword)
            elif keyword in HEADER:
                if words[-1] != ";":
                    self.error(number, f"cannot parse: {line.strip()}")
                self.header(number, words)
            else:
                self.error(number, f"cannot parse: {line.strip()}")
        if not ended:
            raise LayoutError(f"{self.path}: no END DESIGN")
        for keyword in ("COMPONENTS", "PINS", "NETS"):
            if keyword not in sections:
                raise LayoutError(f"{self.path}: no {keyword} section")
        if self.units is None or self.die is None:
            raise LayoutError(f"{self.path}: no UNITS or DIEAREA")

    def header(self, number, words):
        try:
            if words[0] == "DESIGN":
                self.design = words[1]
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise ValueError
                self.units = float(words[3])
            elif words[0] == "DIEAREA":
                if [words[1], words[4], words[5], words[8]] != ["(", ")", "(", ")"]:
                    raise ValueError
                self.die = tuple(float(word) for word in (words[2], words[3], words[6], words[7]))
        except (IndexError, ValueError):
            self.error(number, f"cannot parse: {' '.join(words)}")

    def statements(self, lines, keyword):
        tokens = []
        start = None
        for number, line in lines:
            words = line.split()
            if not words or (not tokens and words[0].startswith("#")):
                continue
            if not tokens and words[0] == "END":
                if words != ["END", keyword]:
                    self.error(number, f"expected END {keyword}: {line.strip()}")
                return
            for word in words:
                if not tokens:
                    if word != "-":
                        self.error(number, f"a {keyword} statement must start with '-': {line.strip()}")
                    start = number
                tokens.append(word)
                if word == ";":
                    yield start, tokens
                    tokens = []
        raise LayoutError(f"{self.path}: no END {keyword}")

    def skip(self, lines, keyword):
        for number, line in lines:
            words = line.split()
            if words == ["END", keyword]:
                return
            if keyword == "SCANCHAINS":
                self.scan_names.update(unescape(word) for word in words if word.startswith("spare_"))
        raise LayoutError(f"{self.path}: no END {keyword}")

    @staticmethod
    def options(tokens, known):
        """Splits '+ KEY ...' options, failing on an unknown key."""
        options = []
        for token in tokens:
            if token == "+":
                options.append([])
            elif not options:
                raise ValueError
            else:
                options[-1].append(token)
        for option in options:
            if not option or option[0] not in known:
                raise ValueError
        return options

    def component(self, tokens):
        name = unescape(tokens[1])
        entry = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
        for option in self.options(tokens[3:-1], COMPONENT_OPTIONS):
            if option[0] in ("PLACED", "FIXED", "COVER"):
                if len(option) != 6 or option[1] != "(" or option[4] != ")" or option[5] not in ORIENTATIONS:
                    raise ValueError
                entry.update(status=option[0], x=int(option[2]) / self.units, y=int(option[3]) / self.units,
                             orient=option[5])
        if name in self.components:
            raise ValueError
        self.components[name] = entry

    def pin(self, tokens):
        entry = {"net": None, "direction": "INPUT", "use": "SIGNAL"}
        for option in self.options(tokens[2:-1], PIN_OPTIONS):
            if option[0] == "NET":
                entry["net"] = unescape(option[1])
            elif option[0] == "DIRECTION":
                entry["direction"] = option[1]
            elif option[0] == "USE":
                entry["use"] = option[1]
        if entry["net"] is None:
            raise ValueError
        self.pins[unescape(tokens[1])] = entry

    def net(self, tokens):
        name = unescape(tokens[1])
        connections = []
        index = 2
        while tokens[index] in ("(", "MUSTJOIN"):
            if tokens[index] == "MUSTJOIN":
                index += 1
            if tokens[index] != "(":
                raise ValueError
            component, pin = tokens[index + 1], tokens[index + 2]
            index += 3
            if tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
                index += 2
            if tokens[index] != ")":
                raise ValueError
            index += 1
            connections.append((unescape(component), unescape(pin)))
        if tokens[index] not in ("+", ";"):
            raise ValueError

        # Routing and the other options are read past, but for the net's use
        use = "SIGNAL"
        for at in range(index, len(tokens) - 1):
            if tokens[at] == "+" and tokens[at + 1] == "USE":
                use = tokens[at + 2]
        if name in self.nets:
            raise ValueError
        self.nets[name] = connections
        self.uses[name] = use


class Check:
    def __init__(self, layout, macros, partition):
        self.layout = layout
        self.macros = macros
        self.level = layout.design or layout.path
        self.failures = []
        for name, component in layout.components.items():
            if component["master"] not in macros:
                raise LayoutError(f"{layout.path}: no LEF for {component['master']} of {name}")
        self.cells = {name for name, component in layout.components.items()
                      if macros[component["master"]]["class"] == "CORE"}
        self.fillers = {name for name in self.cells if self.master(name)["filler"]}
        self.spares = {name for name in self.cells if name.startswith("spare_")}
        self.partitions = sorted((name for name, component in layout.components.items()
                                  if component["master"] == partition), key=lambda name: layout.components[name]["y"])
        self.pin_nets = {}
        for net, connections in layout.nets.items():
            for connection in connections:
                self.pin_nets.setdefault(connection, []).append(net)

    def fail(self, message):
        print(f"FAIL: {message}")
        self.failures.append(message)

    def master(self, name):
        return self.macros[self.layout.components[name]["master"]]

    def box(self, name):
        component = self.layout.components[name]
        macro = self.master(name)
        width, height = macro["width"], macro["height"]
        if component["orient"] in TURNED:
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def area(self, names):
        return sum(self.master(name)["width"] * self.master(name)["height"] for name in names)

    def net_of(self, name, pin):
        nets = self.pin_nets.get((name, pin), [])
        if len(nets) > 1:
            self.fail(f"{name} {pin} is on {len(nets)} nets: {', '.join(sorted(nets))}")
        return nets[0] if nets else None

    def run(self):
        print(f"{self.level}: {self.layout.path}")
        groups = self.groups()
        if not self.spares:
            self.fail("no spare cells")
        complete = {group: members for group, members in groups.items() if self.is_complete(group, members)}
        boxes = {group: self.group_box(members) for group, members in complete.items()}
        self.regions(boxes)
        share = self.share()
        distance = self.distance(boxes)
        self.connections(groups)
        loaded = self.loaded_nets(groups)

        figures = (f"{len(complete)} complete groups of {len(groups)}, {len(self.spares)} spare cells, "
                   f"share {100 * share:.2f}%, distance "
                   f"{'none' if distance is None else f'{distance:.1f} um'}, {loaded} nets at {LOAD_LIMIT} loads or more")
        if self.failures:
            count = len(self.failures)
            print(f"SPARE CELLS FAIL {self.level}: {count} failure{'s' if count > 1 else ''}; {figures}")
        else:
            print(f"SPARE CELLS PASS {self.level}: {figures}")
        return not self.failures

    # Groups and kinds
    def groups(self):
        groups = collections.defaultdict(dict)
        for name in sorted(self.spares):
            match = SPARE_NAME.fullmatch(name)
            if not match:
                self.fail(f"spare cell {name} is not named spare_<group>_<kind><n>")
                continue
            if self.layout.components[name]["status"] not in ("PLACED", "FIXED"):
                self.fail(f"spare cell {name} is not placed")
            group, kind, index = match.groups()
            groups[group][(kind, int(index))] = name
        kinds = collections.Counter()
        for members in groups.values():
            kinds.update(kind for kind, _ in members)
        print(f"spare cells {len(self.spares)} in {len(groups)} groups: "
              + ", ".join(f"{kind} {kinds[kind]}" for kind in GROUP)
              + "".join(f", {kind} {count} (no such kind)" for kind, count in sorted(kinds.items()) if kind not in GROUP))
        return groups

    def is_complete(self, group, members):
        faults = []
        for kind, (master, count, _) in GROUP.items():
            for index in range(count):
                name = members.get((kind, index))
                if name is None:
                    faults.append(f"no {kind}{index}")
                elif self.layout.components[name]["master"] != master:
                    faults.append(f"{kind}{index} is {self.layout.components[name]['master']}, not {master}")
        for kind, index in sorted(members):
            if kind not in GROUP or index >= GROUP[kind][1]:
                faults.append(f"{kind}{index} is not in the plan's group")
        placed = all(self.layout.components[name]["status"] in ("PLACED", "FIXED") for name in members.values())
        counts = collections.Counter(kind for kind, _ in members)
        contents = " ".join(f"{kind} {counts[kind]}" for kind in GROUP)
        if faults or not placed:
            self.fail(f"group {group} is incomplete ({contents}): {'; '.join(faults) or 'not placed'}")
            return False
        x0, y0, x1, y1 = self.group_box(members)
        print(f"group {group} complete: {contents}, box {x0:.1f} {y0:.1f} to {x1:.1f} {y1:.1f} um")
        return True

    def group_box(self, members):
        boxes = [self.box(name) for name in members.values()]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    # Regions: the partition's core, or the top's column east of the partitions and strip west of them
    def regions(self, boxes):
        if not self.partitions:
            print(f"region core: {len(boxes)} groups")
            if not boxes:
                self.fail("the core holds no complete group")
            return
        partition_boxes = {name: self.box(name) for name in self.partitions}
        west = min(box[0] for box in partition_boxes.values())
        east = max(box[2] for box in partition_boxes.values())
        column, strip = [], []
        for group, box in sorted(boxes.items()):
            x = (box[0] + box[2]) / 2
            if box[2] <= west:
                strip.append(group)
            elif box[0] >= east:
                column.append(group)
            else:
                self.fail(f"group {group} at x {x:.1f} um is neither west of the partitions ({west:.1f} um) "
                          f"nor east of them ({east:.1f} um)")
        print(f"region column (x above {east:.1f} um): {len(column)} groups")
        print(f"region strip (x below {west:.1f} um): {len(strip)} groups")
        for region, members in (("column", column), ("strip", strip)):
            if not members:
                self.fail(f"the {region} holds no complete group")
        for name, partition in partition_boxes.items():
            stretch = [group for group in strip if partition[1] <= (boxes[group][1] + boxes[group][3]) / 2 < partition[3]]
            print(f"strip stretch of {name} (y {partition[1]:.1f} to {partition[3]:.1f} um): {len(stretch)} groups"
                  + (f" ({', '.join(stretch)})" if stretch else ""))
            if len(stretch) < 2:
                self.fail(f"the strip's stretch of {name} holds {len(stretch)} complete groups, fewer than two")

    # Spare area against the level's standard cells, fillers excluded
    def share(self):
        spare_area = self.area(self.spares)
        cell_area = self.area(self.cells - self.fillers)
        share = spare_area / cell_area if cell_area else 0.0
        print(f"spare area {spare_area:.1f} um2 of {cell_area:.1f} um2 standard-cell area (fillers excluded): "
              f"{100 * share:.2f}%, bar {100 * MAX_SHARE:.1f}%")
        if share > MAX_SHARE:
            self.fail(f"spare share {100 * share:.2f}% is over {100 * MAX_SHARE:.1f}%")
        return share

    # Farthest cell centre from the bounding box of its nearest complete group
    def distance(self, boxes):
        if not boxes:
            self.fail(f"distance: no complete group, so no cell is within {MAX_DISTANCE:.0f} um of one")
            return None
        worst, worst_cell, worst_group = -1.0, None, None
        unplaced = 0
        items = list(boxes.items())
        for name in sorted(self.cells - self.fillers - self.spares):
            if self.layout.components[name]["status"] is None:
                unplaced += 1
                continue
            x0, y0, x1, y1 = self.box(name)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            nearest, nearest_group = None, None
            for group, (gx0, gy0, gx1, gy1) in items:
                gap = max(gx0 - x, 0.0, x - gx1) + max(gy0 - y, 0.0, y - gy1)
                if nearest is None or gap < nearest:
                    nearest, nearest_group = gap, group
            if nearest > worst:
                worst, worst_cell, worst_group = nearest, name, nearest_group
        if unplaced:
            self.fail(f"{unplaced} standard cells are not placed")
        if worst_cell is None:
            print("distance: no placed standard cell")
            return None
        x0, y0, x1, y1 = self.box(worst_cell)
        print(f"distance: {worst:.1f} um from {worst_cell} ({self.layout.components[worst_cell]['master']}, centre "
              f"{(x0 + x1) / 2:.1f} {(y0 + y1) / 2:.1f} um) to group {worst_group}, bar {MAX_DISTANCE:.0f} um")
        if worst > MAX_DISTANCE:
            self.fail(f"distance {worst:.1f} um from {worst_cell} to the nearest complete group is over "
                      f"{MAX_DISTANCE:.0f} um")
        return worst

    # Ties, unloaded outputs and nets that touch a spare
    def connections(self, groups):
        ties = {}
        for group, members in groups.items():
            for side, (kind, pin) in TIES.items():
                name = members.get((kind, 0))
                net = self.net_of(name, pin) if name else None
                ties[(group, side)] = net
                if name and net is None:
                    self.fail(f"{name} {pin} drives no net")
                elif net and net != f"spare_{group}_{side}":
                    self.fail(f"tie net {net} of group {group} is not named spare_{group}_{side}")
        tie_nets = {net: key for key, net in ties.items() if net}

        inputs = outputs = loaded = tied = 0
        flops = flops_tied = flops_off_chain = 0
        for group, members in sorted(groups.items()):
            for (kind, _), name in sorted(members.items()):
                if kind not in GROUP:
                    continue
                side = GROUP[kind][2]
                expected = ties[(group, side)] if side else None
                pin_faults = set()
                for pin, direction in sorted(self.master(name)["pins"].items()):
                    if direction == "INPUT":
                        inputs += 1
                        net = self.net_of(name, pin)
                        if net is None:
                            self.fail(f"spare input {name} {pin} is on no net")
                        elif expected is not None and net == expected:
                            tied += 1
                            continue
                        elif net in tie_nets:
                            owner, owner_side = tie_nets[net]
                            self.fail(f"spare input {name} {pin} is on {net}, the {owner_side} tie of group {owner}, "
                                      f"not the {side} tie of group {group}")
                        else:
                            self.fail(f"spare input {name} {pin} is on {net}, not on a tie of its group")
                        pin_faults.add(pin)
                    elif direction == "OUTPUT" and kind not in ("tielo", "tiehi"):
                        outputs += 1
                        net = self.net_of(name, pin)
                        others = [c for c in self.layout.nets[net] if c != (name, pin)] if net else []
                        if others:
                            self.fail(f"spare output {name} {pin} drives {net}, with {len(others)} other pins")
                            loaded += 1
                            pin_faults.add(pin)
                if kind == "flop":
                    flops += 1
                    if not pin_faults & set(FLOP_CONTROLS):
                        flops_tied += 1
                    if not pin_faults and name not in self.layout.scan_names:
                        flops_off_chain += 1
                    if name in self.layout.scan_names:
                        self.fail(f"spare flop {name} is in the layout's scan chains")
        print(f"spare inputs {inputs}: {tied} on their group's own tie")
        print(f"spare outputs {outputs}: {outputs - loaded} unconnected or on a net of their own")
        print(f"spare flops {flops}: CLK and RESET_B on their group's low tie {flops_tied}, "
              f"on no scan chain {flops_off_chain}")

        # Every net that reaches a spare must be its own group's tie or its own unloaded output
        touching = 0
        for net, connections in sorted(self.layout.nets.items()):
            spare_pins = [c for c in connections if c[0].startswith("spare_")]
            if not spare_pins:
                continue
            if net in tie_nets:
                group, side = tie_nets[net]
                tie_cell, tie_pin = TIES[side]
                allowed = {(f"spare_{group}_{tie_cell}0", tie_pin)}
                for (kind, _), name in groups[group].items():
                    if kind in GROUP and GROUP[kind][2] == side:
                        allowed.update((name, pin) for pin, direction in self.master(name)["pins"].items()
                                       if direction == "INPUT")
                strangers = [c for c in connections if c not in allowed]
                if strangers:
                    touching += 1
                    self.fail(f"tie net {net} also reaches {', '.join(' '.join(c) for c in strangers[:5])}"
                              + (f" and {len(strangers) - 5} more" if len(strangers) > 5 else ""))
            elif len(connections) > 1:
                touching += 1
                self.fail(f"functional net {net} touches spare pins "
                          f"{', '.join(' '.join(c) for c in spare_pins[:5])}")
        print(f"functional nets that touch a spare: {touching}")

    # Nets at the library's load limit, but for the spares' own ties
    def loaded_nets(self, groups):
        exempt = set()
        for group, members in groups.items():
            for side, (kind, pin) in TIES.items():
                name = members.get((kind, 0))
                exempt.update(self.pin_nets.get((name, pin), []) if name else [])
        loaded = []
        counted = largest = 0
        for net, connections in self.layout.nets.items():
            if self.layout.uses[net] in ("POWER", "GROUND") or net in exempt:
                continue
            counted += 1
            sinks = 0
            for component, pin in connections:
                if component == "*":
                    continue
                if component == "PIN":
                    if pin not in self.layout.pins:
                        raise LayoutError(f"{self.layout.path}: net {net} names port {pin}, which PINS lacks")
                    sinks += self.layout.pins[pin]["direction"] == "OUTPUT"
                    continue
                if component not in self.layout.components:
                    raise LayoutError(f"{self.layout.path}: net {net} names component {component}, "
                                      "which COMPONENTS lacks")
                direction = self.master(component)["pins"].get(pin)
                if direction is None:
                    raise LayoutError(f"{self.layout.path}: net {net} names pin {pin} of {component}, which "
                                      f"{self.layout.components[component]['master']} lacks")
                sinks += direction == "INPUT"
            largest = max(largest, sinks)
            if sinks >= LOAD_LIMIT:
                loaded.append((sinks, net))
        loaded.sort(key=lambda item: (-item[0], item[1]))
        print(f"nets at {LOAD_LIMIT} loads or more: {len(loaded)} of {counted} counted "
              f"({len(exempt)} spare tie nets exempt), largest load count {largest}, bar 0")
        for sinks, net in loaded[:LISTED_NETS]:
            print(f"  {net}: {sinks} loads")
        if len(loaded) > LISTED_NETS:
            print(f"  and {len(loaded) - LISTED_NETS} more")
        if loaded:
            self.fail(f"{len(loaded)} nets drive {LOAD_LIMIT} loads or more")
        return len(loaded)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the level's final DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell, SRAM or partition LEF")
    parser.add_argument("--partition", default="ginan_antenna", help="master of the top's partitions")
    args = parser.parse_args()
    try:
        macros = read_lef(args.lef)
        layout = Layout(args.layout)
        passed = Check(layout, macros, args.partition).run()
    except (OSError, LayoutError) as error:
        print(f"FAIL: {error}")
        print(f"SPARE CELLS FAIL {args.layout}: the layout or a LEF could not be read")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
