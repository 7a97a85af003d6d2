#!/usr/bin/env python3
# IR drop at each tile placement, the top's and the tile's own

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from layout_text import ParseError
from scan_chains import PACKAGE
from verdict import Verdict, run

# The specification's limit: 3% of the supply per rail at 1.25 times peak
# power. Both analyses run at peak power, and static drop scales with it.
LIMIT_PCT = 3.0
PEAK_SCALE = 1.25
RAILS = ("VDD", "VSS")

RAIL = re.compile(r"^(VDD|VSS): worst drop ([0-9.]+) mV \(([0-9.]+)% of ([0-9.]+) mV\), budget ([0-9.]+) mV: (met|missed)$")
TILE = re.compile(r"^\s+(u_tile\d+): ([0-9.]+) mV at its pins, (\d+) (VDD|VSS) bumps over it$")
TILE_DROP = re.compile(r"^tile drop (VDD|VSS): ([0-9.]+) mV worst over (\d+) pins, fed at (\d+) points$")
PLACEMENT = re.compile(r"^\s*-\s+(u_tile\d+)\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_top(path):
    """Supply and each tile's drop at its pins per rail, from the top's report"""
    supply = None
    drops = {rail: {} for rail in RAILS}
    rail = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = RAIL.match(line)
            if match:
                rail = match.group(1)
                supply = float(match.group(4))
                continue
            match = TILE.match(line)
            if match and rail is not None:
                if match.group(4) != rail:
                    raise ParseError(f"{path} line {number}: {match.group(4)} bumps under {rail}")
                drops[rail][match.group(1)] = float(match.group(2))
                continue
            raise ParseError(f"{path} line {number}: cannot read: {line.strip()}")
    if supply is None:
        raise ParseError(f"{path} gives no rail")
    return supply, drops


def read_voltages(folder, supply):
    """Each tile's worst drop and the worst drop anywhere, per rail in mV, from the top sign-off's voltage files"""
    drops = {rail: {} for rail in RAILS}
    anywhere = {}
    for rail in RAILS:
        path = os.path.join(folder, f"{rail}.voltage.csv")
        with open(path) as handle:
            header = handle.readline().strip().split(",")
            if header[:1] != ["Instance"] or header[-1:] != ["Voltage"]:
                raise ParseError(f"{path} line 1: cannot read: {','.join(header)}")
            rows = 0
            for number, line in enumerate(handle, 2):
                fields = line.strip().split(",")
                if len(fields) != len(header):
                    raise ParseError(f"{path} line {number}: cannot read: {line.strip()}")
                rows += 1
                volts = float(fields[-1])
                drop = 1e3 * volts if rail == "VSS" else supply - 1e3 * volts
                anywhere[rail] = max(drop, anywhere.get(rail, 0.0))
                match = re.match(r"^(u_tile\d+)$", fields[0])
                if not match:
                    continue
                tile = match.group(1)
                drops[rail][tile] = max(drop, drops[rail].get(tile, 0.0))
        if not rows:
            raise ParseError(f"{path} holds no pin")
        print(f"read {path}: {rows} pins, {len(drops[rail])} tiles, worst {anywhere[rail]:.2f} mV anywhere")
    return drops, anywhere


def read_workload(path, workload):
    """Power and the bench run that it comes from, from a sign-off report; the run must be the given one"""
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power or "power_mw" not in report.get("figures", {}):
        raise ValueError(f"{path} has no power figure (checks run: {', '.join(sorted(report.get('checks', {}))) or 'none'})")
    total = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    match = re.search(r"on the run (\S+?),", total)
    if not match:
        raise ValueError(f"{path} does not name the power's bench run: {total or 'no total'}")
    print(f"sign-off report {path}: verdict {report.get('verdict')}, {report['figures']['power_mw']:.2f} mW "
          f"on the run {match.group(1)}")

    # A run is named by its plusargs, as a listed run (test=peak) or as given (+test=peak)
    def words(name):
        return sorted(word.lstrip("+") for word in re.split(r"[ ,]+", name.strip()) if word)

    return words(match.group(1)) == words(workload), match.group(1)


def read_signoff(path):
    """The tile's own drop in percent from the sign-off's report, for every rail"""
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{path} has no figure ir_drop_pct (checks run: {', '.join(sorted(report.get('checks', {}))) or 'none'})")
    print(f"tile sign-off report {path}: verdict {report.get('verdict')}, ir_drop_pct {figures['ir_drop_pct']}"
          f"{', ir_drop_mv ' + str(figures['ir_drop_mv']) if 'ir_drop_mv' in figures else ''}")
    return {rail: float(figures["ir_drop_pct"]) for rail in RAILS}


def analyze_tile(pnr, database, work):
    """The tile's own drop in mV from an analysis of its database"""
    os.makedirs(work, exist_ok=True)
    command = shlex.split(pnr) + [os.path.join(HERE, "ir_placements.tcl")]
    environment = dict(os.environ, DB=database, IR_DIR=work)
    if not environment.get("TT_LIBS"):
        raise ValueError("TT_LIBS names no typical libraries for the tile's analysis")
    log = os.path.join(work, "tile_ir.log")
    print(f"analyze: DB={database} {' '.join(command)}")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                 cwd=os.path.join(HERE, ".."))
    drops = {}
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("power:") or line.startswith("tile drop"):
                print(f"  {line}")
            match = TILE_DROP.match(line)
            if match:
                drops[match.group(1)] = float(match.group(2))
    if status != 0 or set(drops) != set(RAILS):
        raise ValueError(f"the tile's drop analysis failed (exit {status}, log {log})")
    return drops


def read_orientations(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            match = PLACEMENT.match(line)
            if match:
                found[match.group(1)] = match.group(4)
    return found


def main():
    parser = argparse.ArgumentParser(description="Add the top's drop at each tile's pins to the tile's own drop "
                                     "and judge each placement against the specification's limit.")
    top_source = parser.add_mutually_exclusive_group(required=True)
    top_source.add_argument("--top-report", help="the top's own drop report (reports/ir.txt), an estimate")
    top_source.add_argument("--top-voltages", help="the ir folder of the top's sign-off run, with VDD.voltage.csv "
                            "and VSS.voltage.csv at the workload's power")
    parser.add_argument("--top-signoff", help="report.json of the top's sign-off run, with --top-voltages "
                        "(default: beside the ir folder)")
    parser.add_argument("--workload", default="test=peak", help="the bench run of the peak load")
    parser.add_argument("--tile-workload", help="the tile bench's run of its power, if not the peak load")
    parser.add_argument("--supply", type=float, default=700.0, help="supply in mV, with --top-voltages")
    parser.add_argument("--top-def", required=True, help="the top's DEF, for the tiles' orientations")
    tile = parser.add_mutually_exclusive_group(required=True)
    tile.add_argument("--tile-signoff", help="report.json of the tile's sign-off run with its ir check")
    tile.add_argument("--tile-db", help="the tile's database, analyzed here")
    parser.add_argument("--pnr", default=os.environ.get("PNR_RUN", ""),
                        help="layout tool command that runs a script, for --tile-db (default $PNR_RUN)")
    parser.add_argument("--work", default="build/checks/ir_placements", help="folder for the tile's analysis")
    args = parser.parse_args()
    name = "ir_placements"

    def body():
        verdict = Verdict(name)
        anywhere = {}
        if args.top_report:
            print(f"read top drop report {args.top_report}")
            supply, top = read_top(args.top_report)
            top_source = args.top_report
        else:
            supply = args.supply
            top, anywhere = read_voltages(args.top_voltages, supply)
            top_source = args.top_voltages
            report = args.top_signoff or os.path.join(os.path.dirname(os.path.abspath(args.top_voltages)), "report.json")
            peak, run = read_workload(report, args.workload)
            verdict.require(peak, f"the top's drop rests on the run {run}, not on the peak load {args.workload}")
        print(f"supply {supply:.0f} mV, limit {LIMIT_PCT}% ({supply * LIMIT_PCT / 100:.2f} mV) at {PEAK_SCALE} "
              f"times peak power")
        print(f"read top DEF {args.top_def}")
        orientations = read_orientations(args.top_def)
        if args.top_report and os.path.getmtime(args.top_report) < os.path.getmtime(args.top_def):
            print(f"  note: {args.top_report} is older than {args.top_def}")

        # Take the tile's own drop
        if args.tile_signoff:
            tile_mv = {rail: pct * supply / 100 for rail, pct in read_signoff(args.tile_signoff).items()}
            tile_workload = args.tile_workload or args.workload
            peak, run = read_workload(args.tile_signoff, tile_workload)
            verdict.require(peak, f"the tile's drop rests on the run {run}, not on {tile_workload}")
            source = "the tile's sign-off, worst rail for both"
        else:
            if not args.pnr:
                raise ValueError("no layout tool command given (--pnr or PNR_RUN)")
            tile_mv = analyze_tile(args.pnr, args.tile_db, args.work)
            source = f"an analysis of {args.tile_db}"
        print(f"tile's own drop from {source}: " +
              ", ".join(f"{rail} {tile_mv[rail]:.3f} mV" for rail in RAILS))

        # Judge each placement on each rail
        tiles = [f"u_tile{index}" for index in range(PACKAGE["TILES"])]
        print(f"drop at {PEAK_SCALE} times peak power, the top's at the tile's pins plus the tile's own, in mV:")
        print(f"{'tile':8s} {'orient':6s} {'mirrored':8s}  " +
              "  ".join(f"{rail + ' top':>7s} {'tile':>6s} {'x1.25':>6s} {'%':>5s}" for rail in RAILS) +
              f"  {'limit':>5s}  result")
        worst = (0.0, "", "")
        for placement in tiles:
            orient = orientations.get(placement)
            verdict.require(orient is not None, f"{args.top_def} has no placement for {placement}")
            cells = []
            faults = []
            for rail in RAILS:
                if placement not in top[rail]:
                    verdict.fault(f"{top_source} gives no {rail} drop for {placement}")
                    cells.append(f"{'-':>7s} {'-':>6s} {'-':>6s} {'-':>5s}")
                    faults.append(rail)
                    continue
                scaled = PEAK_SCALE * (top[rail][placement] + tile_mv[rail])
                percent = 100 * scaled / supply
                worst = max(worst, (percent, placement, rail))
                cells.append(f"{top[rail][placement]:7.2f} {tile_mv[rail]:6.3f} {scaled:6.2f} {percent:5.2f}")
                if not verdict.require(percent <= LIMIT_PCT, f"{placement} {rail}: {scaled:.2f} mV at {PEAK_SCALE} "
                                       f"times peak power is {percent:.2f}% of {supply:.0f} mV, over {LIMIT_PCT}%"):
                    faults.append(rail)
            mirrored = "-" if orient is None else ("yes" if orient.startswith("F") else "no")
            print(f"{placement:8s} {orient or '-':6s} {mirrored:8s}  " + "  ".join(cells) +
                  f"  {LIMIT_PCT:4.1f}%  {'FAIL ' + ' '.join(faults) if faults else 'pass'}")
        for rail in RAILS:
            extra = sorted(set(top[rail]) - set(tiles))
            verdict.require(not extra, f"{top_source} names tiles beyond the package's: {', '.join(extra)}")
        print(f"worst placement: {worst[1]} {worst[2]}, {worst[0]:.2f}% of the supply, limit {LIMIT_PCT}%")
        for rail in RAILS:
            if rail in anywhere:
                bound = 100 * PEAK_SCALE * (anywhere[rail] + tile_mv[rail]) / supply
                print(f"bound {rail}: the top's worst drop anywhere, {anywhere[rail]:.2f} mV, plus the tile's own "
                      f"at {PEAK_SCALE} times is {bound:.2f}%")
        return verdict

    return run(name, body)


if __name__ == "__main__":
    sys.exit(main())
