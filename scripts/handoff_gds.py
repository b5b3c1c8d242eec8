#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_gds.py    top GDS with the bank's own layout
# ----------------------------------------------------------------------

# Run with KLayout's Python module. The flow merges the bank's GDS into
# the top's, so the top's file is normally copied unchanged, being the
# one that sign-off checked. The merge adds the bank's copies of shared
# cells (kit cells, SRAM leaf cells) to the top's own, which doubles
# their shapes, so only the cell jpm_bank itself is compared.

import hashlib
import shutil
import sys

import klayout.db as db


def fail(message):
    print(f"handoff_gds: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def digest(layout, cell):
    """Own shapes and child instances of a cell, as one hash."""
    lines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            lines.append(f"{info.layer}/{info.datatype} {shape}")
    for instance in cell.each_inst():
        lines.append(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} "
                     f"{instance.na} {instance.nb} {instance.a} {instance.b}")
    lines.sort()
    return hashlib.sha256("\n".join(lines).encode()).hexdigest(), len(lines)


def main():
    top_path, block_path, block_name, out = sys.argv[1:5]

    top = db.Layout()
    top.read(top_path)
    block = db.Layout()
    block.read(block_path)

    # Block layout
    if [cell.name for cell in block.top_cells()] != [block_name]:
        fail(f"{block_path} has top cells {[cell.name for cell in block.top_cells()]}, not {block_name}")
    wanted, wanted_count = digest(block, block.top_cell())
    if not top.has_cell(block_name):
        fail(f"{top_path} has no cell {block_name}")
    cell = top.cell(top.cell_by_name(block_name))
    found, found_count = digest(top, cell)
    placed = sum(1 for _ in cell.each_parent_inst())
    print(f"{top_path}: {placed} instances of {block_name}, {found_count} shapes and instances in the cell")
    print(f"{block_path}: {wanted_count} shapes and instances")

    # Already merged
    if found == wanted:
        shutil.copyfile(top_path, out)
        print(f"handoff_gds: {block_name} in the top's GDS is the bank's layout; copied to {out}")
        return

    # Abstract only
    if found_count == 0:
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
        top.read(block_path, options)
        merged, _ = digest(top, top.cell(top.cell_by_name(block_name)))
        if merged != wanted:
            fail(f"{block_name} does not match {block_path} after the merge")
        if len(top.top_cells()) != 1:
            fail(f"the merged layout has top cells {[cell.name for cell in top.top_cells()]}")
        top.write(out)
        print(f"handoff_gds: {block_name} was empty in the top's GDS; merged from {block_path} into {out}")
        return

    fail(f"{block_name} in {top_path} differs from {block_path}: the top was written with another bank layout")


if __name__ == "__main__":
    main()
