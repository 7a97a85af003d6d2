#!/usr/bin/env python3
# Four-state check of the control outputs after reset

import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from layout_text import ParseError
from scan_shift import cell_models, simulate
from verdict import Verdict, run

UNKNOWN = re.compile(r"^xcheck unknown (\S+) = (\S+) at ([0-9.]+) ns, (.+)$")
DONE = re.compile(r"^xcheck done: (\d+) samples, (\d+) unknown$")


def main():
    parser = argparse.ArgumentParser(description="Simulate rce_top and rce_tile in four states through their "
                                     "resets and judge that no control output is unknown.")
    parser.add_argument("--design", help="design description whose file list is the RTL")
    parser.add_argument("--netlist", action="append", default=[], help="a netlist, in place of the RTL")
    parser.add_argument("--source", action="append", default=[], help="another source file, such as the package")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of FILE of the design")
    parser.add_argument("--model", action="append", default=[], help="a model of a macro or a cell stand-in")
    parser.add_argument("--simulator", default=os.environ.get("SIM_CHECK", ""),
                        help="four-state simulator command with {top} and {files} (default $SIM_CHECK)")
    parser.add_argument("--work", required=True, help="folder for the models and log")
    args = parser.parse_args()
    name = "xcheck_reset/" + ("netlist" if args.netlist else "rtl")

    def body():
        verdict = Verdict(name)
        if not args.simulator:
            raise ValueError("no simulator command given (--simulator or SIM_CHECK)")
        if bool(args.design) == bool(args.netlist):
            raise ValueError("give either --design or --netlist")
        os.makedirs(args.work, exist_ok=True)

        # Collect the sources
        replaced = dict(entry.split("=", 1) for entry in args.replace)
        sources = list(args.source)
        if args.design:
            print(f"read {args.design}")
            with open(args.design) as handle:
                listed = json.load(handle)["files"]
            for path in replaced:
                if path not in listed:
                    raise ValueError(f"{path} is not among the design's files")
            for path in listed:
                if path in replaced:
                    print(f"simulate {replaced[path]} in place of {path}")
                sources.append(replaced.get(path, path))
        else:
            sources += args.netlist
        for path in sources + args.model:
            if not os.path.isfile(path):
                raise OSError(f"no file {path}")
        files = list(args.model)
        if args.netlist:
            files = cell_models(args.netlist, args.model, args.work) + files
        files += sources + [os.path.join(HERE, "xcheck_reset.sv")]
        print(f"{len(sources)} design files, {len(args.model)} models")

        # Run through the resets
        status, text = simulate(args.simulator, "xcheck_reset", files, args.work, "xcheck_reset")
        done = None
        for line in text.splitlines():
            line = line.strip()
            if line.startswith("xcheck "):
                print(f"  {line}")
            match = UNKNOWN.match(line)
            if match:
                verdict.fault(f"{match.group(1)} is {match.group(2)} at {match.group(3)} ns, {match.group(4)}")
            found = DONE.match(line)
            if found:
                done = (int(found.group(1)), int(found.group(2)))
        if status != 0 or done is None:
            tail = [line for line in text.splitlines() if line.strip()][-5:]
            for line in tail:
                print(f"  | {line}")
            raise ValueError(f"the simulation stopped early (exit {status})")
        samples, unknown = done
        if unknown and not verdict.faults:
            raise ParseError(f"the bench counts {unknown} unknown outputs that the log does not list")
        verdict.require(samples > 0, "no output was judged")
        print(f"judged: {samples} samples of 8 control outputs, {unknown} unknown")
        return verdict

    return run(name, body)


if __name__ == "__main__":
    sys.exit(main())
