#!/usr/bin/env python3
"""IR drop map: the worst static drop in each bin of a level, as a PNG."""

import argparse
import csv
import sys

from congestion_map import read_def, read_sizes, write_png


def read_drops(path, supply, ground):
    """Return [(x, y, drop in volts)] from a voltage file of the sign-off's IR check."""
    drops = []
    with open(path) as listing:
        for row in csv.DictReader(listing):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            drops.append((float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        raise SystemExit(f"{path}: no pin voltages")
    return drops


def colour(share):
    """Return white to yellow to red as the share of the limit goes from 0 to 1."""
    share = min(1.0, max(0.0, share))
    if share < 0.5:
        return (255, 255, int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's IR check")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so its voltage is its drop")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop that paints red, in percent of the supply")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    die, boxes = read_def(args.def_path, read_sizes(args.lef))
    drops = read_drops(args.voltages, args.supply, args.ground)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1

    # Keep the worst drop of each pixel
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in drops:
        column = min(width - 1, max(0, int((x - die[0]) * args.scale)))
        row = min(height - 1, max(0, int((y - die[1]) * args.scale)))
        if worst[row][column] is None or worst[row][column] < drop:
            worst[row][column] = drop

    # Paint macros grey, then each pixel that holds a pin by its drop
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for box in boxes:
        for y in range(max(0, int((box[1] - die[1]) * args.scale)), min(height, int((box[3] - die[1]) * args.scale) + 1)):
            for x in range(max(0, int((box[0] - die[0]) * args.scale)), min(width, int((box[2] - die[0]) * args.scale) + 1)):
                pixels[height - 1 - y][x] = (200, 200, 200)
    limit = args.limit_pct / 100 * args.supply
    for row in range(height):
        for column in range(width):
            if worst[row][column] is not None:
                pixels[height - 1 - row][column] = colour(worst[row][column] / limit)
    write_png(args.png, width, height, pixels)

    peak = max(drop for _, _, drop in drops)
    print(f"IR map: {len(drops)} pins, worst drop {1e3 * peak:.2f} mV "
          f"({100 * peak / args.supply:.2f}% of {args.supply} V, red at {args.limit_pct}%), written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
