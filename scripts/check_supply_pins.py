#!/usr/bin/env python3
"""Supply pins of a hardened block's abstract: one at each end of every strap, on the west and east edges."""

import argparse
import sys


def read_macro(path):
    size = None
    pins = {}
    pin = None
    use = None
    layer = None
    in_port = False
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = words[1]
                use = None
            elif keyword == "USE" and pin:
                use = words[1]
            elif keyword == "PORT" and pin:
                in_port = True
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                if len(words) != 5:
                    sys.exit(f"{path}:{number}: unparsed rectangle: {line.strip()}")
                box = tuple(float(value) for value in words[1:])
                pins.setdefault(pin, {"use": use, "shapes": []})["shapes"].append((layer, box))
            elif keyword == "END" and in_port and len(words) == 1:
                in_port = False
            elif keyword == "END" and pin and len(words) == 2 and words[1] == pin:
                if pin in pins:
                    pins[pin]["use"] = use
                pin = None
    if size is None:
        sys.exit(f"{path}: no SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer", required=True)
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    (width, height), pins = read_macro(args.lef)
    failures = []
    straps = {}
    for net in args.net:
        if net not in pins:
            failures.append(f"{net}: no pin")
            continue
        if pins[net]["use"] not in ("POWER", "GROUND"):
            failures.append(f"{net}: USE {pins[net]['use']}, not a supply pin")
        ends = {"west": set(), "east": set()}
        for layer, (x0, y0, x1, y1) in pins[net]["shapes"]:
            if layer != args.layer:
                failures.append(f"{net}: shape on {layer}, not on {args.layer}")
                continue
            span = (y0, y1)
            if x0 == 0.0:
                ends["west"].add(span)
            elif x1 == width:
                ends["east"].add(span)
            else:
                failures.append(f"{net}: shape {x0} {y0} {x1} {y1} reaches neither the west nor the east edge")
            if y0 < 0.0 or y1 > height or x1 > width:
                failures.append(f"{net}: shape {x0} {y0} {x1} {y1} leaves the outline")
        for span in sorted(ends["west"] ^ ends["east"]):
            failures.append(f"{net}: strap at y {span[0]} to {span[1]} has a pin at one edge only")
        straps[net] = ends["west"] & ends["east"]
        if not straps[net]:
            failures.append(f"{net}: no strap with pins at both edges")
        print(f"{net}: {len(straps[net])} straps with a pin on both edges, "
              f"{len(pins[net]['shapes'])} shapes on {args.layer}")

    taken = sorted((span, net) for net, spans in straps.items() for span in spans)
    for (first, first_net), (second, second_net) in zip(taken, taken[1:]):
        if second[0] < first[1]:
            failures.append(f"{first_net} and {second_net}: straps overlap at y {second[0]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"supply pins: {args.lef} passed")


if __name__ == "__main__":
    main()
