#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets."""

import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

# Placed utilization may exceed the starting figure by what placement's repairs add, and fall short by rounding
PLACED_BELOW = 0.02
PLACED_ABOVE = 0.08
START_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.1
MAX_CHANNEL = 40.0

# DEF orientations: MX is FS and R270 is E
R0 = "N"
MX = "FS"
R270 = "E"

SUBCARRIER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
DELAY_LINE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
REORDER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
LIST = "RM_IHPSG13_1P_256x48_c2_bm_bist"
PARTITION = "ginan_antenna"
SPARE_CELL = re.compile(r"spare_(g\d+)_[a-z]+\d+$")
SPARE_FLOP = re.compile(r"spare_(g\d+)_flop\d+$")


def tcl_words(text):
    """Splits a Tcl list into words, keeping braced groups whole."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_settings(*paths):
    settings = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^set (\w+)\s+(\{[^\n]*\}$|\{.*?^\}|\S+)", text, re.M | re.S):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            macros[match.group(1)] = {
                "width": float(size.group(1)), "height": float(size.group(2)),
                "block": kind.group(1) == "BLOCK", "pins": pins,
                "filler": bool(re.search(r"CLASS\s+CORE\s+SPACER\b", body)),
            }
    return macros


class Def:
    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            entry = {"master": words[1], "status": None, "x": 0.0, "y": 0.0, "orient": R0}
            for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                if status in words:
                    at = words.index(status)
                    entry.update(status=status, x=float(words[at + 2]) / self.units,
                                 y=float(words[at + 3]) / self.units, orient=words[at + 5])
            self.components[self.name(words[0])] = entry
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            entry = {"net": words[words.index("NET") + 1], "use": "SIGNAL", "layer": None, "x": None, "y": None}
            if "USE" in words:
                entry["use"] = words[words.index("USE") + 1]
            if "LAYER" in words:
                entry["layer"] = words[words.index("LAYER") + 1]
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    at = words.index(status)
                    entry.update(x=float(words[at + 2]) / self.units, y=float(words[at + 3]) / self.units)
            self.pins[words[0]] = entry
        self.nets = {}
        # A routed net's wiring follows its connections, after the first option
        for statement in self.section(text, "NETS"):
            words = statement.split()
            connections = re.findall(r"\( (\S+) (\S+)[^)]*\)", re.split(r"\s\+\s", statement, maxsplit=1)[0])
            self.nets[self.name(words[0])] = [(self.name(a), b) for a, b in connections]
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            match = re.search(r"PLACEMENT.*RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            if match:
                self.blockages.append(tuple(float(v) / self.units for v in match.groups()))
        self.regions = {}
        for statement in self.section(text, "REGIONS"):
            words = statement.split()
            boxes = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            self.regions[words[0]] = [tuple(float(v) / self.units for v in box) for box in boxes]
        self.groups = {}
        for statement in self.section(text, "GROUPS"):
            words = statement.split("+")[0].split()
            self.groups[words[0]] = {self.name(word) for word in words[1:]}

    @staticmethod
    def name(word):
        return word.replace("\\", "")

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip()[1:].strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Check:
    def __init__(self, block, placed, start, lefs, outline=None):
        self.block = block
        self.failures = []
        root = pathlib.Path(__file__).resolve().parent.parent
        outline = outline or pathlib.Path(placed).parent.parent / "outline.tcl"
        self.settings = read_settings(root / "flow" / block / "setup.tcl", outline)
        self.limits = tomllib.loads((root / "signoff" / f"{block}.limits.toml").read_text())
        self.macros = read_lef(lefs)
        self.placed = placed
        self.layout = Def(placed)
        self.start = Def(start) if start else None

    def number(self, name):
        return float(self.settings[name])

    def expect(self, condition, message):
        print(("ok    " if condition else "FAIL  ") + message)
        if not condition:
            self.failures.append(message)

    def box(self, name, layout=None):
        layout = layout or self.layout
        component = layout.components[name]
        macro = self.macros[component["master"]]
        width, height = macro["width"], macro["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    # Fillers of a final layout are neither placed logic nor intruders
    def cells(self, layout):
        return [name for name, c in layout.components.items()
                if not self.macros[c["master"]]["block"] and not self.macros[c["master"]]["filler"]]

    def blocks(self, master):
        return sorted(name for name, c in self.layout.components.items() if c["master"] == master)

    def core(self, margin):
        x0, y0, x1, y1 = self.layout.die
        mx, my = self.number(margin + "_x"), self.number(margin + "_y")
        return x0 + mx, y0 + my, x1 - mx, y1 - my

    # Utilization over the free area, as the outline counts it. The floorplan's cells have no place yet.
    def utilization(self, layout, free, inside):
        area = 0.0
        for name in self.cells(layout):
            component = layout.components[name]
            macro = self.macros[component["master"]]
            x = component["x"] + macro["width"] / 2
            y = component["y"] + macro["height"] / 2
            if component["status"] is None or inside(x, y):
                area += macro["width"] * macro["height"]
        return area / free

    # The outline is frozen, so later RTL leaves its own fill in it (fill, from the outline), which may lie under the
    # specification's target but never over it.
    def check_utilization(self, target, free, inside, fill):
        low = min(target, fill)
        placed = self.utilization(self.layout, free, inside)
        self.expect(low - PLACED_BELOW <= placed <= target + PLACED_ABOVE,
                    f"placed utilization {placed:.3f} within {low - PLACED_BELOW:.2f} to {target + PLACED_ABOVE:.2f}")
        if self.start:
            start = self.utilization(self.start, free, inside)
            self.expect(abs(start - fill) <= START_TOLERANCE and start <= target + START_TOLERANCE,
                        f"starting utilization {start:.3f} within {START_TOLERANCE} of the frozen outline's {fill:.3f}"
                        f" and at most {target + START_TOLERANCE:.2f}")
            if start < target - START_TOLERANCE:
                print(f"NOTE  starting utilization {start:.3f} is under the target of {target:.2f}, since the outline is"
                      f" frozen and the cells of this RTL take less")

    def halo_box(self, name, halo):
        x0, y0, x1, y1 = self.box(name)
        return (x0 - halo, y0 - halo, x1 + halo, y1 + halo)

    def cells_in(self, area):
        found = []
        for name in self.cells(self.layout):
            x0, y0, x1, y1 = self.box(name)
            if x0 < area[2] and x1 > area[0] and y0 < area[3] and y1 > area[1]:
                found.append(name)
        return found

    def side(self, pin):
        x0, y0, x1, y1 = self.layout.die
        distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
        return min(distances, key=distances.get)

    def check_sides(self, sides):
        wrong = []
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            expected = next((side for patterns, side in sides if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
            if pin["x"] is None or self.side(pin) != expected:
                wrong.append(name)
        self.expect(not wrong, f"every signal pin on its edge ({len(wrong)} not: {' '.join(wrong[:5])})")

    def check_layers(self):
        routing = self.limits.get("routing", {})
        top_layer = routing.get("top_layer")
        self.expect(self.settings.get("max_routing_layer") == top_layer,
                    f"routing layers {self.settings.get('min_routing_layer')} to {self.settings.get('max_routing_layer')}, "
                    f"topmost as the limits' {top_layer}")
        supply = {pin["layer"] for pin in self.layout.pins.values() if pin["use"] in ("POWER", "GROUND")}
        self.expect(supply == {routing.get("top_supply_layer")}, f"supply pins on {' '.join(sorted(supply)) or 'no layer'}")
        signal_layers = {pin["layer"] for pin in self.layout.pins.values() if pin["use"] not in ("POWER", "GROUND")}
        stack = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        self.expect(all(layer in stack and stack.index(layer) <= stack.index(top_layer) for layer in signal_layers),
                    f"signal pins on {' '.join(sorted(signal_layers))}")

    # Scan chains, traced from each scan input through buffers to the next flop's scan data pin
    def index_nets(self):
        self.pin_nets = {}
        self.component_pins = {}
        for net, connections in self.layout.nets.items():
            for owner, pin in connections:
                self.pin_nets[(owner, pin)] = net
                self.component_pins.setdefault(owner, []).append((pin, net))

    def direction(self, component, pin):
        return self.macros[self.layout.components[component]["master"]]["pins"].get(pin)

    def loads(self, net):
        """Input pins and ports that a net reaches, through buffers and inverters."""
        reached = []
        nets = [net]
        seen = set()
        while nets:
            current = nets.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.layout.nets.get(current, []):
                if owner == "PIN":
                    reached.append((owner, pin))
                elif self.direction(owner, pin) == "INPUT":
                    if re.search(r"_(buf_\d+|inv_\d+|dlygate\w+)$", self.layout.components[owner]["master"]):
                        nets += [n for p, n in self.component_pins[owner] if self.direction(owner, p) == "OUTPUT"]
                    else:
                        reached.append((owner, pin))
        return reached

    def clock_source(self, flop):
        net = self.pin_nets.get((flop, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            drivers = [(owner, pin) for owner, pin in self.layout.nets[net]
                       if owner == "PIN" or self.direction(owner, pin) == "OUTPUT"]
            if not drivers:
                return None
            owner, pin = drivers[0]
            if owner == "PIN":
                return pin
            net = self.pin_nets.get((owner, "CLK")) or self.pin_nets.get((owner, "A"))
        return None

    def untied_spare(self, flop):
        """Why a flop named as a spare is not set apart, or None when every input is on its group's low tie."""
        group = SPARE_FLOP.match(flop).group(1)
        tie = f"spare_{group}_low"
        drivers = [(owner, pin) for owner, pin in self.layout.nets.get(tie, [])
                   if owner == "PIN" or self.direction(owner, pin) != "INPUT"]
        if drivers != [(f"spare_{group}_tielo0", "L_LO")]:
            return f"{tie} is not driven by spare_{group}_tielo0/L_LO alone"
        master = self.layout.components[flop]["master"]
        for pin, direction in self.macros[master]["pins"].items():
            if direction == "INPUT" and self.pin_nets.get((flop, pin)) != tie:
                return f"{pin} on {self.pin_nets.get((flop, pin)) or 'no net'}, not {tie}"
        return None

    def trace_chains(self):
        """Each chain's clock, scan ports, flops in order from its scan input, and the scan output reached."""
        traced = []
        for clock, scan_ins, scan_outs, _edge in [tcl_words(chain) for chain in tcl_words(self.settings["scan_chains"])]:
            for scan_in, scan_out in zip(tcl_words(scan_ins), tcl_words(scan_outs)):
                order = []
                ending = None
                net = self.layout.pins[scan_in]["net"]
                while net is not None:
                    loads = self.loads(net)
                    outputs = [pin for owner, pin in loads if owner == "PIN" and pin.startswith("scan_out")]
                    followers = [owner for owner, pin in loads if pin == "SCD"]
                    if outputs:
                        ending = outputs[0]
                        break
                    if len(followers) != 1 or followers[0] in order:
                        break
                    order.append(followers[0])
                    net = self.pin_nets.get((followers[0], "Q"))
                traced.append((clock, scan_in, scan_out, order, ending))
        return traced

    def check_chains(self):
        self.index_nets()
        first_stage = self.settings["first_stage_pattern"]
        flops = {name for name, c in self.layout.components.items()
                 if "SCD" in self.macros.get(c["master"], {}).get("pins", {})}
        stitched = set()
        ports = []
        for clock, scan_in, scan_out, order, ending in self.trace_chains():
            ports.append(scan_in)
            stitched.update(order)
            clocks = {self.clock_source(flop) for flop in order}
            self.expect(ending == scan_out and bool(order), f"chain {scan_in} reaches {ending} through {len(order)} flops")
            self.expect(clocks == {clock}, f"chain {scan_in} clocked by {' '.join(sorted(map(str, clocks)))} alone")
            last = order[-1] if order else "nothing"
            self.expect(bool(order) and not fnmatch.fnmatchcase(last, first_stage),
                        f"chain {scan_in} ends on {last}, no synchronizer's first stage")
        self.expect(len(ports) == len(set(ports)) and len(ports) > 0, f"{len(ports)} chains as set")

        # Spare flops are on no chain until an ECO uses them, and are set apart while their inputs are tied
        set_apart = set()
        for flop in sorted(flops - stitched):
            if SPARE_FLOP.match(flop):
                reason = self.untied_spare(flop)
                if reason is None:
                    set_apart.add(flop)
                else:
                    print(f"      {flop} is named as a spare flop but not set apart: {reason}")
        print(f"set apart {len(set_apart)} spare flops (spare_*, on their group's ties)")
        missing = flops - stitched - set_apart
        example = f", such as {min(missing)}" if missing else ""
        self.expect(not missing, f"every scan flop in a chain but the spares set apart ({len(missing)} not{example}, "
                                 f"{len(flops)} in all)")

    def write_bypass(self, target):
        """Copy of the placed DEF in which the first chain bypasses its middle flop, which then shifts into itself."""
        self.index_nets()
        _, scan_in, _, order, _ = self.trace_chains()[0]
        if len(order) < 3:
            sys.exit(f"check_floorplan: chain {scan_in} has {len(order)} flops, too few to bypass one")
        middle, following = order[len(order) // 2], order[len(order) // 2 + 1]
        moves = [(following, self.pin_nets[(following, "SCD")], self.pin_nets[(middle, "SCD")]),
                 (middle, self.pin_nets[(middle, "SCD")], self.pin_nets[(middle, "Q")])]
        text = pathlib.Path(self.placed).read_text()
        start = text.index("\nNETS ")
        end = text.index("\nEND NETS", start)
        nets = text[start:end]
        for flop, old_net, new_net in moves:
            pin = rf" \( {def_pattern(flop)} SCD \)"
            found = re.search(rf"^ *- {def_pattern(old_net)}( .*?);", nets, re.M | re.S)
            connection = re.search(pin, found.group(1)) if found else None
            if connection is None:
                sys.exit(f"check_floorplan: {flop} SCD not found on net {old_net}")
            body = found.group(1)[:connection.start()] + found.group(1)[connection.end():]
            nets = nets[:found.start(1)] + body + nets[found.end(1):]
            found = re.search(rf"^ *- {def_pattern(new_net)} ", nets, re.M)
            if found is None:
                sys.exit(f"check_floorplan: net {new_net} not found")
            nets = nets[:found.end()] + connection.group(0).lstrip() + " " + nets[found.end():]
        pathlib.Path(target).write_text(text[:start] + nets + text[end:])
        print(f"chain {scan_in} bypasses {middle}, which shifts into itself, written to {target}")

    def partition(self):
        halo = self.number("macro_halo")
        target = self.number("partition_utilization")
        left, bottom, right, top = self.core("partition_margin")
        die_width = self.layout.die[2] - self.layout.die[0]
        die_height = self.layout.die[3] - self.layout.die[1]
        self.expect(abs(die_width - self.number("partition_width") - 2 * self.number("partition_margin_x")) < 0.01
                    and abs(die_height - self.number("partition_height") - 2 * self.number("partition_margin_y")) < 0.01,
                    f"partition {die_width:.2f} x {die_height:.2f} um as the outline")

        macros = [name for name, c in self.layout.components.items() if self.macros[c["master"]]["block"]]
        blocked = sum((self.macros[self.layout.components[m]["master"]]["width"] + 2 * halo)
                      * (self.macros[self.layout.components[m]["master"]]["height"] + 2 * halo) for m in macros)
        free = (right - left) * (top - bottom) - blocked
        self.check_utilization(target, free, lambda x, y: True, self.number("partition_fill"))

        subcarrier = self.blocks(SUBCARRIER)
        reorder = self.blocks(REORDER)
        delay = self.blocks(DELAY_LINE)
        self.expect(len(subcarrier) == 1 and len(reorder) == 1 and len(delay) == 2, "four macros found by master")
        south = subcarrier + reorder
        self.expect(all(self.layout.components[m]["orient"] == MX for m in south), "south row MX, pins north")
        self.expect(all(self.layout.components[m]["orient"] == R0 for m in delay), "delay lines R0, pins south")
        self.expect(all(abs(self.box(m)[1] - bottom) < 0.5 for m in south)
                    and self.box(subcarrier[0])[0] < self.box(reorder[0])[0],
                    "subcarrier buffer south-west, reorder RAM south-east")
        self.expect(self.box(reorder[0])[0] - self.box(subcarrier[0])[2] >= halo - 0.01, "one halo between them at least")
        self.expect(all(self.box(d)[1] > max(self.box(m)[3] for m in south) for d in delay), "delay lines north")
        self.expect(max(self.box(d)[3] for d in delay) <= top + 0.01, "delay lines inside the core")

        intruders = [c for m in macros for c in self.cells_in(self.halo_box(m, halo))]
        self.expect(not intruders, f"macro halos empty ({len(intruders)} cells in them)")

        antenna = tcl_words(self.settings["antenna_ports"])
        east = tcl_words(self.settings["east_ports"])
        self.check_sides([(antenna, "west"), (east, "east")])
        middle = (self.layout.die[1] + self.layout.die[3]) / 2
        low = [n for n, p in self.layout.pins.items()
               if p["use"] == "SIGNAL" and self.side(p) == "east" and p["y"] < middle]
        self.expect(not low, f"east pins in the north half ({len(low)} not)")

    def top(self):
        halo = self.number("macro_halo")
        target = self.number("top_utilization")
        strip = self.number("strip_width")
        left, bottom, right, top = self.core("top_margin")
        die_width = self.layout.die[2] - self.layout.die[0]
        die_height = self.layout.die[3] - self.layout.die[1]
        ratio = die_height / die_width
        self.expect(abs(die_width - self.number("die_width")) < 0.01 and abs(die_height - self.number("die_height")) < 0.01,
                    f"die {die_width:.2f} x {die_height:.2f} um as the outline")
        self.expect(abs(ratio - 1.8) <= ASPECT_TOLERANCE, f"die height / width {ratio:.3f}, about 1.8")

        partitions = self.blocks(PARTITION)
        self.expect(len(partitions) == 4, f"{len(partitions)} partitions")
        boxes = [self.box(p) for p in partitions]
        self.expect([p for _, p in sorted(zip(boxes, partitions), key=lambda item: item[0][1])] == partitions,
                    "partitions stacked from u_antenna0 at the south")
        self.expect(all(abs(b[0] - strip) < 0.01 for b in boxes), f"partitions on the strip's edge at {strip} um")
        orientations = [self.layout.components[p]["orient"] for p in partitions]
        self.expect(orientations == [R0, R0, MX, MX], f"partitions {' '.join(orientations)}, as R0 R0 MX MX")
        channels = [(boxes[k][3], boxes[k + 1][1]) for k in range(len(boxes) - 1)]
        self.expect(all(0 < high - low <= MAX_CHANNEL for low, high in channels),
                    f"channels {' '.join(f'{high - low:.2f}' for low, high in channels)} um")

        lists = self.blocks(LIST)
        self.expect(len(lists) == 2 and all(self.layout.components[m]["orient"] == R270 for m in lists),
                    "list macros R270, pins west")
        list_boxes = sorted(self.box(m) for m in lists)
        self.expect(all(abs(b[2] - right) < 0.5 for b in list_boxes), "list macros on the east edge")
        ends = sorted(list_boxes, key=lambda b: b[1])
        self.expect(abs(ends[0][1] - bottom) < 0.5 and abs(ends[-1][3] - top) < 0.5, "list macros at the column's ends")

        column_left = max(b[2] for b in boxes) + self.number("partition_halo") + self.number("column_corridor")
        blocked = sum((self.macros[LIST]["width"] + 2 * halo) * (self.macros[LIST]["height"] + 2 * halo) for _ in lists)
        free = (right - column_left) * (top - bottom) - blocked
        self.check_utilization(target, free, lambda x, y: x >= column_left, self.number("column_fill"))

        intruders = []
        for low, high in channels:
            intruders += self.cells_in((strip, low, max(b[2] for b in boxes), high))
        for name in partitions:
            intruders += self.cells_in(self.box(name))
        intruders += self.cells_in((max(b[2] for b in boxes), bottom, column_left, top))
        for name in lists:
            intruders += self.cells_in(self.halo_box(name, halo))
        self.expect(not intruders, f"channels, corridor, partitions and list halos empty ({len(intruders)} cells in them)")
        east = max(b[2] for b in boxes)
        covered = all(any(b[0] <= strip + 0.005 and b[2] >= east - 0.005 and b[1] <= low + 0.005 and b[3] >= high - 0.005
                          for b in self.layout.blockages) for low, high in channels)
        self.expect(covered, "each channel under a placement blockage")

        # Spare groups in the strip are members of its region group, and serve no antenna port until an ECO
        group = self.layout.groups.get("antenna_ports", set())
        in_strip = set(self.cells_in((self.layout.die[0], bottom, strip, top)))
        self.expect(in_strip <= group, f"strip cells all in the antenna port group ({len(in_strip - group)} not)")
        spares = {member for member in group if SPARE_CELL.match(member)}
        print(f"strip: {len(spares)} spare cells (spare_*) in the antenna port group, of groups "
              f"{' '.join(sorted({SPARE_CELL.match(member).group(1) for member in spares})) or 'none'}")
        valid = set()
        nets = {pin["net"] for name, pin in self.layout.pins.items() if name.startswith("ant")}
        pin_nets = {}
        for net, connections in self.layout.nets.items():
            for owner, _ in connections:
                pin_nets.setdefault(owner, set()).add(net)
        grown = True
        while grown:
            grown = False
            for member in group - spares - valid:
                if pin_nets.get(member, set()) & nets:
                    valid.add(member)
                    nets |= pin_nets[member]
                    grown = True
        self.expect(valid == group - spares, f"antenna port group serves the antenna ports but for its spare cells "
                                             f"({len(group - spares - valid)} cells do not)")

        antenna_sides = []
        for index, (name, box) in enumerate(zip(partitions, boxes)):
            ports = [n for n in self.layout.pins if n.startswith(f"ant{index}_")]
            beside = all(box[1] <= self.layout.pins[n]["y"] <= box[3] for n in ports)
            self.expect(ports and beside, f"ant{index} pins beside {name}")
            antenna_sides.append(f"ant{index}_*")
        self.check_sides([(antenna_sides, "west"), (tcl_words(self.settings["east_ports"]), "east"),
                          (tcl_words(self.settings["north_ports"]), "north"),
                          (tcl_words(self.settings["south_ports"]), "south")])
        middle = die_height / 2
        east = [p for n, p in self.layout.pins.items() if p["use"] == "SIGNAL" and self.side(p) == "east"]
        self.expect(all(abs(p["y"] - middle) < 0.1 * die_height for p in east), "east pins at mid-height")

    def run(self):
        unknown = {c["master"] for c in self.layout.components.values()} - set(self.macros)
        self.expect(not unknown, f"every master has a LEF view ({' '.join(sorted(unknown)) or 'none'} missing)")
        if unknown:
            return 1
        getattr(self, "partition" if self.block == PARTITION else "top")()
        self.check_layers()
        self.check_chains()
        print(f"{self.block}: {'FAIL, ' + str(len(self.failures)) + ' findings' if self.failures else 'PASS'}")
        return 1 if self.failures else 0


def def_pattern(name):
    """Regular expression for a DEF name, whose brackets and slashes may stand escaped."""
    return "".join(("\\\\?" if char in "[]/" else "") + re.escape(char) for char in name)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("block", choices=["ginan_antenna", "ginan_prd"])
    parser.add_argument("placed", help="the placed DEF")
    parser.add_argument("--start", help="the floorplan's DEF, for the starting utilization")
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--outline", help="the frozen outline's settings, by default outline.tcl in the folder above "
                                           "the placed DEF's")
    parser.add_argument("--bypass", metavar="DEF",
                        help="write a copy of the placed DEF in which the first chain bypasses its middle flop, "
                             "and check nothing")
    args = parser.parse_args()
    check = Check(args.block, args.placed, args.start, args.lef, args.outline)
    if args.bypass:
        check.write_bypass(args.bypass)
        sys.exit(0)
    sys.exit(check.run())


if __name__ == "__main__":
    main()
