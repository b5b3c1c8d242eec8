#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_coverage.py    distance from the logic to free spares
# ----------------------------------------------------------------------

# Reads what spare_layout.tcl wrote for a level, with SPARE_LOGIC set.
# A group serves while it holds a free NAND2, NOR2, inverter and
# flip-flop. Distances are Manhattan, as spare_cells.tcl places them:
# from a tile's centre to the farthest of the group's nearest free cell
# of each kind, taken at its middle.

from __future__ import annotations

import argparse
import csv
import pathlib
import re
import sys

from spare_table import TableError, groups_of, is_free, read_level

KINDS = {
    "NAND2":     re.compile(r"sg13g2_nand2_\d+"),
    "NOR2":      re.compile(r"sg13g2_nor2_\d+"),
    "inverter":  re.compile(r"sg13g2_inv_\d+"),
    "flip-flop": re.compile(r"sg13g2_s?dfr\w*"),
}


def middle(cell: dict) -> tuple[float, float]:
    return (float(cell["x_um"]) + float(cell["width_um"]) / 2,
            float(cell["y_um"]) + float(cell["height_um"]) / 2)


def serving_groups(cells: list[dict]) -> dict[str, list[list[tuple[float, float]]]]:
    serving = {}
    for name, members in groups_of(cells).items():
        places = [[middle(cell) for cell in members if is_free(cell) and pattern.fullmatch(cell["master"])]
                  for pattern in KINDS.values()]
        if all(places):
            serving[name] = places
    return serving


def group_distance(x: float, y: float, places: list[list[tuple[float, float]]]) -> float:
    return max(min(abs(x - place_x) + abs(y - place_y) for place_x, place_y in kind) for kind in places)


def main() -> int:
    parser = argparse.ArgumentParser(description="distance from the logic to free spare groups")
    parser.add_argument("level", type=pathlib.Path, help="prefix of the level's files, e.g. build/spares/jpm_bank")
    parser.add_argument("--limit", type=float, required=True, help="largest distance allowed in um")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    args = parser.parse_args()

    try:
        outline, cells = read_level(args.level)
        logic_file = args.level.with_name(args.level.name + "_logic.csv")
        with logic_file.open() as stream:
            logic = [(float(row["x_um"]), float(row["y_um"])) for row in csv.DictReader(stream)]
        if not logic:
            raise TableError(f"{logic_file} lists no standard cell")
        core_x, core_y = outline["core"][:2]
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"spare_coverage: {error}", file=sys.stderr)
        return 1

    level = outline["level"]
    groups = groups_of(cells)
    serving = serving_groups(cells)
    print(f"spare_coverage: {level}: {len(serving)} of {len(groups)} groups hold a free NAND2, NOR2, "
          f"inverter and flip-flop")
    if not serving:
        print(f"spare_coverage: {level}: FAIL: no group serves")
        return 1

    # Tiles that hold the middle of a standard cell
    tiles = sorted({(int((x - core_x) // args.tile), int((y - core_y) // args.tile)) for x, y in logic})
    worst = (-1.0, 0.0, 0.0, "")
    over = 0
    for column, row in tiles:
        x = core_x + (column + 0.5) * args.tile
        y = core_y + (row + 0.5) * args.tile
        distance, name = min((group_distance(x, y, places), name) for name, places in serving.items())
        if distance > args.limit:
            over += 1
        if distance > worst[0]:
            worst = (distance, x, y, name)

    distance, x, y, name = worst
    verdict = "PASS" if over == 0 else "FAIL"
    print(f"spare_coverage: {level}: {len(logic)} standard cells in {len(tiles)} tiles of {args.tile:g} um, "
          f"worst {distance:.1f} um at ({x:.1f}, {y:.1f}) um from {name}, {over} tiles over {args.limit:g} um")
    print(f"spare_coverage: {level}: {verdict}")
    return 0 if over == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
