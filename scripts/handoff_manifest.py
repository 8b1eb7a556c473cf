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


# Checksums of a level's files in an earlier manifest
def released_checksums(manifest, level):
    checksums = {}
    for line in manifest.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[2].startswith(f"{level}/"):
            checksums[fields[2]] = fields[0]
    if not checksums:
        sys.exit(f"manifest: {manifest} lists no files of {level}")
    return checksums


# The views that must not change: GDS, netlist, LEF and Liberty
def unchanged_lines(level, handoff, manifest):
    released = released_checksums(manifest, level)
    names = [f"{level}/{level}.{kind}" for kind in ("gds", "v", "lef")]
    names += [f"{level}/{level}_{corner}.lib" for corner in ("slow", "typ", "fast")]
    lines = []
    for name in names:
        if name not in released:
            sys.exit(f"manifest: {manifest} has no checksum of {name}")
        now = sha256(handoff / name)
        if now != released[name]:
            sys.exit(f"manifest: {name} differs from {manifest} ({now} against {released[name]})")
        lines.append(f"{name} equals {manifest.name}")
    return lines


# A LEF's outline and pins: the SIZE line and everything from the first PIN to the obstructions
def lef_pins(path):
    kept = []
    in_pins = False
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["SIZE"]:
            kept.append(line.strip())
        elif words[:1] == ["PIN"]:
            in_pins = True
        elif words[:1] == ["OBS"] or (words[:1] == ["END"] and len(words) == 2 and words[1] == "ginan_prd"):
            in_pins = False
        if in_pins:
            kept.append(line.strip())
    return kept


def lef_like_line(level, handoff, earlier):
    now = lef_pins(handoff / level / f"{level}.lef")
    before = lef_pins(earlier)
    pins = sum(1 for line in before if line.startswith("PIN "))
    if not pins or now != before:
        sys.exit(f"manifest: the outline or pins of {level}.lef differ from {earlier}")
    return f"{level}/{level}.lef has the outline and the {pins} pins of {earlier}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("--release", type=Path, help="manifest of the release that --unchanged levels must equal")
    parser.add_argument("--unchanged", action="append", default=[], help="level whose views equal the release's")
    parser.add_argument("--lef-like", action="append", default=[], metavar="LEVEL=LEF",
                        help="level whose LEF keeps the outline and pins of LEF")
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL=RUN, the sign-off run of the handed layout")
    arguments = parser.parse_args()
    handoff = Path(arguments.handoff)
    signoff = Path(arguments.signoff)
    if arguments.unchanged and not arguments.release:
        sys.exit("manifest: --unchanged needs --release")
    lef_like = dict(item.split("=", 1) for item in arguments.lef_like)

    commit = git("rev-parse", "HEAD")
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
        if level in arguments.unchanged:
            lines += unchanged_lines(level, handoff, arguments.release)
        if level in lef_like:
            lines.append(lef_like_line(level, handoff, Path(lef_like[level])))
        for path in files:
            lines.append(f"{sha256(path)}  {path.stat().st_size:>12}  {path.relative_to(handoff)}")
        lines.append("")

    (handoff / "MANIFEST").write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
