#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_nearest.py    nearest free spare cells of each type
# ----------------------------------------------------------------------

# Reads what spare_layout.tcl wrote for a level (LEVEL_outline.json and
# LEVEL_cells.csv). Distances are Manhattan, from the place to the
# middle of each cell, as a fix's new wires would run. Only cells that
# spare_layout.tcl found free are offered.

from __future__ import annotations

import argparse
import collections
import csv
import json
import pathlib
import sys


class PlaceError(Exception):
    pass


def main() -> int:
    parser = argparse.ArgumentParser(description="nearest free spare cells of each type")
    parser.add_argument("level", type=pathlib.Path, help="prefix of the level's files, e.g. build/spares/jpm_bank")
    parser.add_argument("x", type=float, help="x of the place in um")
    parser.add_argument("y", type=float, help="y of the place in um")
    parser.add_argument("--count", type=int, default=3, help="cells listed of each type")
    args = parser.parse_args()

    try:
        outline_file = args.level.with_name(args.level.name + "_outline.json")
        cells_file = args.level.with_name(args.level.name + "_cells.csv")
        outline = json.loads(outline_file.read_text())
        with cells_file.open() as stream:
            cells = list(csv.DictReader(stream))

        x0, y0, x1, y1 = outline["die"]
        if not (x0 <= args.x <= x1 and y0 <= args.y <= y1):
            raise PlaceError(f"({args.x:g}, {args.y:g}) um lies outside the die of {outline['level']}, "
                             f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) um")
        if not cells:
            raise PlaceError(f"{cells_file} lists no spare cell")

        # Tie cells hold their group's inputs and are never offered
        by_master: dict[str, list[tuple[float, dict]]] = collections.defaultdict(list)
        used = 0
        for cell in cells:
            if "tie" in cell["master"]:
                continue
            if cell["status"] != "free":
                used += 1
            middle_x = float(cell["x_um"]) + float(cell["width_um"]) / 2
            middle_y = float(cell["y_um"]) + float(cell["height_um"]) / 2
            distance = abs(middle_x - args.x) + abs(middle_y - args.y)
            by_master[cell["master"]].append((distance, cell))
    except (OSError, KeyError, ValueError, PlaceError) as error:
        print(f"spare_nearest: {error}", file=sys.stderr)
        return 1

    print(f"Free spare cells of {outline['level']} nearest ({args.x:g}, {args.y:g}) um, {used} used cells left out")
    print(f"{'master':<18} {'instance':<22} {'x_um':>9} {'y_um':>9} {'row':>5} {'distance_um':>12}")
    for master in sorted(by_master):
        free = sorted((entry for entry in by_master[master] if entry[1]["status"] == "free"), key=lambda entry: entry[0])
        if not free:
            print(f"{master:<18} none free")
            continue
        for distance, cell in free[:args.count]:
            print(f"{master:<18} {cell['instance']:<22} {float(cell['x_um']):9.2f} {float(cell['y_um']):9.2f} "
                  f"{cell['row']:>5} {distance:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
