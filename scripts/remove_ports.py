#!/usr/bin/env python3
"""Copies a structural netlist with some output ports of one module turned into plain wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not module:
        sys.exit(f"remove_ports: no module {top}")
    header, body = module.group(1), module.group(2)

    names = [name.strip() for name in header.split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    header = ", ".join(name for name in names if name not in ports)

    for port in ports:
        declaration = re.compile(r"\boutput\s+((?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda found: f"wire {found.group(1)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: {port} of {top} is not declared as one output")

    return text[:module.start(1)] + header + ");" + body + text[module.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as netlist:
        text = netlist.read()
    with open(args.target, "w") as netlist:
        netlist.write(remove_ports(text, args.top, args.ports))


if __name__ == "__main__":
    main()
