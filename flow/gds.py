#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds_file", type=Path)
    parser.add_argument("--technology", type=Path, required=True, help="the platform's .lyt")
    parser.add_argument("--lef", type=Path, action="append", default=[])
    parser.add_argument("--gds", type=Path, action="append", default=[], help="cell layouts, in order")
    parser.add_argument("--allow-empty", default="^$", help="cells without a layout, as a regular expression")
    arguments = parser.parse_args()

    # DEF
    # The platform's reader options give the layer map. LEF paths are given
    # whole, since the reader would take them from the DEF's folder and lose
    # the vias.
    technology = db.Technology()
    technology.load(str(arguments.technology))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path.resolve()) for path in arguments.lef]

    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.top_cell()
    design = top.name

    # MASTERS
    # The DEF reader draws each master from its LEF. These abstracts are
    # cleared and the layouts from the GDS files take their place.
    masters = set()
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            masters.add(cell.name)
    for name in masters:
        layout.cell(name).clear()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.gds:
        layout.read(str(path), merge)

    # Cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.name != design:
            layout.prune_cell(cell.cell_index(), -1)
    if layout.top_cell().name != design:
        sys.exit(f"gds: top cell is {layout.top_cell().name}, not {design}")

    allowed = re.compile(arguments.allow_empty)
    missing = []
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell.is_empty() and not allowed.match(name):
            missing.append(name)
        elif cell.is_empty():
            print(f"gds: {name} has no layout and stays an empty cell")
    if missing:
        sys.exit(f"gds: no layout for {' '.join(missing)}")

    arguments.gds_file.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.gds_file))
    print(f"gds: wrote {arguments.gds_file} with {len(masters)} masters under {design}")


if __name__ == "__main__":
    main()
