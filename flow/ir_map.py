#!/usr/bin/env python3
"""IR drop map: the worst static drop in each bin of a level, as a PNG with a caption."""

import argparse
import csv
import json
import math
import re
import sys
import textwrap
import tomllib

from congestion_map import read_sizes, write_png


def read_layout(path, sizes):
    """Return the die (x0, y0, x1, y1), {instance: master} and {macro instance: box}, in microns."""
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", content).groups()]
    section = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    masters = {}
    boxes = {}
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        masters[name] = master
        if master not in sizes:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        boxes[name] = (x, y, x + width, y + height)
    return die, masters, boxes


def read_drops(path, supply, ground):
    """Return [(instance, x, y, drop in volts)] from a voltage file of the sign-off's IR check."""
    drops = []
    with open(path) as listing:
        for row in csv.DictReader(listing):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        raise SystemExit(f"{path}: no pin voltages")
    return drops


def read_power(path):
    """Return the power in mW, the workload's run, its length in ns and whether the sign-off calls it an estimate."""
    with open(path) as text:
        report = json.load(text)
    power = report.get("checks", {}).get("power")
    if "power_mw" not in report.get("figures", {}) or not power:
        raise SystemExit(f"{path}: no power figure, so the map has no power to rest on")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    workload = re.search(r"on the run (\S+?),", total)
    estimate = any("estimate" in note for note in power.get("notes", []))
    length = report["figures"].get("workload_ns", 0.0)
    return report["figures"]["power_mw"], workload.group(1) if workload else "unknown", length, estimate


def read_window(path, length):
    """Return the power window of a sign-off configuration as text."""
    with open(path, "rb") as text:
        power = tomllib.load(text).get("power", {})
    if "from_ns" in power or "to_ns" in power:
        return (f" over {length:.0f} ns from {power.get('from_ns', 'its start')} to "
                f"{power.get('to_ns', 'its end')}")
    return f" over the whole run ({length:.0f} ns)"


def read_sources(path, net):
    """Return the feed points [(x, y)] of a net from a sign-off configuration's power sources."""
    with open(path, "rb") as text:
        sources = tomllib.load(text).get("power", {}).get("sources", {}).get(net, [])
    return [(float(x), float(y)) for _, x, y in sources]


def describe(instance, master):
    """Return what kind of cell an instance is, from its name and master."""
    if instance.startswith("clkbuf"):
        return "clock tree buffer"
    kinds = (("DFF", "flip-flop"), ("SDF", "scan flip-flop"), ("ICG", "clock gate"), ("BUF", "buffer"),
             ("HB", "buffer"), ("INV", "inverter"), ("TAPCELL", "tap cell"), ("FILLER", "filler"), ("DECAP", "decap"))
    return next((kind for prefix, kind in kinds if master.startswith(prefix)), "cell")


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
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--config", required=True, help="the sign-off configuration of the run")
    parser.add_argument("--run", required=True, help="name of the run in the table of runs")
    parser.add_argument("--level", required=True, help="name of the level in the caption")
    parser.add_argument("--sources", action="store_true", help="give the distance to the configuration's feed points")
    parser.add_argument("--rst", help="document to which the figure and its caption are added")
    parser.add_argument("--image", help="path of the PNG as the document names it")
    args = parser.parse_args()

    net = "VSS" if args.ground else "VDD"
    die, masters, boxes = read_layout(args.def_path, read_sizes(args.lef))
    drops = read_drops(args.voltages, args.supply, args.ground)
    power, workload, length, estimate = read_power(args.report)
    width = int((die[2] - die[0]) * args.scale) + 1
    height = int((die[3] - die[1]) * args.scale) + 1

    def pixel(x, y):
        column = min(width - 1, max(0, int((x - die[0]) * args.scale)))
        row = min(height - 1, max(0, int((y - die[1]) * args.scale)))
        return column, row

    # Keep the worst drop of each pixel
    worst = [[None] * width for _ in range(height)]
    for _, x, y, drop in drops:
        column, row = pixel(x, y)
        if worst[row][column] is None or worst[row][column] < drop:
            worst[row][column] = drop

    # Paint macros grey, then each pixel that holds a pin by its drop
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for box in boxes.values():
        for y in range(max(0, int((box[1] - die[1]) * args.scale)), min(height, int((box[3] - die[1]) * args.scale) + 1)):
            for x in range(max(0, int((box[0] - die[0]) * args.scale)), min(width, int((box[2] - die[0]) * args.scale) + 1)):
                pixels[height - 1 - y][x] = (200, 200, 200)
    limit = args.limit_pct / 100 * args.supply
    for row in range(height):
        for column in range(width):
            if worst[row][column] is not None:
                pixels[height - 1 - row][column] = colour(worst[row][column] / limit)

    # Ring the worst pin in black
    # Filler and tap cells on the same rail show the same voltage as their
    # neighbours, so a cell that draws current is named before them.
    def rank(item):
        master = masters.get(item[0], "")
        return round(item[3], 6), not master.startswith(("FILLER", "TAPCELL", "DECAP"))

    instance, peak_x, peak_y, peak = max(drops, key=rank)
    column, row = pixel(peak_x, peak_y)
    radius = 6
    for step in range(360):
        x = column + int(round(radius * math.cos(math.radians(step))))
        y = row + int(round(radius * math.sin(math.radians(step))))
        if 0 <= x < width and 0 <= y < height:
            pixels[height - 1 - y][x] = (0, 0, 0)
    write_png(args.png, width, height, pixels)

    # Say what lies at the worst pin
    master = masters.get(instance, "no cell of this DEF")
    around = [name for name, box in boxes.items()
              if name != instance and box[0] <= peak_x <= box[2] and box[1] <= peak_y <= box[3]]
    if instance in boxes:
        place = f"a supply pin of the {master} macro {instance}"
    else:
        place = f"the {describe(instance, master)} {instance} ({master})"
        if around:
            place += f", inside the outline of {around[0]}"
        elif boxes:
            place += ", outside every macro"
    feed = ""
    if args.sources:
        points = read_sources(args.config, net)
        if not points:
            raise SystemExit(f"{args.config}: no power sources for {net}")
        nearest = min(math.hypot(x - peak_x, y - peak_y) for x, y in points)
        feed = f", {nearest:.1f} um from the nearest {net} feed point"
    percent = 100 * peak / args.supply
    print(f"IR map: {len(drops)} pins, worst drop {1e3 * peak:.2f} mV ({percent:.2f}% of {args.supply} V, "
          f"red at {args.limit_pct}%) at {instance} ({peak_x:.2f}, {peak_y:.2f}), written to {args.png}")

    if args.rst:
        caption = (f"{args.level}, {net}, run {args.run}: static drop at each pin at {power:.2f} mW, the power of "
                   f"the bench run {workload}{read_window(args.config, length)}. White is no drop and red is the level's "
                   f"{args.limit_pct}% share. The worst drop is {1e3 * peak:.2f} mV ({percent:.2f}% of "
                   f"{1e3 * args.supply:.0f} mV), ringed, at {place}, at ({peak_x:.2f}, {peak_y:.2f}) um{feed}.")
        if estimate:
            caption += " This is an estimate, because the power includes the SRAMs' assumed power."
        with open(args.rst, "a") as document:
            document.write(f".. figure:: {args.image or args.png}\n\n")
            document.write(textwrap.indent(textwrap.fill(caption, 76), "   ") + "\n\n")
        print(f"caption added to {args.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
