#!/usr/bin/env python3
# ============================================================================
# gds_merge.py
# Final DEF to GDS with cell and block layouts
# ============================================================================
"""usage: gds_merge.py DEF OUT.gds --lef LEF... --gds GDS... [--allow-empty REGEX] [--top NAME]

The DEF is read with the LEF files (technology first) through the layer map
of the kit's KLayout technology. Every cell that the DEF places takes its
layout from the GDS files. A cell without one fails the merge, unless its
name matches --allow-empty, as the kit's SRAM models do, which ship no layout.
"""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

VIA_LAYERS = ("V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8")


def layer_map(technology):
    """The LEF/DEF layer map of a KLayout technology file."""
    root = ElementTree.parse(technology).getroot()
    text = root.find("./reader-options/lefdef/layer-map").text
    entries = re.findall(r"'([^']+)'", text)
    if not entries:
        raise ValueError(f"{technology} has no LEF/DEF layer map")
    return db.LayerMap.from_string("\n".join(entries)), entries


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--allow-empty", default="")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.technology, *arguments.lef, *arguments.gds]:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing file {path}")

    # Design from DEF, with the LEF paths given whole so that they do not
    # depend on the folder of the DEF
    mapping, entries = layer_map(arguments.technology)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.layer_map = mapping
    config.create_other_layers = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.pins_datatype = 251
    config.produce_labels = True
    config.labels_suffix = ".LABEL"
    config.labels_datatype = 2
    config.produce_cell_outlines = True
    config.cell_outline_layer = "DIEAREA"
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    # The design takes the database unit of the cell layouts. Read into a
    # layout of another unit, the cells' shapes keep their integer
    # coordinates and the design comes out scaled.
    cell_units = set()
    for path in arguments.gds:
        probe = db.Layout()
        probe.read(path)
        cell_units.add(round(probe.dbu, 9))
    if len(cell_units) != 1:
        sys.exit(f"gds_merge: the cell layouts have several database units {sorted(cell_units)}")
    config.dbu = cell_units.pop()
    layout = db.Layout()
    layout.dbu = config.dbu
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Cell layouts over the DEF's placeholders. Each GDS is read into the
    # design, and a cell that it holds replaces the one of that name, so a
    # cell that a block's GDS and the kit's both hold is written once.
    placeholders = {cell.name for cell in layout.each_cell()
                    if cell.cell_index() != top.cell_index() and cell.is_empty()}
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        layout.read(path, gds_options)
    top = layout.cell(top.name)
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    for name in sorted(placeholders):
        cell = layout.cell(name)
        if cell is not None and cell.is_empty() and (allowed is None or not allowed.fullmatch(name)):
            missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {missing[:5]}")
    merged = len(placeholders)

    # Cells that a GDS brought along but the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell in list(layout.each_cell()):
        if cell.cell_index() not in used and layout.is_valid_cell_index(cell.cell_index()):
            layout.delete_cell(cell.cell_index())

    # A DEF read without its LEF loses the vias with only a warning, so a
    # layout without via shapes is refused.
    vias = 0
    for name in VIA_LAYERS:
        number = layer_number(name, entries)
        index = layout.find_layer(*number) if number else None
        if index is not None:
            vias += count_shapes(top, index)
    if vias == 0:
        sys.exit("gds_merge: the merged layout has no via shapes")

    layout.write(arguments.out)
    print(f"gds_merge: {top.name} with {merged} cell layouts and {vias} via shapes, written to {arguments.out}")


def layer_number(name, entries):
    """GDS layer and datatype of a LEF layer name, or None."""
    for entry in entries:
        label, _, target = entry.partition(" : ")
        if label.strip() == name:
            layer, datatype = target.strip().split("/")
            return int(layer), int(datatype)
    return None


def count_shapes(cell, index):
    count = 0
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    return count


if __name__ == "__main__":
    main()
