"""Top GDS merge: the final DEF with the layouts of its cells and blocks."""

# Run by KLayout: klayout -zz -rd tech=LYT -rd def_file=DEF -rd gds='FILES' -rd empty=REGEX -rd out=GDS -r top_gds.py
# The tile's GDS carries its own copies of the standard cells. Each file's
# cells replace those of the same name, so a cell is never drawn twice, and
# the tile's cell replaces the empty one that the DEF reader made from its LEF.

import re
import sys

import pya


def component_masters(path):
    """Return the names of the masters that the DEF's components use."""
    masters = set()
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) >= 3 and words[0] == "-":
                    masters.add(words[2])
    if not masters:
        raise SystemExit(f"top GDS: {path} has no components")
    return masters


GENERATED_VIA = re.compile(r"\bVIA(\d\d_\d+_\d+_\d+_\d+)\b")


def plain_via_names(path):
    """Return a copy of the DEF in which no via is named like an array of a LEF via."""
    # The DEF reader takes a via named VIA45_1_2_58_58 for a 1 by 2 array of
    # the LEF's VIA45 and drops the shapes that the DEF gives it, so such
    # vias of the power grid lose most of their metal in the GDS.
    with open(path) as text:
        content = text.read()
    renamed, count = GENERATED_VIA.subn(r"GRIDVIA\1", content)
    copy = path[:-len(".def")] + "_gds.def" if path.endswith(".def") else path + ".gds.def"
    with open(copy, "w") as text:
        text.write(renamed)
    print(f"top GDS: {count} uses of generated via names renamed in {copy}")
    return copy


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

    # Read the DEF, with each LEF macro as a cell of its own
    layout = pya.Layout()
    layout.read(plain_via_names(def_file), options)
    top = layout.top_cells()[0]
    print(f"top GDS: read {def_file}, top cell {top.name}")

    # Empty the cells of the placed masters
    # The DEF reader makes a cell of each via too, whose shapes must stay.
    masters = component_masters(def_file)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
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
