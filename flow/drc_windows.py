#!/usr/bin/env python3
# DRC windows drawn by sign-off runs

import argparse
import glob
import math
import os
import sys

import klayout.db as db


def windows(folder, pitch):
    found = set()
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        raise SystemExit(f"{folder}: no window GDS")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        box = layout.top_cell().dbbox()
        centre_x = (box.left + box.right) / 2
        centre_y = (box.bottom + box.top) / 2
        found.add((int(centre_x // pitch), int(centre_y // pitch)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--pitch", type=float, default=10.0)
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()
    total = math.ceil(args.die[0] / args.pitch) * math.ceil(args.die[1] / args.pitch)
    union = set()
    for folder in args.folders:
        drawn = windows(folder, args.pitch)
        union |= drawn
        print(f"{folder}: {len(drawn)} windows, {len(union)} of {total} so far ({100 * len(union) / total:.1f}%)")
    print(f"covered: {len(union)} of {total} windows ({100 * len(union) / total:.1f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
