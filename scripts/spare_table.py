#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_table.py    table and pictures of the spare groups
# ----------------------------------------------------------------------

# Reads what spare_layout.tcl wrote for each level (LEVEL_outline.json
# and LEVEL_cells.csv) and writes spare_cells.rst and one picture a
# level. The pictures need KLayout's Python module ($PYTHON_EXE).
# With --expect-used it also fails unless the used spares are exactly
# those listed.

from __future__ import annotations

import argparse
import collections
import csv
import json
import pathlib
import sys
import textwrap

LEVEL_TITLES = {"jpm_bank": "Bank partition", "jpm_top": "Top level"}
PICTURE_WIDTH = 1000
DRIVES_SHOWN  = 4

# Layer, fill and frame colours of the picture
ROW_LAYER   = (1, 0xe4e4e4, 0xe4e4e4)
MACRO_LAYER = (2, 0xa8a8a8, 0x606060)
DIE_LAYER   = (3, None, 0x303030)
GROUP_LAYER = (4, 0xd00000, 0xd00000)
LABEL_LAYER = (5, 0x000000, 0x000000)
USED_LAYER  = (6, 0x0050e0, 0x0050e0)
LAYERS      = (ROW_LAYER, MACRO_LAYER, DIE_LAYER, GROUP_LAYER, LABEL_LAYER, USED_LAYER)


class TableError(Exception):
    pass


def read_level(prefix: pathlib.Path) -> tuple[dict, list[dict]]:
    outline_file = prefix.with_name(prefix.name + "_outline.json")
    cells_file = prefix.with_name(prefix.name + "_cells.csv")
    for path in (outline_file, cells_file):
        if not path.is_file():
            raise TableError(f"{path} not found")
    outline = json.loads(outline_file.read_text())
    with cells_file.open() as stream:
        cells = list(csv.DictReader(stream))
    if not cells:
        raise TableError(f"{cells_file} lists no spare cell")
    return outline, cells


def groups_of(cells: list[dict]) -> dict[str, list[dict]]:
    groups: dict[str, list[dict]] = collections.defaultdict(list)
    for cell in cells:
        groups[cell["group"]].append(cell)
    return dict(sorted(groups.items()))


def extent(members: list[dict]) -> tuple[float, float, float, float]:
    x0 = min(float(cell["x_um"]) for cell in members)
    y0 = min(float(cell["y_um"]) for cell in members)
    x1 = max(float(cell["x_um"]) + float(cell["width_um"]) for cell in members)
    y1 = max(float(cell["y_um"]) + float(cell["height_um"]) for cell in members)
    return x0, y0, x1, y1


def is_free(cell: dict) -> bool:
    return cell["status"] == "free"


def is_used(cell: dict) -> bool:
    return cell["status"] == "used"


def inputs_text(cell: dict) -> str:
    pins = [pin.strip().split("=", 1) for pin in cell["inputs"].split(";") if pin.strip()]
    return ", ".join(f"``{pin}`` on ``{net}``" if net != "open" else f"``{pin}`` open" for pin, net in pins) or "none"


def drives_text(cell: dict) -> str:
    loads = [load.strip() for load in cell["drives"].split(";") if load.strip()]
    if not loads:
        return "nothing"
    shown = ", ".join(f"``{load}``" for load in loads[:DRIVES_SHOWN])
    more = len(loads) - DRIVES_SHOWN
    return shown + (f" and {more} more" if more > 0 else "")


def paragraph(text: str) -> list[str]:
    return textwrap.wrap(text, 72) + [""]


def list_table(header: list[str], rows: list[list[str]]) -> list[str]:
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines + [""]


# ======================================================================
# Table
# ======================================================================

def level_section(number: int, outline: dict, cells: list[dict]) -> list[str]:
    level = outline["level"]
    groups = groups_of(cells)
    title = f"{number} {LEVEL_TITLES.get(level, level)}"
    share = 100.0 * len(cells) / outline["cells"]
    lines = [title, "=" * len(title), ""]
    lines += paragraph(f"``{level}`` holds {len(groups)} groups of spare cells, {len(cells)} cells in all, "
                       f"which is {share:.2f}% of its {outline['cells']:,} standard cells of logic (fillers, "
                       f"decaps and antenna diodes not counted).")

    # Contents by master, per group where every group holds the same
    per_group = {name: collections.Counter(cell["master"] for cell in members) for name, members in groups.items()}
    totals = collections.Counter(cell["master"] for cell in cells)
    free = collections.Counter(cell["master"] for cell in cells if is_free(cell))
    used = collections.Counter(cell["master"] for cell in cells if is_used(cell))
    same = len({tuple(sorted(counter.items())) for counter in per_group.values()}) == 1
    first = next(iter(per_group.values()))
    header = ["Cell", "Per group", "In all", "Used", "Free"] if same else ["Cell", "In all", "Used", "Free"]
    rows = []
    for master in sorted(totals):
        counts = [str(first[master])] if same else []
        rows.append([f"``{master}``", *counts, str(totals[master]), str(used[master]),
                     "-" if "tie" in master else str(free[master])])
    lines += paragraph("The groups contain the cells below. A cell is free while every input is on a tie of "
                       "its own group and its output drives nothing, and used otherwise. A tie is counted used "
                       "once it drives a pin outside its group.")
    lines += list_table(header, rows)

    rows = []
    for name, members in groups.items():
        x0, y0, x1, y1 = extent(members)
        row_numbers = [int(cell["row"]) for cell in members]
        rows.append([name, f"{(x0 + x1) / 2:.1f}", f"{(y0 + y1) / 2:.1f}",
                     f"{min(row_numbers)} to {max(row_numbers)}", str(len(members)),
                     str(sum(is_used(cell) for cell in members)), str(sum(is_free(cell) for cell in members))])
    lines += paragraph("Each group is placed as listed below, at the middle of its cells' box, with its rows "
                       "counted from the bottom of the core.")
    lines += list_table(["Group", "x (um)", "y (um)", "Rows", "Cells", "Used", "Free"], rows)

    taken = [cell for cell in cells if is_used(cell)]
    if taken:
        rows = [[cell["group"], f"``{cell['instance']}``", f"``{cell['master']}``",
                 inputs_text(cell), drives_text(cell)] for cell in sorted(taken, key=lambda cell: cell["instance"])]
        lines += paragraph(f"The {len(taken)} used cells are listed below, with each input that is not on a "
                           "tie of the cell's own group and the pins that its output drives.")
        lines += list_table(["Group", "Instance", "Cell", "Inputs off the ties", "Drives"], rows)
    else:
        lines += paragraph("No spare cell of the level is used.")

    lines += paragraph("The groups are shown in red over the level's rows (light grey) and macros (grey), "
                       "each labelled with its number. A group that holds a used cell is shown in blue.")
    lines += [f".. image:: spare_cells_{level}.png", f"   :alt: spare groups of {level}", ""]
    return lines


# ======================================================================
# Picture
# ======================================================================

def picture(outline: dict, cells: list[dict], path: pathlib.Path) -> None:
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        raise TableError(f"KLayout's Python module is needed for the pictures ({error})") from error

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(outline["level"])
    layers = {}
    for number, fill, frame in LAYERS:
        layers[number] = layout.layer(number, 0)

    for box in outline["rows"]:
        top.shapes(layers[ROW_LAYER[0]]).insert(db.DBox(*box))
    for box in outline["macros"].values():
        top.shapes(layers[MACRO_LAYER[0]]).insert(db.DBox(*box))
    die = db.DBox(*outline["die"])
    top.shapes(layers[DIE_LAYER[0]]).insert(db.DPath([die.p1, db.DPoint(die.left, die.top), die.p2,
                                                      db.DPoint(die.right, die.bottom), die.p1], die.width() / 400))

    # A group is a few tens of microns across, so its box is drawn at
    # least 1% of the die wide to stay visible. Labels are drawn as
    # polygons, which scale with the picture.
    least = die.width() / 100
    generator = db.TextGenerator.default_generator()

    def label(text: str, x: float, y: float, height: float) -> None:
        region = generator.text(text, layout.dbu, height / (generator.height() * generator.dbu()))
        top.shapes(layers[LABEL_LAYER[0]]).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    for name, box in outline["macros"].items():
        macro = db.DBox(*box)
        label(name.split("/")[0], macro.left + least, macro.top - 2.5 * least, 1.5 * least)
    for name, members in groups_of(cells).items():
        box = db.DBox(*extent(members))
        box = box.enlarged(max(0, (least - box.width()) / 2), max(0, (least - box.height()) / 2))
        layer = USED_LAYER if any(map(is_used, members)) else GROUP_LAYER
        top.shapes(layers[layer[0]]).insert(box)
        label(name.removeprefix("spare_g"), box.right + least / 4, box.bottom, 1.4 * least)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier_levels = 1
    for number, fill, frame in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.frame_color = frame
        if fill is not None:
            properties.fill_color = fill
            properties.dither_pattern = 0
        else:
            properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(die.enlarged(die.width() / 50, die.height() / 50))
    height = round(PICTURE_WIDTH * die.height() / die.width())
    view.save_image(str(path), PICTURE_WIDTH, height)


# ======================================================================
# Main
# ======================================================================

def main() -> int:
    parser = argparse.ArgumentParser(description="table and pictures of the spare groups")
    parser.add_argument("--out", type=pathlib.Path, help="folder of spare_cells.rst and the pictures, none if not given")
    parser.add_argument("--source", default="", help="where the databases came from, for the table's first lines")
    parser.add_argument("--expect-used", help="the only cells that may be used, as LEVEL/INSTANCE separated by spaces")
    parser.add_argument("levels", nargs="+", type=pathlib.Path, help="prefix of each level's files, e.g. build/spares/jpm_bank")
    args = parser.parse_args()

    try:
        levels = [read_level(prefix) for prefix in args.levels]
        title = "Spare cells"
        lines = [f".. Generated by make spare_table (scripts/spare_layout.tcl, scripts/spare_table.py)",
                 f".. from {args.source}. Do not edit.", "",
                 "=" * len(title), title, "=" * len(title), ""]
        lines += paragraph("Each level carries groups of spare cells in free sites of its rows, beside the logic "
                           "that a fix is likely to touch, so that a later fix can be made in the metal layers "
                           "alone. Every input of a free spare is tied low, the flip-flops' reset and clock too, "
                           "and its output is open until a fix uses it.")
        for number, (outline, cells) in enumerate(levels, start=1):
            level = outline["level"]
            lines += level_section(number, outline, cells)
            if args.out:
                args.out.mkdir(parents=True, exist_ok=True)
                picture(outline, cells, args.out / f"spare_cells_{level}.png")
            print(f"spare_table: {level}: {len(groups_of(cells))} groups, {len(cells)} cells, "
                  f"{sum(map(is_used, cells))} used, {sum(map(is_free, cells))} free")
            for name, members in groups_of(cells).items():
                if any(map(is_used, members)):
                    print(f"spare_table: {level}: {name}: {sum(map(is_used, members))} used, "
                          f"{sum(map(is_free, members))} free")
        if args.out:
            (args.out / "spare_cells.rst").write_text("\n".join(lines).rstrip() + "\n")
            print(f"spare_table: {args.out / 'spare_cells.rst'}")
    except (TableError, OSError, KeyError, ValueError) as error:
        print(f"spare_table: {error}", file=sys.stderr)
        return 1

    if args.expect_used is None:
        return 0
    expected = set(args.expect_used.split())
    found = {f"{outline['level']}/{cell['instance']}" for outline, cells in levels for cell in cells if is_used(cell)}
    for name in sorted(found - expected):
        print(f"spare_table: {name} is used, but not expected", file=sys.stderr)
    for name in sorted(expected - found):
        print(f"spare_table: {name} is expected used, but is not", file=sys.stderr)
    if found != expected:
        return 1
    print(f"spare_table: PASS: {len(found)} used cells, as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
