"""Top GDS merge: the final DEF with the layouts of its cells and blocks."""

# Run by KLayout: klayout -zz -rd tech=LYT -rd def_file=DEF -rd gds='FILES' -rd empty=REGEX -rd out=GDS -r top_gds.py
# The tile's GDS carries its own copies of the standard cells. Each file's
# cells replace those of the same name, so a cell is never drawn twice, and
# the tile's cell replaces the empty one that the DEF reader made from its LEF.

import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

    # Read the DEF, with each LEF macro as a cell of its own
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cells()[0]
    print(f"top GDS: read {def_file}, top cell {top.name}")

    # Empty every macro cell, keeping the vias that the DEF reader made
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Read the layouts, each cell replacing one of the same name
    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    for path in gds.split():
        print(f"top GDS: read {path}")
        layout.read(path, merge)

    # Check that only the cells allowed to are empty
    allowed = re.compile(empty) if empty else None
    errors = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allowed and allowed.fullmatch(cell.name):
            print(f"top GDS: {cell.name} stays an empty cell, a black box")
        else:
            print(f"top GDS: ERROR {cell.name} has no layout")
            errors += 1
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(out)
    print(f"top GDS: wrote {out}, {errors} cells without layout")
    return 1 if errors else 0


sys.exit(main())
