#!/usr/bin/env python3
# SLVT share of the cells, by level and overall

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import is_logic_cell, masters_of, read_design, read_library
from verdict import Verdict, run

# The specification's cap
SLVT_SHARE_MAX = 0.25
SLVT_SUFFIX = "_SL"


def count_cells(design, library):
    """Logic cells and SLVT cells; taps, endcaps, fill, decap and macros are left out"""
    masters = masters_of(design, library)
    cells = 0
    slvt = 0
    blocks = {}
    for name, component in design.components.items():
        macro = masters[name]
        if macro.cls == "BLOCK":
            blocks[component.master] = blocks.get(component.master, 0) + 1
            continue
        if not is_logic_cell(macro):
            continue
        cells += 1
        if component.master.endswith(SLVT_SUFFIX):
            slvt += 1
    return cells, slvt, blocks


def share_text(slvt, cells):
    return f"{slvt} of {cells} cells are SLVT ({100.0 * slvt / cells:.2f}%)" if cells else "no cells"


def main():
    parser = argparse.ArgumentParser(description="Check the share of SLVT cells at each level and overall.")
    parser.add_argument("--def", dest="def_files", action="append", required=True,
                        help="a placed or routed DEF of each level; the top's counts each block it instantiates")
    parser.add_argument("--lef", action="append", default=[], required=True)
    args = parser.parse_args()
    name = "slvt_share"

    def body():
        verdict = Verdict(name)
        for path in args.lef:
            print(f"read LEF {path}")
        library = read_library(args.lef)
        levels = {}
        for path in args.def_files:
            print(f"read DEF {path}")
            design = read_design(path, library)
            cells, slvt, blocks = count_cells(design, library)
            levels[design.name] = (cells, slvt, blocks)
            print(f"{design.name}: {share_text(slvt, cells)}" +
                  ("; macros " + ", ".join(f"{master} x{count}" for master, count in sorted(blocks.items())) if blocks else ""))
            verdict.require(cells > 0, f"{design.name} has no logic cells")
            if cells:
                verdict.require(slvt <= SLVT_SHARE_MAX * cells,
                                f"{design.name}: SLVT share {100.0 * slvt / cells:.2f}% is above {100 * SLVT_SHARE_MAX:.0f}%")

        # Count each level once for every instance of it under the others
        used = {level: 0 for level in levels}
        for level, (_, _, blocks) in levels.items():
            for master, count in blocks.items():
                if master in used:
                    used[master] += count
        roots = [level for level, count in used.items() if count == 0]
        total_cells = 0
        total_slvt = 0
        for level, (cells, slvt, _) in levels.items():
            copies = used[level] if used[level] else 1
            total_cells += copies * cells
            total_slvt += copies * slvt
            print(f"  {level} counted {'once' if copies == 1 else f'{copies} times'}")
        missing = sorted({master for _, _, blocks in levels.values() for master in blocks} - set(levels))
        if missing:
            print(f"  macros without a DEF, which add no cells: {', '.join(missing)}")
        if len(roots) > 1:
            print(f"  note: the levels {', '.join(sorted(roots))} are counted side by side")
        print(f"overall: {share_text(total_slvt, total_cells)}")
        if total_cells:
            verdict.require(total_slvt <= SLVT_SHARE_MAX * total_cells,
                            f"overall SLVT share {100.0 * total_slvt / total_cells:.2f}% is above {100 * SLVT_SHARE_MAX:.0f}%")
        return verdict

    return run(name, body)


if __name__ == "__main__":
    sys.exit(main())
