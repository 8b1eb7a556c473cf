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


# The verdict counts only when the sign-off run read the very GDS that is handed off
def verdict(level, handoff, signoff):
    report_path = signoff / level / "report.json"
    if not report_path.is_file():
        return "no sign-off report"
    report = json.loads(report_path.read_text())
    gds = handoff / level / f"{level}.gds"
    read = [checksum for name, checksum in report.get("inputs", {}).items() if name.endswith(f"{level}/final.gds")]
    if read != [sha256(gds)]:
        return f"sign-off report {report.get('verdict')} read another GDS"
    release = " with --release" if report.get("release") else ""
    return f"SIGNOFF {report.get('verdict')}{release} on this GDS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    handoff = Path(arguments.handoff)
    signoff = Path(arguments.signoff)

    commit = git("rev-parse", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    lines = ["Ginan-PRD hand-off views",
             f"commit {commit}{' with uncommitted changes' if changed else ''}",
             ""]

    for level in arguments.levels:
        folder = handoff / level
        files = sorted(path for path in folder.iterdir() if path.is_file() and path.name != "SHA256SUMS")
        if not files:
            sys.exit(f"manifest: no views in {folder}")
        lines.append(f"{level}: {verdict(level, handoff, signoff)}")
        for path in files:
            lines.append(f"{sha256(path)}  {path.stat().st_size:>12}  {path.relative_to(handoff)}")
        lines.append("")

    (handoff / "MANIFEST").write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
