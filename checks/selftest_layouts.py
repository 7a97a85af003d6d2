#!/usr/bin/env python3
# Small layouts and faulty copies for the checks' self-test

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import PACKAGE

DBU = 1000
ROW = 270
SITE = 54
MARGIN = 540
TILE_W = 43200
TILE_H = 80000
NOTCH_W = TILE_W // 4
NOTCH_H = 20000
CHANNEL = 8000
SPINE_H = 60000
TILE_CHAINS = 12
FLOPS_PER_TILE_CHAIN = 3
TOP_CORE_CHAINS = PACKAGE["TOP_CORE_CHAINS"]
TOP_FABRIC_CHAINS = PACKAGE["TOP_FABRIC_CHAINS"]
FLOP = "SDFHx1_ASAP7_75t_L"
FLOP_W = 1350
TAP = "TAPCELL_ASAP7_75t_L"
BUFFER = "BUFx2_ASAP7_75t_L"
SLVT_INVERTER = "INVx1_ASAP7_75t_SL"
BODY_CELL = "BUFx24_ASAP7_75t_L"
BODY_CELL_AREA = 1.62 * 0.27
# Area of the taps, flops, scan buffer and inverter of the generated tile, in um2
BODY_AREA_BEFORE = 21.7


class Writer:
    def __init__(self, name, width, height):
        self.name = name
        self.width = width
        self.height = height
        self.rows = []
        self.components = []
        self.pins = []
        self.nets = {}
        self.special = []

    def component(self, name, master, x, y, orient="N", status="PLACED"):
        self.components.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")

    def pin(self, name, direction, edge, offset, layer="M5", use="SIGNAL"):
        if edge == "south":
            x, y, shape = offset, 0, "( -12 0 ) ( 12 84 )"
        elif edge == "north":
            x, y, shape = offset, self.height, "( -12 -84 ) ( 12 0 )"
        elif edge == "west":
            x, y, shape = 0, offset, "( 0 -12 ) ( 84 12 )"
        else:
            x, y, shape = self.width, offset, "( -84 -12 ) ( 0 12 )"
        self.pins.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}\n"
                         f"      + PORT\n        + LAYER {layer} {shape}\n        + PLACED ( {x} {y} ) N ;")
        self.connect(name, "PIN", name)

    def connect(self, net, owner, pin):
        self.nets.setdefault(net, []).append(f"( {owner} {pin} )")

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {self.name} ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {self.width} {self.height} ) ;"]
        lines += self.rows
        lines.append(f"COMPONENTS {len(self.components)} ;")
        lines += self.components
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.pins)} ;")
        lines += self.pins
        lines.append("END PINS")
        if self.special:
            lines.append(f"SPECIALNETS {len(self.special)} ;")
            lines += self.special
            lines.append("END SPECIALNETS")
        lines.append(f"NETS {len(self.nets)} ;")
        for net, terminals in self.nets.items():
            lines.append(f"    - {net} " + " ".join(terminals) + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def tile_rows(writer):
    """Rows of the L-shaped core, with a tap at the west end of each"""
    y = MARGIN
    index = 0
    while y + ROW <= TILE_H - MARGIN:
        x = NOTCH_W + MARGIN if y < NOTCH_H + MARGIN else MARGIN
        sites = (TILE_W - MARGIN - x) // SITE
        orient = "N" if index % 2 == 0 else "FS"
        writer.rows.append(f"ROW ROW_{index} asap7sc7p5t {x} {y} {orient} DO {sites} BY 1 STEP {SITE} 0 ;")
        writer.component(f"TAP_{index}", TAP, x, y, orient, "FIXED")
        y += ROW
        index += 1


def make_tile(routed=False, first_chain=FLOPS_PER_TILE_CHAIN):
    writer = Writer("rce_tile", TILE_W, TILE_H)
    tile_rows(writer)
    pins = ["core_clk", "rst_n", "scan_en"] + [f"scan_in[{j}]" for j in range(TILE_CHAINS)]
    outputs = [f"scan_out[{j}]" for j in range(TILE_CHAINS)] + ["res_valid[0]"]
    x = NOTCH_W + 2000
    for name in pins:
        writer.pin(name, "INPUT", "south", x)
        x += 576
    for name in outputs:
        writer.pin(name, "OUTPUT", "south", x)
        x += 576

    # Chains, one column of flops each
    for chain in range(TILE_CHAINS):
        previous = ("PIN", f"scan_in[{chain}]")
        net = f"scan_in[{chain}]"
        for position in range(first_chain if chain == 0 else FLOPS_PER_TILE_CHAIN):
            flop = f"lane_{chain}.score_q\\[{position}\\]$_DFF_P_"
            column, place = divmod(position, 50)
            writer.component(flop, FLOP, NOTCH_W + 1080 + (chain + 12 * column) * 1620, 22000 + place * ROW)
            writer.connect("core_clk", flop, "CLK")
            writer.connect("scan_en", flop, "SE")
            writer.connect(net, flop, "SI")
            last = position == (first_chain if chain == 0 else FLOPS_PER_TILE_CHAIN) - 1
            net = f"scan_out[{chain}]" if last else f"chain_{chain}_{position}"
            writer.connect(net, flop, "QN")
            if chain == 0 and position == 0:
                writer.component("scan_buffer_0", BUFFER, NOTCH_W + 1080, 31000 - 310)
                writer.connect(net, "scan_buffer_0", "A")
                net = "chain_0_0_buffered"
                writer.connect(net, "scan_buffer_0", "Y")
    writer.component("result_inverter", SLVT_INVERTER, TILE_W - 5000, 40000)
    writer.connect("chain_5_0", "result_inverter", "A")
    writer.connect("res_valid[0]", "result_inverter", "Y")

    # Bring the cell area to the utilization target
    # Unconnected buffers stand in for the logic, at 57% placed and 58% routed.
    shape_area = (TILE_W * TILE_H - NOTCH_W * NOTCH_H) / DBU ** 2
    body_area = (0.58 if routed else 0.57) * shape_area - BODY_AREA_BEFORE
    for index in range(round(body_area / BODY_CELL_AREA)):
        writer.component(f"body_{index}", BODY_CELL, NOTCH_W + 2000, 60000)

    # Supply: M1 rails in the L and M6 stripes clear of the notch
    for net in ("VDD", "VSS"):
        shapes = []
        for row_index, row in enumerate(writer.rows):
            words = row.split()
            x0, y0 = int(words[3]), int(words[4])
            rail_y = y0 + (ROW if (row_index % 2 == 0) == (net == "VDD") else 0)
            shapes.append(f"M1 18 + SHAPE FOLLOWPIN ( {x0} {rail_y} ) ( {TILE_W - MARGIN} {rail_y} )")
        stripe_y = 30000 if net == "VDD" else 50000
        shapes.append(f"M6 288 + SHAPE STRIPE ( {MARGIN} {stripe_y} ) ( {TILE_W - MARGIN} {stripe_y} )")
        shapes.append(f"M6 288 + SHAPE STRIPE ( {NOTCH_W + MARGIN} {stripe_y - 20000} ) ( {TILE_W - MARGIN} {stripe_y - 20000} )")
        writer.special.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}\n"
                              "      + ROUTED " + "\n      NEW ".join(shapes) + " ;")
    text = writer.text()
    if routed:
        text = text.replace("    - core_clk ( PIN core_clk )",
                            f"    - core_clk + ROUTED M4 ( {NOTCH_W + 2000} 0 ) ( {NOTCH_W + 2000} 600 ) VIA45 "
                            f"( * 30000 ) VIA56 ( {NOTCH_W + 9000} * ) ;\n    - core_clk_unused ( PIN core_clk )", 1)
        text = text.replace(f"NETS {len(writer.nets)} ;", f"NETS {len(writer.nets) + 1} ;")
    return text


def make_tile_lef():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO rce_tile", "  CLASS BLOCK ;",
             f"  SIZE {TILE_W / DBU:.3f} BY {TILE_H / DBU:.3f} ;"]
    x = NOTCH_W + 2000
    pins = [(name, "INPUT") for name in ["core_clk", "rst_n", "scan_en"] + [f"scan_in[{j}]" for j in range(TILE_CHAINS)]]
    pins += [(f"scan_out[{j}]", "OUTPUT") for j in range(TILE_CHAINS)] + [("res_valid[0]", "OUTPUT")]
    for name, direction in pins:
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT {(x - 12) / DBU:.3f} 0 {(x + 12) / DBU:.3f} 0.084 ;",
                  "    END", f"  END {name}"]
        x += 576
    lines += ["  OBS", "    LAYER M1 ;", f"      RECT 0 {NOTCH_H / DBU:.3f} {TILE_W / DBU:.3f} {TILE_H / DBU:.3f} ;",
              f"      RECT {NOTCH_W / DBU:.3f} 0 {TILE_W / DBU:.3f} {NOTCH_H / DBU:.3f} ;", "  END",
              "END rce_tile", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def make_top():
    width = 4 * TILE_W + 3 * CHANNEL
    height = 2 * TILE_H + SPINE_H
    writer = Writer("rce_top", width, height)
    spine = TILE_H
    north = TILE_H + SPINE_H

    # Tiles and their notch stages
    for index in range(8):
        column = index % 4
        x = column * (TILE_W + CHANNEL)
        if index < 4:
            writer.component(f"u_tile{index}", "rce_tile", x, north, "N", "FIXED")
            notch_y = north
        else:
            writer.component(f"u_tile{index}", "rce_tile", x, 0, "FS", "FIXED")
            notch_y = TILE_H - NOTCH_H
        for stage in range(2):
            flop = f"u_notch{index}.disp_q\\[{stage}\\]$_DFF_P_"
            writer.component(flop, FLOP, x + 1080, notch_y + 5000 + stage * ROW * 4)
        writer.connect("core_clk", f"u_tile{index}", "core_clk")
        writer.connect("scan_en", f"u_tile{index}", "scan_en")
        for inner in range(TILE_CHAINS):
            chain = TILE_CHAINS * index + inner
            writer.connect(f"scan_in[{chain}]", f"u_tile{index}", f"scan_in[{inner}]")
            writer.connect(f"scan_out[{chain}]", f"u_tile{index}", f"scan_out[{inner}]")

    # SRAMs along the spine
    srams = [("u_pending_arb.u_sram.g_macro.u_macro", "fakeram7_64x256", "FN"),
             ("u_ref_arb0.u_sram.g_macro.u_macro", "fakeram_256x64", "N"),
             ("u_ref_arb1.u_sram.g_macro.u_macro", "fakeram_256x64", "FN"),
             ("u_traceback0.sram\\[0\\].u_sram.g_macro.u_macro", "fakeram7_256x32", "N"),
             ("u_traceback0.sram\\[1\\].u_sram.g_macro.u_macro", "fakeram7_256x32", "FN"),
             ("u_traceback1.sram\\[0\\].u_sram.g_macro.u_macro", "fakeram7_256x32", "N"),
             ("u_traceback1.sram\\[1\\].u_sram.g_macro.u_macro", "fakeram7_256x32", "FN")]
    x = 20000
    widths = {"fakeram7_64x256": 33250, "fakeram_256x64": 16720, "fakeram7_256x32": 8360}
    for name, master, orient in srams:
        writer.component(name, master, x, spine + 6000, orient, "FIXED")
        x += widths[master] + 2000

    # The top's own chains in the spine, one with a synchronizer inside
    for chain in range(TOP_CORE_CHAINS + TOP_FABRIC_CHAINS):
        index = 8 * TILE_CHAINS + chain
        clock = "core_clk" if chain < TOP_CORE_CHAINS else "fabric_clk"
        net = f"scan_in[{index}]"
        names = [f"u_top_regs.bank_{chain}.q\\[{bit}\\]$_DFF_P_" for bit in range(2)]
        if chain == 0:
            names.insert(1, "u_bridge.u_core_ack_sync.chain\\[0\\]$_DFF_P_")
        for position, flop in enumerate(names):
            writer.component(flop, FLOP, 2000 + chain * 1620, spine + 1000 + position * ROW * 2)
            writer.connect(clock, flop, "CLK")
            writer.connect("scan_en", flop, "SE")
            writer.connect(net, flop, "SI")
            net = f"scan_out[{index}]" if position == len(names) - 1 else f"top_chain_{chain}_{position}"
            writer.connect(net, flop, "QN")

    # Pins by edge
    writer.pin("s_axis_tvalid", "INPUT", "west", spine + 20000, "M4")
    writer.pin("m_axis_tvalid", "OUTPUT", "east", spine + 20000, "M4")
    for step, name in enumerate(["tck", "tms", "tdi", "trst_n", "core_clk", "core_rst_n",
                                 "fabric_clk", "fabric_rst_n", "m_axi_arvalid"]):
        writer.pin(name, "INPUT", "north", TILE_W + 1000 + step * 576)
    writer.pin("tdo", "OUTPUT", "north", TILE_W + 7000)
    x = 1000
    for name, direction in [("scan_en", "INPUT"), ("test_mode", "INPUT")] + \
            [(f"scan_in[{k}]", "INPUT") for k in range(8 * TILE_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS)] + \
            [(f"scan_out[{k}]", "OUTPUT") for k in range(8 * TILE_CHAINS + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS)]:
        writer.pin(name, direction, "south", x, "M5")
        x += 576
    return writer.text()


# Faulty copies

def def_die(text):
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    return tuple(int(value) for value in match.groups())


def first_match(pattern, text, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"no {what} to change")
    return match


def move_component(text, name_pattern, x, y, orient=None):
    match = first_match(rf"^(\s+- ({name_pattern}) \S+ .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)", text, "component")
    new = f"{match.group(1)}{x} {y}{match.group(5)}{orient or match.group(6)}"
    return text[:match.start()] + new + text[match.end():], match.group(2)


def mutate(kind, text):
    die = def_die(text)
    width = die[2] - die[0]
    if kind == "cell-in-notch":
        text, name = move_component(text, r"(?!TAP|PHY_|scan_tie)[^\s]+", die[0] + width // 8, die[1] + 5000)
        return text, f"moved {name} into the notch"
    if kind == "pin-north":
        match = first_match(r"^(\s+- (?!VDD|VSS)(\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\S+)", text, "pin")
        y = die[3] - (int(match.group(4)) - die[1])
        text = text[:match.start()] + f"{match.group(1)}{match.group(3)} {y}{match.group(5)}{match.group(6)}" + text[match.end():]
        return text, f"moved pin {match.group(2)} to the north edge"
    if kind == "row-in-notch":
        match = first_match(r"^(ROW \S+ \S+ )(\d+)( (\d+) .*)$", text, "row")
        rows = re.finditer(r"^(ROW \S+ \S+ )(\d+)( (\d+) .*)$", text, re.M)
        for row in rows:
            if int(row.group(4)) < die[1] + NOTCH_H:
                match = row
                break
        text = text[:match.start()] + f"{match.group(1)}{MARGIN}{match.group(3)}" + text[match.end():]
        return text, "stretched a row into the notch"
    if kind == "wire-in-notch":
        match = first_match(r"\+ SHAPE STRIPE \( (\d+) (\d+) \)", text, "stripe")
        for stripe in re.finditer(r"\+ SHAPE STRIPE \( (\d+) (\d+) \)", text):
            if int(stripe.group(2)) < die[1] + NOTCH_H:
                match = stripe
                break
        text = text[:match.start()] + f"+ SHAPE STRIPE ( {MARGIN} {match.group(2)} )" + text[match.end():]
        return text, "ran a supply stripe into the notch"
    if kind == "tall-die":
        text = text.replace(f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} )",
                            f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3] + 1080} )", 1)
        return text, "made the die 1.08 um taller"
    if kind == "crowded":
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        extra = [f"    - crowd_{index} SDFHx4_ASAP7_75t_L + PLACED ( {die[0] + width // 2} {die[1] + 40000} ) N ;"
                 for index in range(count + 8000)]
        text = text.replace("END COMPONENTS", "\n".join(extra) + "\nEND COMPONENTS", 1)
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {2 * count + 8000} ;", text, count=1, flags=re.M)
        return text, f"added {count + 8000} large flops"
    if kind == "sparse":
        lines = text.split("\n")
        start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
        end = lines.index("END COMPONENTS")
        cells = [index for index in range(start + 1, end)
                 if re.match(r"\s+- (?!TAP|PHY_|FILLER|crowd_)\S+ (?!TAPCELL|FILLER|DECAP)\S+ ", lines[index])]
        dropped = set(cells[::10])
        lines = [line for index, line in enumerate(lines) if index not in dropped]
        text = "\n".join(lines)
        count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - len(dropped)} ;", text, count=1, flags=re.M)
        return text, f"removed {len(dropped)} of {len(cells)} cells, as in a tile sized too wide"
    if kind == "wire-m7":
        text = text.replace("VIA56 (", "VIA56 ( * * ) VIA67 (", 1)
        if "VIA67" not in text:
            raise SystemExit("no routed wire to lift")
        return text, "lifted a routed signal wire to M7"
    if kind == "macro-rotated":
        match = first_match(r"^(\s+- (\S+) fakeram\S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )(\S+)", text, "SRAM")
        text = text[:match.start()] + match.group(1) + "S" + text[match.end():]
        return text, f"turned {match.group(2)} by 180 degrees"
    if kind == "tile-unmirrored":
        match = first_match(r"^(\s+- (u_tile[4-7]) \S+ \+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) )FS", text, "south tile")
        text = text[:match.start()] + match.group(1) + "N" + text[match.end():]
        return text, f"placed {match.group(2)} unmirrored"
    if kind == "wide-channel":
        match = first_match(r"^(\s+- u_tile3 \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) \S+)", text, "tile 3")
        text = text[:match.start()] + f"{match.group(1)}{int(match.group(2)) + 3000}{match.group(3)}" + text[match.end():]
        return text, "moved u_tile3 3 um east"
    if kind == "notch-cell-astray":
        tiles = {m.group(1): (int(m.group(2)), int(m.group(3))) for m in
                 re.finditer(r"^\s+- u_tile(\d) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
        x, y = tiles["2"]
        text, name = move_component(text, r"\S*u_notch3\.\S+", x + 1000, y + 5000)
        return text, f"moved {name} into the notch of u_tile2"
    if kind == "cell-in-tile":
        tiles = {m.group(1): (int(m.group(2)), int(m.group(3))) for m in
                 re.finditer(r"^\s+- u_tile(\d) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}
        x, y = tiles["1"]
        text, name = move_component(text, r"(?!u_tile|u_notch|TAP|PHY_)[^\s]+(?<!u_macro)", x + 30000, y + 40000)
        return text, f"moved {name} into the L outline of u_tile1"
    if kind == "pin-wrong-edge":
        match = first_match(r"^(\s+- (s_axis_\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )(\S+)", text, "s_axis pin")
        x = die[2] - (int(match.group(3)) - die[0])
        text = text[:match.start()] + f"{match.group(1)}{x}{match.group(4)}{match.group(5)}" + text[match.end():]
        return text, f"moved {match.group(2)} to the east edge"
    raise SystemExit(f"unknown fault {kind}")


def chain_mutate(kind, text):
    """Faults of scan chains, made by moving terminals between nets"""
    nets = {}
    for match in re.finditer(r"^    - (\S+) ((?:\( \S+ \S+ \) ?)+)", text, re.M):
        nets[match.group(1)] = match
    if kind == "long-chain":
        # Join chain 1 to the end of chain 0 in place of scan_out[0]
        end = next(m for m in nets.values() if "( PIN scan_out[0] )" in m.group(2))
        start = next(m for m in nets.values() if "( PIN scan_in[1] )" in m.group(2))
        first = re.search(r"\( (?!PIN)(\S+) SI \)", start.group(2)).group(0)
        text = text.replace(start.group(0), start.group(0).replace(first + " ", "").replace(" " + first, ""), 1)
        end_text = end.group(0)
        text = text.replace(end_text, end_text.replace("( PIN scan_out[0] )", first), 1)
        return text, "joined chain 1 onto the end of chain 0"
    if kind == "swapped-outputs":
        text = text.replace("( PIN scan_out[0] )", "( PIN scan_out[@] )", 1)
        text = text.replace("( PIN scan_out[1] )", "( PIN scan_out[0] )", 1)
        text = text.replace("( PIN scan_out[@] )", "( PIN scan_out[1] )", 1)
        return text, "swapped the nets of scan_out[0] and scan_out[1]"
    if kind == "two-clocks":
        # Take the first chain that begins on a flop of this level
        chain = 0
        while True:
            start = next((m for m in nets.values() if f"( PIN scan_in[{chain}] )" in m.group(2)), None)
            if start is None:
                raise SystemExit("no chain begins on a flop")
            first = re.search(r"\( (?!PIN)(\S+) SI \)", start.group(2))
            if first:
                break
            chain += 1
        flop = first.group(1)
        terminal = f" ( {flop} CLK )"
        if text.count(terminal) != 1:
            raise SystemExit(f"the clock pin of {flop} is not on one net")
        text = text.replace(terminal, "", 1)
        other = "( PIN fabric_clk )" if "( PIN fabric_clk )" in text else "( PIN rst_n )"
        text = text.replace(other, other + terminal, 1)
        return text, f"clocked {flop}, the first flop of chain {chain}, from {other[6:-2]}"
    if kind == "sync-end":
        end = next(m for m in nets.values() if "( PIN scan_out[3] )" in m.group(2))
        last = re.search(r"\( (?!PIN)(\S+) QN \)", end.group(2))
        if last is None:
            raise SystemExit("scan_out[3] is not driven straight from a flop")
        old = last.group(1)
        new = "u_core_down_sync.chain\\[0\\]$_DFF_P_"
        text = re.sub(rf"(?<=[\s(]){re.escape(old)}(?=\s)", lambda _: new, text)
        return text, f"renamed {old}, the last flop of chain 3, to a synchronizer's first stage"
    if kind == "slvt":
        count = [0]

        def to_slvt(match):
            if re.match(r"(TAP|DECAP|FILL|TIE)", match.group(2)):
                return match.group(0)
            count[0] += 1
            return f"{match.group(1)}{match.group(2)}_SL "
        text = re.sub(r"^(\s+- \S+ )(\S+)_L ", to_slvt, text, flags=re.M)
        return text, f"moved {count[0]} logic cells to SLVT"
    raise SystemExit(f"unknown fault {kind}")


def netlist_mutate(kind, text):
    """Faults of a Verilog netlist"""
    if kind == "swapped-si":
        # Swap the scan inputs of the first flop and of the middle one in
        # the file that are not fed straight from a scan_in port
        found = [match for match in re.finditer(r"\.SI\(([^()]+)\)", text) if not match.group(1).startswith("scan_in")]
        if len(found) < 2:
            raise SystemExit("fewer than two scan inputs to swap")
        first, second = found[0], found[len(found) // 2]
        flops = [re.findall(r"^\s*\w+\s+(\S+)\s*\(", text[:match.start()], re.M)[-1] for match in (first, second)]
        text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1) +
                text[second.end(1):])
        return text, f"swapped the SI nets {first.group(1)} and {second.group(1)} of {flops[0]} and {flops[1]}"
    raise SystemExit(f"unknown fault {kind}")


def main():
    parser = argparse.ArgumentParser(description="Write the self-test's layouts and faulty copies of a DEF.")
    commands = parser.add_subparsers(dest="command", required=True)
    generate = commands.add_parser("generate", help="write a small tile and top with their tile LEF")
    generate.add_argument("folder")
    fault = commands.add_parser("fault", help="write a copy of a DEF or netlist with one fault")
    fault.add_argument("kind")
    fault.add_argument("source")
    fault.add_argument("target")
    args = parser.parse_args()

    if args.command == "generate":
        os.makedirs(args.folder, exist_ok=True)
        for name, text in (("rce_tile.lef", make_tile_lef()), ("rce_tile.def", make_tile()),
                           ("rce_tile_routed.def", make_tile(routed=True)),
                           ("rce_tile_chain401.def", make_tile(first_chain=401)), ("rce_top.def", make_top())):
            with open(os.path.join(args.folder, name), "w") as handle:
                handle.write(text)
            print(f"wrote {os.path.join(args.folder, name)}")
        return 0

    with open(args.source) as handle:
        text = handle.read()
    if args.kind in ("long-chain", "swapped-outputs", "two-clocks", "sync-end", "slvt"):
        text, what = chain_mutate(args.kind, text)
    elif args.kind == "swapped-si":
        text, what = netlist_mutate(args.kind, text)
    else:
        text, what = mutate(args.kind, text)
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"wrote {args.target}: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
