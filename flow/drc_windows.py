#!/usr/bin/env python3
# DRC windows drawn by sign-off runs

import argparse
import glob
import math
import os
import statistics
import sys

import klayout.db as db


def windows(folder, pitch, step_x, step_y):
    found = set()
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise SystemExit(f"{folder}: no window GDS")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        # The die's boundary and the straps that cross the window run past
        # it, but most layers' shapes are cut at the window's edges: the
        # window's sides are the middle values of the sides of the layers'
        # boxes that are narrower than two windows.
        top = layout.top_cell()
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()]
        boxes = [box for box in boxes if not box.empty()]
        if not boxes:
            raise SystemExit(f"{path}: no shapes")
        narrow_x = [box for box in boxes if box.width() < 2 * pitch]
        narrow_y = [box for box in boxes if box.height() < 2 * pitch]
        if not narrow_x or not narrow_y:
            raise SystemExit(f"{path}: no layer cut at the window")
        centre_x = (statistics.median(b.left for b in narrow_x) + statistics.median(b.right for b in narrow_x)) / 2
        centre_y = (statistics.median(b.bottom for b in narrow_y) + statistics.median(b.top for b in narrow_y)) / 2
        found.add((int(centre_x // step_x), int(centre_y // step_y)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("--band", nargs=3, action="append", default=[], metavar=("NAME", "Y0", "Y1"),
                        help="also count the windows whose centre lies in y0 <= y < y1 (um)")
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    # The die is cut into ceil(side / pitch) windows a side, each of the
    # side's share, so a window is somewhat under the pitch.
    columns = math.ceil(args.die[0] / args.pitch)
    rows = math.ceil(args.die[1] / args.pitch)
    total = columns * rows
    union = set()
    for folder in args.folders:
        drawn = windows(folder, args.pitch, args.die[0] / columns, args.die[1] / rows)
        union |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(union)} of {total} so far ({100 * len(union) / total:.1f}%)")
    print(f"covered: {len(union)} of {total} windows ({100 * len(union) / total:.1f}%)")
    step_y = args.die[1] / rows
    for name, low, high in args.band:
        low, high = float(low), float(high)
        band_rows = [row for row in range(rows) if low <= (row + 0.5) * step_y < high]
        if not band_rows:
            raise SystemExit(f"band {name}: no window row has its centre in {low} to {high} um")
        in_band = [window for window in union if window[1] in band_rows]
        band_total = columns * len(band_rows)
        print(f"band {name} ({low:g} to {high:g} um, {len(band_rows)} rows): {len(in_band)} of {band_total} windows "
              f"({100 * len(in_band) / band_total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
