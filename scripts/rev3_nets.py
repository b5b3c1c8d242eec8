#!/usr/bin/env python3
# ----------------------------------------------------------------------
# rev3_nets.py    routed length and layers of named nets
# ----------------------------------------------------------------------
"""Sums the routed segments of each named net in a DEF, by layer."""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(\S+)?\s*\)")


def read_nets(path, wanted):
    """Routed length in DEF units by layer, and pins, of each wanted net."""
    found = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"rev3_nets: no UNITS in {path}")
    units = int(match.group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        if name not in wanted:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        layers = {}
        for segment in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\([^)]*\)\s*)+)", entry):
            layer, points = segment
            coordinates = []
            for x, y, _ in POINT.findall(points):
                previous = coordinates[-1] if coordinates else (None, None)
                coordinates.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                layers[layer] = layers.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
        found[name] = (layers, len(pins))
    return found, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("names", help="file with one net name a line")
    args = parser.parse_args()
    with open(args.names) as handle:
        wanted = [line.strip() for line in handle if line.strip()]
    found, units = read_nets(args.def_file, set(wanted))
    missing = [name for name in wanted if name not in found]
    if missing:
        sys.exit(f"rev3_nets: not in {args.def_file}: {' '.join(missing)}")
    print(f"{'net':<26} {'pins':>4} {'length um':>10}  layers")
    for name in wanted:
        layers, pins = found[name]
        total = sum(layers.values()) / units
        split = ", ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(layers.items()) if length)
        print(f"{name:<26} {pins:>4} {total:>10.1f}  {split}")


if __name__ == "__main__":
    main()
