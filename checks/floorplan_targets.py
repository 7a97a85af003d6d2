#!/usr/bin/env python3
# Floorplan targets of the tile and the top

import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_text import (ParseError, component_box, is_fill_or_decap, is_standard_cell, masters_of,
                         overlaps, place_local, plain_name, read_design, read_library)
from verdict import Verdict, run

# Floorplan targets
TILE_HEIGHT_UM = 80.0
NOTCH_WIDTH_SHARE = 0.25
NOTCH_HEIGHT_UM = 20.0
# The routed tile is held within half a point of the 58% target. The tree
# and routing repair added 1.7% to the placed tile's area in run R012.
UTILIZATION_TARGET = 0.58
UTILIZATION_TOLERANCE = 0.005
GROWTH_AFTER_PLACEMENT = 0.017
CHANNEL_MAX_UM = 10.0
TILES_PER_ROW = 4
TOP_LAYER = {"rce_tile": "M6", "rce_top": "M7"}
SETTINGS = {"rce_tile": ["flow/rce_tile.tcl", "flow/rce_tile.mk"],
            "rce_top": ["flow/top_settings.tcl", "flow/rce_top.mk"]}

# Top pins by edge, first match wins
EDGE_RULES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("m_axi_*", "north"),
    ("core_clk", "north"), ("fabric_clk", "north"), ("tck", "north"),
    ("core_rst_n", "north"), ("fabric_rst_n", "north"), ("trst_n", "north"),
    ("tms", "north"), ("tdi", "north"), ("tdo", "north"),
    ("scan_*", "south"), ("test_mode", "south"),
]

TILE_NAME = re.compile(r"^u_tile(\d+)$")
NOTCH_NAMES = (re.compile(r"(?:^|\.)u_notch(\d+)\."), re.compile(r"(?:^|\.)tile\[(\d+)\]\.u_notch\."))


def um(design, value):
    return value / design.dbu


def box_text(design, box):
    return "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*(um(design, value) for value in box))


def edges_of(box, die):
    found = set()
    if box[0] == die[0]:
        found.add("west")
    if box[2] == die[2]:
        found.add("east")
    if box[1] == die[1]:
        found.add("south")
    if box[3] == die[3]:
        found.add("north")
    return found


def notch_index(name):
    plain = plain_name(name)
    for pattern in NOTCH_NAMES:
        match = pattern.search(plain)
        if match:
            return int(match.group(1))
    return None


def read_settings(paths, verdict, library, top_layer):
    """Check the layers that the flow's settings give to signal routing and pins"""
    found = {}
    for path in paths:
        print(f"settings: {path}")
        if not os.path.exists(path):
            verdict.require(not path.endswith(".tcl"), f"the flow's settings file {path} is missing")
            continue
        make_file = path.endswith(".mk")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if make_file:
                    match = re.match(r"\s*(\w*LAYERS?\w*)\s*[:?+]?=\s*(.*?)\s*$", line)
                else:
                    match = re.match(r"\s*set\s+(\w*layers?)\s+(.*?)\s*$", line)
                if not match:
                    continue
                name, value = match.groups()
                words = value.strip("{}\"").replace("-", " ").split()
                if not words or not all(word in library.layers for word in words):
                    if name == "routing_layers" or name.lower().endswith("_layers"):
                        verdict.fault(f"{path} line {number}: cannot read the layers of {name}: {value}")
                    continue
                found[name] = (path, number, words, value)
    if "routing_layers" not in found:
        verdict.fault("the flow's settings set no routing_layers")
    limit = library.routing_rank(top_layer)
    for name, (path, number, words, value) in sorted(found.items()):
        if name == "pin_layer":
            continue
        top = max(words, key=library.routing_rank)
        bottom = min(words, key=library.routing_rank)
        print(f"  {name} = {value}: {bottom} to {top}")
        verdict.require(library.routing_rank(top) <= limit,
                        f"{path} line {number}: {name} reaches {top}, above {top_layer}")


class Wires:
    """Collects what the routing of a DEF needs checked"""

    def __init__(self, library):
        self.library = library
        self.layers = {False: set(), True: set()}
        self.zones = []
        self.hits = []

    def __call__(self, net, layer, box, via):
        if layer in self.library.layers and self.library.layers[layer].type == "ROUTING":
            self.layers[net.special].add(layer)
        for zone in self.zones:
            if overlaps(box, zone):
                self.hits.append((net.name, layer, box, via))


def check_wire_layers(design, library, wires, verdict, top_layer, supply_limit):
    limit = library.routing_rank(top_layer)
    for special in (False, True):
        used = sorted(wires.layers[special], key=library.routing_rank)
        kind = "supply" if special else "signal"
        print(f"{kind} wires on: {' '.join(used) if used else 'none'}")
        bound = top_layer if (not special or supply_limit) else None
        if bound is None:
            continue
        above = [layer for layer in used if library.routing_rank(layer) > limit]
        verdict.require(not above, f"{kind} wires on {' '.join(above)}, above {top_layer}")


def check_pin_layers(design, library, verdict, top_layer):
    limit = library.routing_rank(top_layer)
    high = set()
    for pin in design.pins.values():
        if pin.is_supply:
            continue
        for port in pin.ports:
            for layer, _ in port.shapes:
                if library.is_routing(layer) and library.routing_rank(layer) > limit:
                    high.add(pin.name)
    verdict.require(not high, f"{len(high)} signal pins lie above {top_layer}, such as {sorted(high)[:3]}")


def placed_boxes(design, masters, verdict, allow_unplaced):
    boxes = {}
    unplaced = []
    for name, component in design.components.items():
        if not component.placed:
            unplaced.append(name)
            continue
        boxes[name] = component_box(component, masters[name], design.dbu)
    print(f"components: {len(design.components)}, placed {len(boxes)}, not placed {len(unplaced)}")
    if unplaced and not allow_unplaced:
        verdict.fault(f"{len(unplaced)} components are not placed, such as {plain_name(unplaced[0])}")
    return boxes


def check_tile(design, library, args, verdict):
    dbu = design.dbu
    die = design.die
    width = die[2] - die[0]
    height = die[3] - die[1]
    print(f"die: {box_text(design, die)}, W = {um(design, width):.3f} um, height {um(design, height):.3f} um")
    verdict.require(len(design.die_points) == 4, "the die is not a rectangle")
    verdict.require(height == round(TILE_HEIGHT_UM * dbu),
                    f"die height is {um(design, height):.3f} um, not {TILE_HEIGHT_UM:.0f} um")

    # Notch
    notch_width = width * NOTCH_WIDTH_SHARE
    if notch_width != int(notch_width):
        print(f"  note: W/4 = {notch_width / dbu:.4f} um is off the database grid, rounded")
    notch = (die[0], die[1], die[0] + round(notch_width), die[1] + round(NOTCH_HEIGHT_UM * dbu))
    print(f"notch: {box_text(design, notch)} (W/4 by {NOTCH_HEIGHT_UM:.0f} um at the south-west corner)")

    # Rows
    in_notch = []
    south_arm = 0
    west_arm = 0
    for row in design.rows:
        if row.site not in library.sites:
            raise ParseError(f"row {row.name} uses the site {row.site}, which no LEF has")
        site_width, site_height = library.sites[row.site]
        box = row.box(round(site_width * dbu), round(site_height * dbu))
        if overlaps(box, notch):
            in_notch.append(row.name)
        if box[1] < notch[3] and box[0] >= notch[2]:
            south_arm += 1
        if box[1] >= notch[3] and box[0] < notch[2]:
            west_arm += 1
    print(f"rows: {len(design.rows)}, {south_arm} beside the notch, {west_arm} above it reaching the west edge")
    verdict.require(not in_notch, f"{len(in_notch)} rows reach into the notch, such as {in_notch[:3]}")
    verdict.require(south_arm > 0 and west_arm > 0, "the rows do not form an L-shaped core")

    # Cells
    masters = masters_of(design, library)
    boxes = placed_boxes(design, masters, verdict, args.allow_unplaced)
    inside = [name for name, box in boxes.items() if overlaps(box, notch)]
    verdict.require(not inside, f"{len(inside)} cells lie in the notch, such as {plain_name(inside[0]) if inside else ''}")

    # Supply and signal wires
    wires = args.wires
    hits = {}
    for net, layer, box, via in wires.hits:
        hits.setdefault(net, []).append((layer, box))
    for pin in design.pins.values():
        for port in pin.ports:
            if port.status:
                for layer, box in port.boxes():
                    if overlaps(box, notch):
                        hits.setdefault(f"pin {pin.name}", []).append((layer, box))
    print(f"wire and pin shapes in the notch: {sum(len(item) for item in hits.values())}")
    for net, shapes in sorted(hits.items())[:5]:
        layer, box = shapes[0]
        print(f"  {plain_name(net)}: {len(shapes)} shapes, first on {layer} at {box_text(design, box)}")
    verdict.require(not hits, f"wires of {len(hits)} nets or pins lie in the notch, such as {plain_name(sorted(hits)[0]) if hits else ''}")

    # Signal pins
    signal = [pin for pin in design.pins.values() if not pin.is_supply]
    misplaced = []
    for pin in signal:
        shapes = [box for port in pin.ports if port.status for _, box in port.boxes()]
        if not shapes or any(box[1] != die[1] or box[0] < notch[2] for box in shapes):
            misplaced.append(pin.name)
    print(f"signal pins: {len(signal)}, {len(signal) - len(misplaced)} on the south edge east of the notch")
    for name in misplaced[:5]:
        shapes = [box for port in design.pins[name].ports if port.status for _, box in port.boxes()]
        print(f"  {name}: {box_text(design, shapes[0]) if shapes else 'not placed'}")
    verdict.require(not misplaced, f"{len(misplaced)} signal pins are not on the south edge east of the notch, such as {misplaced[:3]}")

    # Utilization
    cell_area = 0.0
    counted = 0
    for name, component in design.components.items():
        macro = masters[name]
        if is_standard_cell(macro) and not is_fill_or_decap(macro):
            cell_area += macro.width * macro.height
            counted += 1
    width_um = um(design, width)
    shape_area = width_um * um(design, height) - um(design, notch[2] - notch[0]) * NOTCH_HEIGHT_UM
    utilization = cell_area / shape_area
    routed = design.wired_nets > 0
    low = UTILIZATION_TARGET - UTILIZATION_TOLERANCE
    high = UTILIZATION_TARGET + UTILIZATION_TOLERANCE
    if not routed:
        low /= 1 + GROWTH_AFTER_PLACEMENT
        high /= 1 + GROWTH_AFTER_PLACEMENT
    stage = "routed" if routed else "placed"
    print(f"utilization: {counted} cells with taps, {cell_area:.1f} um2 over the L-shaped "
          f"{shape_area:.1f} um2 (75 W = {75 * width_um:.1f} um2) = {100 * utilization:.2f}%")
    if routed:
        print(f"  routed tile ({design.wired_nets} routed nets): {100 * low:.2f}% to {100 * high:.2f}%")
    else:
        print(f"  placed tile: {100 * low:.2f}% to {100 * high:.2f}%, the routed band over {1 + GROWTH_AFTER_PLACEMENT:.3f}")
    verdict.require(utilization <= high, f"{stage} utilization {100 * utilization:.2f}% is above {100 * high:.2f}%")
    verdict.require(utilization >= low, f"{stage} utilization {100 * utilization:.2f}% is below {100 * low:.2f}%, so the tile is wider than its cells need")

    # Layers
    read_settings(args.settings, verdict, library, TOP_LAYER["rce_tile"])
    check_pin_layers(design, library, verdict, TOP_LAYER["rce_tile"])
    check_wire_layers(design, library, wires, verdict, TOP_LAYER["rce_tile"], supply_limit=True)


def check_top(design, library, args, verdict):
    dbu = design.dbu
    die = design.die
    print(f"die: {box_text(design, die)}")
    verdict.require(len(design.die_points) == 4, "the die is not a rectangle")
    masters = masters_of(design, library)

    # Tiles
    tiles = {}
    for name, component in design.components.items():
        if component.master == args.tile:
            match = TILE_NAME.match(plain_name(name))
            if not match:
                verdict.fault(f"tile instance {plain_name(name)} is not named u_tile<k>")
                continue
            tiles[int(match.group(1))] = component
    print(f"tiles: {len(tiles)} instances of {args.tile}")
    if not verdict.require(sorted(tiles) == list(range(2 * TILES_PER_ROW)),
                           f"expected tiles u_tile0 to u_tile{2 * TILES_PER_ROW - 1}, found {sorted(tiles)}"):
        return
    unplaced = [index for index, tile in tiles.items() if not tile.placed]
    if not verdict.require(not unplaced, f"tiles {unplaced} are not placed"):
        return
    macro = library.macros[args.tile]
    tile_width = round(macro.width * dbu)
    tile_height = round(macro.height * dbu)
    tile_boxes = {index: component_box(tile, macro, dbu) for index, tile in tiles.items()}
    local_notch = (0, 0, round(tile_width * NOTCH_WIDTH_SHARE), round(NOTCH_HEIGHT_UM * dbu))
    notches = {index: place_local(local_notch, tile_width, tile_height, tile.x, tile.y, tile.orient)
               for index, tile in tiles.items()}

    # Rows of tiles
    by_y = {}
    for index, tile in tiles.items():
        by_y.setdefault(tile.y, []).append(index)
    rows = sorted(by_y.items(), reverse=True)
    if verdict.require(len(rows) == 2 and all(len(members) == TILES_PER_ROW for _, members in rows),
                       f"tiles stand in {len(rows)} rows of {[len(m) for _, m in rows]}, not two rows of four"):
        for (y, members), row_name, orient, expected in zip(rows, ("north", "south"), ("N", "FS"),
                                                            (range(0, TILES_PER_ROW), range(TILES_PER_ROW, 2 * TILES_PER_ROW))):
            members.sort(key=lambda index: tiles[index].x)
            print(f"{row_name} row at y = {um(design, y):.3f} um: " +
                  ", ".join(f"u_tile{index} {tiles[index].orient} at x = {um(design, tiles[index].x):.3f}" for index in members))
            wrong = [index for index in members if tiles[index].orient != orient]
            verdict.require(not wrong, f"{row_name} row tiles {wrong} are not {orient}")
            verdict.require(sorted(members) == list(expected),
                            f"{row_name} row holds tiles {sorted(members)}, not {list(expected)}")
            for left, right in zip(members, members[1:]):
                channel = tile_boxes[right][0] - tile_boxes[left][2]
                print(f"  channel u_tile{left} to u_tile{right}: {um(design, channel):.3f} um")
                verdict.require(0 <= channel <= round(CHANNEL_MAX_UM * dbu),
                                f"channel between u_tile{left} and u_tile{right} is {um(design, channel):.3f} um, "
                                f"outside 0 to {CHANNEL_MAX_UM:.0f} um")
        north = sorted(tiles[index].x for index in rows[0][1])
        south = sorted(tiles[index].x for index in rows[1][1])
        verdict.require(north == south, "the south row's tiles do not stand below the north row's")
    for index in sorted(notches):
        print(f"notch of u_tile{index}: {box_text(design, notches[index])}")

    # SRAMs
    for name, component in sorted(design.components.items()):
        master = masters[name]
        if master.cls == "BLOCK" and component.master != args.tile:
            print(f"macro {plain_name(name)} ({component.master}): {component.orient} at "
                  f"({um(design, component.x or 0):.3f}, {um(design, component.y or 0):.3f})")
            verdict.require(component.placed, f"macro {plain_name(name)} is not placed")
            verdict.require(component.orient in ("N", "FN"),
                            f"macro {plain_name(name)} is {component.orient}, not N (R0) or FN (MY)")

    # Cells against the tiles
    boxes = placed_boxes(design, masters, verdict, args.allow_unplaced)
    notch_cells = {index: 0 for index in tiles}
    astray = []
    intruders = []
    for name, box in boxes.items():
        if design.components[name].master == args.tile:
            continue
        index = notch_index(name)
        if index is not None:
            if index not in notches:
                astray.append((name, f"names tile {index}, which does not exist"))
                continue
            notch = notches[index]
            if box[0] >= notch[0] and box[1] >= notch[1] and box[2] <= notch[2] and box[3] <= notch[3]:
                notch_cells[index] += 1
            else:
                astray.append((name, f"lies outside the notch of u_tile{index} at {box_text(design, box)}"))
            continue
        for tile_index, tile_box in tile_boxes.items():
            if not overlaps(box, tile_box):
                continue
            part = (max(box[0], tile_box[0]), max(box[1], tile_box[1]), min(box[2], tile_box[2]), min(box[3], tile_box[3]))
            notch = notches[tile_index]
            if not (part[0] >= notch[0] and part[1] >= notch[1] and part[2] <= notch[2] and part[3] <= notch[3]):
                intruders.append((name, tile_index))
    unplaced_stage = sum(1 for name, component in design.components.items()
                         if not component.placed and notch_index(name) is not None)
    print("notch stage cells in place: " + ", ".join(f"u_tile{index} {count}" for index, count in sorted(notch_cells.items()))
          + (f"; {unplaced_stage} not placed" if unplaced_stage else ""))
    for name, reason in astray[:5]:
        print(f"  {plain_name(name)} {reason}")
    verdict.require(not astray, f"{len(astray)} notch stage cells are outside their notch, such as {plain_name(astray[0][0]) if astray else ''}")
    for index, count in sorted(notch_cells.items()):
        if unplaced_stage == 0:
            verdict.require(count > 0, f"no notch stage cell found in the notch of u_tile{index}")
    for name, index in intruders[:5]:
        print(f"  {plain_name(name)} lies in the L outline of u_tile{index}")
    verdict.require(not intruders, f"{len(intruders)} top cells lie in a tile's L outline, such as "
                                   f"{plain_name(intruders[0][0]) + ' in u_tile' + str(intruders[0][1]) if intruders else ''}")

    # Pins by edge
    counts = {}
    for pin in sorted(design.pins.values(), key=lambda item: item.name):
        if pin.is_supply:
            continue
        edge = next((edge for pattern, edge in EDGE_RULES if fnmatch.fnmatchcase(pin.name, pattern)), None)
        if edge is None:
            verdict.fault(f"pin {pin.name} has no edge rule")
            continue
        shapes = [box for port in pin.ports if port.status for _, box in port.boxes()]
        if not shapes:
            verdict.fault(f"pin {pin.name} is not placed")
            continue
        if all(edge in edges_of(box, die) for box in shapes):
            counts[edge] = counts.get(edge, 0) + 1
        else:
            touched = sorted(set().union(*(edges_of(box, die) for box in shapes))) or ["no edge"]
            verdict.fault(f"pin {pin.name} lies on {', '.join(touched)}, not on the {edge} edge")
    print("signal pins on their edge: " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))

    # Layers
    read_settings(args.settings, verdict, library, TOP_LAYER["rce_top"])
    check_pin_layers(design, library, verdict, TOP_LAYER["rce_top"])
    check_wire_layers(design, library, args.wires, verdict, TOP_LAYER["rce_top"], supply_limit=False)


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan targets of a placed or routed DEF.")
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--settings", action="append",
                        help="the flow's settings files of the level, Tcl or make include")
    parser.add_argument("--tile", default="rce_tile", help="master name of the tile in the top")
    parser.add_argument("--allow-unplaced", action="store_true",
                        help="skip components without a place, as in a floorplan DEF")
    args = parser.parse_args()
    args.settings = args.settings or SETTINGS[args.level]
    name = f"floorplan_targets/{args.level}"

    def body():
        verdict = Verdict(name)
        for path in args.lef:
            print(f"read LEF {path}")
        library = read_library(args.lef)
        args.wires = Wires(library)
        print(f"read DEF {args.def_file}")
        design = read_design_with_zones(args, library)
        print(f"design {design.name}: {len(design.components)} components, {len(design.pins)} pins, "
              f"{len(design.nets)} nets, {design.wired_nets} of them routed, {len(design.rows)} rows, "
              f"{design.dbu} units a micron")
        verdict.require(design.name == args.level, f"the DEF holds {design.name}, not {args.level}")
        if args.level == "rce_tile":
            check_tile(design, library, args, verdict)
        else:
            check_top(design, library, args, verdict)
        return verdict

    return run(name, body)


def read_design_with_zones(args, library):
    """Read the DEF, watching the tile's notch for wires on the way"""
    if args.level == "rce_tile":
        die = die_area(args.def_file)
        dbu = die[4]
        width = die[2] - die[0]
        args.wires.zones.append((die[0], die[1], die[0] + round(width * NOTCH_WIDTH_SHARE),
                                 die[1] + round(NOTCH_HEIGHT_UM * dbu)))
    return read_design(args.def_file, library, args.wires)


def die_area(path):
    """Die box and units from a DEF's header, read before the whole file"""
    dbu = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(float(words[3]))
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(float(word)) for word in words if re.match(r"^-?[0-9.]+$", word)]
                if dbu is None or len(numbers) < 4:
                    break
                xs = numbers[0::2]
                ys = numbers[1::2]
                return (min(xs), min(ys), max(xs), max(ys), dbu)
            elif words[:1] in (["COMPONENTS"], ["ROW"]):
                break
    raise ParseError(f"{path}: no UNITS and DIEAREA before the rows")


if __name__ == "__main__":
    sys.exit(main())
