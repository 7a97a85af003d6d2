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
    """Each tile's worst drop per rail in mV from the top sign-off's voltage files"""
    drops = {rail: {} for rail in RAILS}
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
                match = re.match(r"^(u_tile\d+)$", fields[0])
                if not match:
                    continue
                volts = float(fields[-1])
                drop = 1e3 * volts if rail == "VSS" else supply - 1e3 * volts
                tile = match.group(1)
                drops[rail][tile] = max(drop, drops[rail].get(tile, 0.0))
        print(f"read {path}: {rows} pins, {len(drops[rail])} tiles")
    return drops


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
    top_source.add_argument("--top-report", help="the top's own drop report (reports/ir.txt)")
    top_source.add_argument("--top-voltages", help="the ir folder of the top's sign-off run, with VDD.voltage.csv "
                            "and VSS.voltage.csv at the workload's power")
    parser.add_argument("--supply", type=float, default=700.0, help="supply in mV, with --top-voltages")
    parser.add_argument("--top-def", help="the top's DEF, for the tiles' orientations")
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
        if args.top_report:
            print(f"read top drop report {args.top_report}")
            supply, top = read_top(args.top_report)
            top_source = args.top_report
        else:
            supply = args.supply
            top = read_voltages(args.top_voltages, supply)
            top_source = args.top_voltages
        print(f"supply {supply:.0f} mV, limit {LIMIT_PCT}% ({supply * LIMIT_PCT / 100:.2f} mV) at {PEAK_SCALE} "
              f"times peak power")
        orientations = {}
        if args.top_def:
            print(f"read top DEF {args.top_def}")
            orientations = read_orientations(args.top_def)
            if args.top_report and os.path.getmtime(args.top_report) < os.path.getmtime(args.top_def):
                print(f"  note: {args.top_report} is older than {args.top_def}")

        # Take the tile's own drop
        if args.tile_signoff:
            tile_mv = {rail: pct * supply / 100 for rail, pct in read_signoff(args.tile_signoff).items()}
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
        print(f"{'tile':8s} {'orient':6s} {'rail':4s} {'top mV':>7s} {'tile mV':>8s} {'peak mV':>8s} "
              f"{'x1.25 mV':>9s} {'%':>6s}")
        worst = 0.0
        for rail in RAILS:
            for placement in tiles:
                if placement not in top[rail]:
                    verdict.fault(f"{top_source} gives no {rail} drop for {placement}")
                    continue
                peak = top[rail][placement] + tile_mv[rail]
                scaled = PEAK_SCALE * peak
                percent = 100 * scaled / supply
                worst = max(worst, percent)
                print(f"{placement:8s} {orientations.get(placement, '-'):6s} {rail:4s} {top[rail][placement]:7.2f} "
                      f"{tile_mv[rail]:8.3f} {peak:8.2f} {scaled:9.2f} {percent:6.2f}")
                verdict.require(percent <= LIMIT_PCT, f"{placement} {rail}: {scaled:.2f} mV at {PEAK_SCALE} times "
                                f"peak power is {percent:.2f}% of {supply:.0f} mV, over {LIMIT_PCT}%")
            extra = sorted(set(top[rail]) - set(tiles))
            verdict.require(not extra, f"{top_source} names tiles beyond the package's: {', '.join(extra)}")
        print(f"worst placement: {worst:.2f}% of the supply, limit {LIMIT_PCT}%")
        return verdict

    return run(name, body)


if __name__ == "__main__":
    sys.exit(main())
