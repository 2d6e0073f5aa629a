"""Stream a routed DEF to GDS with KLayout, the cells' layouts merged in from their own GDS files.

Run as: klayout -zz -r scripts/gds_merge.py -rd def=... -rd out=... -rd tech=... -rd lefs="..." -rd gds="..." -rd blocks="..."
        -rd black_boxes="fakeram_* fakeregfile_*"
"""

import fnmatch
import os
import sys

import pya


def words(name):
    return [item for item in globals().get(name, "").split() if item]


def merge_block(layout, path):
    """Put a hardened block's own layout into its placeholder. Kit cells and vias that the design
    already has are taken as they are, so that no shape is drawn twice."""
    source = pya.Layout()
    source.read(path)
    block = source.top_cell()
    target = layout.cell(block.name)
    if target is None:
        sys.exit(f"gds_merge: the design has no cell {block.name} for {path}")
    target.clear()
    taken = {block.cell_index(): target.cell_index()}

    def take(cell):
        if cell.cell_index() in taken:
            return taken[cell.cell_index()]
        known = layout.cell(cell.name)
        if known is not None:
            taken[cell.cell_index()] = known.cell_index()
            return known.cell_index()
        copy = layout.create_cell(cell.name)
        taken[cell.cell_index()] = copy.cell_index()
        fill(cell, copy)
        return copy.cell_index()

    def fill(cell, copy):
        for index in source.layer_indexes():
            if not cell.shapes(index).is_empty():
                copy.shapes(layout.layer(source.get_info(index))).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = take(instance.cell)
            copy.insert(array)

    fill(block, target)


def main():
    layout = pya.Layout()
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in words("lefs")]
    # Cells come in as empty placeholders, which the GDS files below then fill.
    config.macro_resolution_mode = 1
    layout.read(def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"gds_merge: {def_file} has no single top cell")

    for path in words("gds"):
        layout.read(os.path.abspath(path))
    for path in words("blocks"):
        merge_block(layout, os.path.abspath(path))

    # Black boxes keep no shapes: the DEF reader draws their LEF pins, supply bars included, and the
    # checks would take these for a layout of the macro and judge its spacing.
    allowed = words("black_boxes")
    used = set(top.called_cells())
    empty = []
    for index in sorted(used):
        cell = layout.cell(index)
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
            cell.clear_shapes()
            continue
        if cell.is_ghost_cell() or cell.is_empty():
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {' '.join(sorted(empty)[:20])}")

    # Library cells that the design does not use are dropped, so the file has one top cell.
    for cell in [layout.cell(index) for index in layout.each_top_cell()]:
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # No time stamps, so that the same layout gives the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)
    print(f"gds_merge: wrote {out}, top cell {top.name}, {len(used)} cells used")


def_file = globals().get("def")
main()
