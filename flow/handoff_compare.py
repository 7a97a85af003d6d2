#!/usr/bin/env python3
# Hand-off timing against the sign-off

import argparse
import hashlib
import json
import os
import re
import sys

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "checks"))
from verdict import Verdict, run

# Kinds of check that count as setup and as hold, in the sign-off's names
SETUP = ("setup", "output_setup")
HOLD = ("hold", "output_hold")
SLACK_TEXT = re.compile(r"^\s*(-?[0-9.]+(?:e-?\d+)?) ns\b")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_result(path):
    """Worst slack in ps of each kind of check, from handoff_timing.tcl"""
    worst = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: expected a kind and a slack, got {line.strip()!r}")
            worst[fields[0]] = float(fields[1])
    if not worst:
        raise ValueError(f"{path} holds no slack")
    return worst


def read_signoff(path):
    """Slack items in ps by (kind, mode, corner), and the hashes of the inputs"""
    with open(path) as file:
        report = json.load(file)
    slack = report["checks"].get("slack")
    if not slack or "items" not in slack:
        raise ValueError(f"{path} has no slack check with items")
    items = {}
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3:
            continue
        match = SLACK_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: item {item['name']} gives no slack in ns: {item.get('text')!r}")
        items[tuple(parts)] = float(match.group(1)) * 1000.0
    return items, report.get("inputs", {})


def worst_of(values, kinds):
    found = [values[kind] for kind in kinds if kind in values]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser(description="Compare the worst setup and hold slack of each hand-off SDC, "
                                     "read back with the hand-off netlist and SPEF, with the sign-off's.")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "DEF"),
                        help="a level, its sign-off report.json and the DEF that the hand-off was made from")
    parser.add_argument("--result", nargs=4, action="append", required=True,
                        metavar=("NAME", "MODE", "CORNER", "FILE"), help="a read-back result of handoff_timing.tcl")
    parser.add_argument("--corner", action="append", default=[], metavar="OWN=SIGNOFF",
                        help="a corner's name in the hand-off and in the sign-off, such as ss=SS")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    parser.add_argument("--table", help="file for a copy of the table")
    args = parser.parse_args()
    name = "handoff_timing"

    def body():
        verdict = Verdict(name)
        corners = dict(pair.split("=", 1) for pair in args.corner)
        signoff = {}
        for level, report, layout in args.level:
            print(f"read {level} sign-off {report}")
            items, inputs = read_signoff(report)
            print(f"hash {layout}")
            digest = sha256(layout)
            judged = [key for key, value in inputs.items() if key.endswith(".def") and value == digest]
            verdict.require(judged, f"{report} judged another layout than {layout} (no input with its sha256)")
            signoff[level] = items

        header = (f"{'Level':9s} {'Mode':6s} {'Corner':6s} {'Setup':>9s} {'sign-off':>9s} {'diff':>6s} "
                  f"{'Hold':>9s} {'sign-off':>9s} {'diff':>6s}")
        lines = [header, "-" * len(header)]
        print(header)
        worst_difference = 0.0
        for level, mode, corner, path in args.result:
            if level not in signoff:
                raise ValueError(f"result {path} is of {level}, which has no --level")
            own = read_result(path)
            other = corner.upper() if corner not in corners else corners[corner]
            theirs = {kind: value for (kind, item_mode, item_corner), value in signoff[level].items()
                      if item_mode == mode and item_corner == other}
            row = f"{level:9s} {mode:6s} {other:6s}"
            for label, kinds in (("setup", SETUP), ("hold", HOLD)):
                mine = worst_of(own, kinds)
                reference = worst_of(theirs, kinds)
                if mine is None or reference is None:
                    where = path if mine is None else "the sign-off"
                    verdict.fault(f"{level} {mode} {other}: {where} has no {label} slack")
                    row += f" {'-':>9s} {'-':>9s} {'-':>6s}"
                    continue
                difference = mine - reference
                worst_difference = max(worst_difference, abs(difference))
                row += f" {mine:9.3f} {reference:9.3f} {difference:+6.3f}"
                verdict.require(abs(difference) <= args.tolerance_ps,
                                f"{level} {mode} {other}: {label} slack {mine:.3f} ps against the sign-off's "
                                f"{reference:.3f} ps, {difference:+.3f} ps apart (at most {args.tolerance_ps} ps)")
            lines.append(row)
            print(row)
        summary = (f"{len(args.result)} mode and corner runs, slack in ps, largest difference "
                   f"{worst_difference:.3f} ps, tolerance {args.tolerance_ps} ps")
        lines.append(summary)
        print(summary)
        if args.table:
            with open(args.table, "w") as file:
                file.write("\n".join(lines) + "\n")
            print(f"wrote {args.table}")
        return verdict

    sys.exit(run(name, body))


if __name__ == "__main__":
    main()
