#!/usr/bin/env python3
"""Top outline check: notch stages in their notches, no top cell in a tile's L outline."""

import argparse
import re
import sys

TILE_NAME = re.compile(r"^u_tile(\d+)$")
NOTCH_NAMES = (re.compile(r"(?:^|\.)tile\[(\d+)\]\.u_notch\."), re.compile(r"(?:^|\.)u_notch(\d+)\."))


def read_lef(paths):
    """Return {macro: (width, height, [overlap rects])} in microns from LEF files."""
    macros = {}
    for path in paths:
        name = None
        layer = None
        in_obs = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = [0.0, 0.0, []]
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name][0] = float(words[1])
                    macros[name][1] = float(words[3])
                elif words[0] == "OBS":
                    in_obs = True
                elif words[0] == "LAYER" and in_obs:
                    layer = words[1]
                elif words[0] == "RECT" and in_obs and layer == "OVERLAP":
                    macros[name][2].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) == 1 and in_obs:
                    in_obs = False
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return {key: tuple(value) for key, value in macros.items()}


def read_def(path):
    """Return the database units and the placed components as {name: (master, x, y, orient)}."""
    with open(path) as text:
        content = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    section = content[content.index("\nCOMPONENTS"):content.index("END COMPONENTS")]
    components = {}
    for entry in section.split(";")[1:]:
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    return units, components


def place_rect(rect, width, height, x, y, orient):
    """Move a rectangle of a master into the die for the given placement."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        corners = (x0, y0, x1, y1)
    elif orient == "FS":
        corners = (x0, height - y1, x1, height - y0)
    elif orient == "FN":
        corners = (width - x1, y0, width - x0, y1)
    elif orient == "S":
        corners = (width - x1, height - y1, width - x0, height - y0)
    else:
        raise ValueError(f"orientation {orient} is not handled")
    return (x + corners[0], y + corners[1], x + corners[2], y + corners[3])


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def notch_index(name):
    for pattern in NOTCH_NAMES:
        match = pattern.search(name)
        if match:
            return int(match.group(1))
    return -1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF files: the tile's and the cells'")
    parser.add_argument("--def", dest="def_file", required=True, help="placed top")
    arguments = parser.parse_args()

    macros = read_lef(arguments.lef)
    _, components = read_def(arguments.def_file)
    print(f"Outline check: {arguments.def_file}, {len(components)} placed components")

    # Each tile's L outline, and its notch as the box less the outline
    outlines = {}
    notches = {}
    for name, (master, x, y, orient) in components.items():
        match = TILE_NAME.match(name)
        if not match:
            continue
        width, height, shapes = macros[master]
        if not shapes:
            sys.exit(f"Outline check: {master} has no OVERLAP shapes")
        index = int(match.group(1))
        outlines[index] = [place_rect(shape, width, height, x, y, orient) for shape in shapes]
        notch_width = min(shape[0] for shape in shapes if shape[1] == 0)
        notch_height = min(shape[1] for shape in shapes if shape[0] == 0)
        notches[index] = place_rect((0, 0, notch_width, notch_height), width, height, x, y, orient)
        print(f"  {name} {orient}: notch ({notches[index][0]:.3f}, {notches[index][1]:.3f}) "
              f"to ({notches[index][2]:.3f}, {notches[index][3]:.3f})")
    if not outlines:
        sys.exit("Outline check: no tile found")

    # Every other cell against the outlines and the notches
    faults = []
    in_notch = {index: 0 for index in notches}
    checked = 0
    for name, (master, x, y, orient) in components.items():
        if TILE_NAME.match(name) or master not in macros:
            continue
        width, height, _ = macros[master]
        box = place_rect((0, 0, width, height), width, height, x, y, orient)
        checked += 1
        for index, shapes in outlines.items():
            if any(overlap(box, shape) for shape in shapes):
                faults.append(f"{name} ({master}) at ({x:.3f}, {y:.3f}) lies in the outline of u_tile{index}")
        index = notch_index(name)
        if index >= 0:
            if index not in notches:
                faults.append(f"{name} belongs to u_tile{index}, which is not placed")
            elif inside(box, notches[index]):
                in_notch[index] += 1
            else:
                faults.append(f"{name} ({master}) at ({x:.3f}, {y:.3f}) lies outside the notch of u_tile{index}")
    unknown = sum(1 for master, *_ in components.values() if master not in macros)
    print(f"  {checked} cells checked, {unknown} of masters without LEF skipped")
    for index in sorted(in_notch):
        print(f"  notch {index}: {in_notch[index]} cells of its stage inside")

    for fault in faults[:50]:
        print(f"  FAIL {fault}")
    if unknown:
        faults.append(f"{unknown} components have no LEF")
        print(f"  FAIL {unknown} components have no LEF")
    if faults:
        print(f"Outline check: FAIL, {len(faults)} faults")
        return 1
    print("Outline check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
