#!/usr/bin/env python3
"""Write the hand-off manifest: the commit, each level's sign-off verdict on the handed GDS, and file checksums."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], check=True, capture_output=True, text=True).stdout.strip()


# The verdict counts only when the sign-off run read the very GDS that is handed off. A level's run and its layout
# folder share a name.
def verdict(level, run, handoff, signoff):
    report_path = signoff / run / "report.json"
    if not report_path.is_file():
        return f"no sign-off report of {run}"
    report = json.loads(report_path.read_text())
    gds = handoff / level / f"{level}.gds"
    read = [checksum for name, checksum in report.get("inputs", {}).items() if name.endswith(f"/{run}/final.gds")]
    if read != [sha256(gds)]:
        return f"sign-off report {report.get('verdict')} of {run} read another GDS"
    release = " with --release" if report.get("release") else ""
    return f"SIGNOFF {report.get('verdict')}{release} of {run} on this GDS"


# A LEF's outline and pins: the SIZE line and every pin's name, direction, use and shapes, from the first PIN to
# the obstructions
def lef_pins(path, level):
    kept = []
    in_pins = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["SIZE"]:
            kept.append(line.strip())
        elif words[:1] == ["PIN"]:
            in_pins = True
        elif words[:1] == ["OBS"] or words == ["END", level]:
            in_pins = False
        # The antenna figures follow the level's own wiring behind each pin, which every layout redraws
        if in_pins and not words[0].startswith("ANTENNA"):
            kept.append(line.strip())
    pins = sum(1 for line in kept if line.startswith("PIN "))
    if not pins or not kept[0].startswith("SIZE"):
        sys.exit(f"manifest: no outline or no pins in {path}")
    return pins, hashlib.sha256("\n".join(kept).encode()).hexdigest()


# Outline and pins of an earlier release, one line a level: level, pin count, checksum
def read_lef_pins(path):
    earlier = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit():
            sys.exit(f"manifest: unparsed line in {path}: {line}")
        earlier[fields[0]] = (int(fields[1]), fields[2])
    return earlier


def lef_pins_line(level, handoff, earlier, source):
    if level not in earlier:
        sys.exit(f"manifest: {source} has no outline and pins of {level}")
    now = lef_pins(handoff / level / f"{level}.lef", level)
    if now != earlier[level]:
        sys.exit(f"manifest: the outline or pins of {level}.lef differ from {source}")
    return [f"{level}/{level}.lef has the outline and the {now[0]} pins that {source} gives"]


# A LEF's outline in um and its pin names, in the order of the LEF
def lef_outline(path):
    outline = None
    pins = []
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["SIZE"]:
            if len(words) < 4 or words[2] != "BY":
                sys.exit(f"manifest: unparsed SIZE line in {path}: {line.strip()}")
            outline = (float(words[1]), float(words[3]))
        elif words[:1] == ["PIN"] and len(words) == 2:
            pins.append(words[1])
    if outline is None or not pins:
        sys.exit(f"manifest: no outline or no pins in {path}")
    return outline, pins


# A level that has gained ports since the earlier release keeps its outline alone. Its pins are listed, and not
# compared, since the new pins take places that the earlier ones held.
def outline_lines(level, handoff, kept):
    (width, height), pins = lef_outline(handoff / level / f"{level}.lef")
    if abs(width - kept[0]) > 0.0005 or abs(height - kept[1]) > 0.0005:
        sys.exit(f"manifest: the outline of {level}.lef is {width:g} x {height:g} um, not the {kept[0]:g} x {kept[1]:g} um "
                 "of the earlier release that it must keep")
    return [f"{level}/{level}.lef has the outline {width:g} x {height:g} um that it keeps from the earlier release; its "
            f"{len(pins)} pins are not compared, since the level has gained ports, and are listed below",
            f"{level}/{level}.lef pins: {' '.join(pins)}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--lef-pins", type=Path,
                        help="outline and pins of an earlier release, which every level keeps but those of --outline")
    parser.add_argument("--outline", action="append", default=[], metavar="LEVEL=WIDTHxHEIGHT",
                        help="a level that keeps only the earlier release's outline, in um, and whose pins are listed")
    parser.add_argument("--write-lef-pins", type=Path, help="write the handed levels' outline and pins to this file")
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL=RUN, the sign-off run of the handed layout")
    arguments = parser.parse_args()
    handoff = Path(arguments.handoff)
    signoff = Path(arguments.signoff)
    levels = [item.partition("=")[0] for item in arguments.levels]

    commit = git("rev-parse", "HEAD")
    if arguments.write_lef_pins:
        # the commit that the handed views were built from, as their manifest gives it
        built = [line.split()[1] for line in (handoff / "MANIFEST").read_text().splitlines() if line.startswith("commit ")]
        if len(built) != 1:
            sys.exit(f"manifest: no commit line in {handoff / 'MANIFEST'}")
        lines = [f"# Outline and pins of the LEFs handed from commit {built[0]}: level, pins, checksum.",
                 "# Written by scripts/handoff_manifest.py --write-lef-pins."]
        for level in levels:
            pins, checksum = lef_pins(handoff / level / f"{level}.lef", level)
            lines.append(f"{level} {pins} {checksum}")
        arguments.write_lef_pins.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return
    earlier = read_lef_pins(arguments.lef_pins) if arguments.lef_pins else {}
    outlines = {}
    for item in arguments.outline:
        level, _, size = item.partition("=")
        try:
            outlines[level] = tuple(float(value) for value in size.split("x"))
        except ValueError:
            outlines[level] = ()
        if len(outlines[level]) != 2:
            sys.exit(f"manifest: --outline {item} is not LEVEL=WIDTHxHEIGHT")

    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = ["Ginan-PRD hand-off views",
             f"commit {commit}{' with uncommitted changes' if changed else ''}",
             ""]

    for item in arguments.levels:
        level, _, run = item.partition("=")
        run = run or level
        folder = handoff / level
        files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "SHA256SUMS")
        if not files:
            sys.exit(f"manifest: no views in {folder}")
        lines.append(f"{level}: {verdict(level, run, handoff, signoff)}")
        if level in outlines:
            lines += outline_lines(level, handoff, outlines[level])
        elif arguments.lef_pins:
            lines += lef_pins_line(level, handoff, earlier, arguments.lef_pins)
        for path in files:
            lines.append(f"{sha256(path)}  {path.stat().st_size:>12}  {path.relative_to(handoff)}")
        lines.append("")

    (handoff / "MANIFEST").write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
