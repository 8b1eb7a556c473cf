#!/usr/bin/env python3
"""Fails on any instance in a netlist that is neither a Liberty cell nor a module of the netlist itself."""

import argparse
import collections
import gzip
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri",
    "parameter", "localparam", "defparam", "genvar", "integer",
}


def liberty_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        return set(re.findall(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", library.read()))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def instances(text):
    """Yields (module, cell type, instance name) for every instance statement."""
    identifier = r"(\\\S+|[A-Za-z_$][\w$]*)"
    statement = re.compile(r"^\s*" + identifier + r"\s*(?:#\s*\(.*?\)\s*)?" + identifier + r"\s*\(", re.S)
    for module in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = module.group(1), module.group(2)
        for part in body.split(";")[1:]:
            found = statement.match(part)
            if found and found.group(1) not in KEYWORDS:
                yield name, found.group(1).lstrip("\\"), found.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True, help="a Liberty file of cells or macros")
    parser.add_argument("netlist")
    args = parser.parse_args()

    known = set()
    for path in args.lib:
        known |= liberty_cells(path)

    with open(args.netlist) as netlist:
        text = strip_comments(netlist.read())
    modules = set(name.lstrip("\\") for name in re.findall(r"\bmodule\s+(\\\S+|[\w$]+)", text))

    used = collections.Counter()
    unmapped = collections.defaultdict(list)
    for module, cell, instance in instances(text):
        used[cell] += 1
        if cell not in known and cell not in modules:
            unmapped[cell].append(f"{module}/{instance}")

    if not used:
        sys.exit(f"check_mapping: {args.netlist} holds no instances")
    print(f"{sum(used.values())} instances of {len(used)} cells and modules in {args.netlist}")
    if unmapped:
        for cell, places in sorted(unmapped.items()):
            print(f"unmapped: {cell} ({len(places)}), for example {places[0]}")
        sys.exit(f"check_mapping: {sum(len(p) for p in unmapped.values())} unmapped instances")
    print("every instance is a library cell, a macro or a module of the netlist")


if __name__ == "__main__":
    main()
