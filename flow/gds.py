#!/usr/bin/env python3
"""GDS of a routed level: its DEF's wires and pins with the cells' own layouts."""

import json
import re
import sys

import klayout.db as db


def main():
    inputs = json.load(open(sys.argv[1]))
    target = sys.argv[2]

    # The platform's layer map, with the LEF files named in full, since the
    # technology's own paths count from the DEF's folder
    technology = db.Technology()
    technology.load(inputs["technology"])
    options = technology.load_layout_options
    options.lefdef_config.lef_files = inputs["lefs"]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(inputs["def"], options)
    top = layout.cell(inputs["top"])
    if top is None:
        sys.exit(f"gds: no cell {inputs['top']} in {inputs['def']}")

    # Empty every cell but the top and the vias, then read the cells' layouts into them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in inputs["layouts"]:
        layout.read(path)

    # Keep only what the top uses
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(inputs["top"]).copy_tree(top)

    allowed = re.compile(inputs["empty"])
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    missing = [name for name in empty if not allowed.fullmatch(name)]
    for name in empty:
        print(f"gds: {name} has no layout" + ("" if name in missing else " (allowed)"))
    if missing:
        sys.exit(f"gds: {len(missing)} cells without a layout")
    merged.write(target)
    print(f"gds: {target} written, {merged.cells()} cells")


if __name__ == "__main__":
    main()
