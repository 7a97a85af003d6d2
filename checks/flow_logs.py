#!/usr/bin/env python3
# Faults in the layout flow's stage logs

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from verdict import Verdict, run

KINDS = {
    "unconstrained": "unconstrained endpoints",
    "unmatched": "constraints that match nothing",
    "macro": "illegal macro or cell placement",
    "supply": "unconnected supply",
}


def read_messages(path):
    """Patterns by kind, and the example lines that each kind must match"""
    patterns = {kind: [] for kind in KINDS}
    examples = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            words = text.split(None, 1)
            if words[0] == "example":
                kind, _, sample = words[1].partition(" ") if len(words) > 1 else ("", "", "")
                if kind not in KINDS or not sample:
                    raise ValueError(f"{path} line {number}: an example needs a kind and a line")
                examples.append((kind, sample.strip()))
                continue
            if words[0] not in KINDS or len(words) < 2:
                raise ValueError(f"{path} line {number}: expected a kind ({', '.join(KINDS)}) and a pattern")
            try:
                patterns[words[0]].append(re.compile(words[1].strip()))
            except re.error as error:
                raise ValueError(f"{path} line {number}: bad pattern: {error}")
    empty = [kind for kind, found in patterns.items() if not found]
    if empty:
        raise ValueError(f"{path} has no pattern for {', '.join(empty)}")
    return patterns, examples


def main():
    parser = argparse.ArgumentParser(description="Search the flow's stage logs for faults of four kinds.")
    parser.add_argument("--messages", required=True, help="file of the layout tool's messages by kind")
    parser.add_argument("logs", nargs="+", help="stage logs")
    args = parser.parse_args()
    name = "flow_logs"

    def body():
        verdict = Verdict(name)
        print(f"read messages {args.messages}")
        patterns, examples = read_messages(args.messages)
        for kind, found in patterns.items():
            print(f"  {kind}: {len(found)} patterns")

        # Every example must be caught, or the patterns have gone stale
        for kind, sample in examples:
            verdict.require(any(pattern.search(sample) for pattern in patterns[kind]),
                            f"the {kind} patterns miss their own example: {sample}")

        hits = {kind: {} for kind in KINDS}
        for path in args.logs:
            with open(path, errors="replace") as handle:
                lines = handle.read().splitlines()
            print(f"read log {path}: {len(lines)} lines")
            for number, line in enumerate(lines, 1):
                for kind, found in patterns.items():
                    if any(pattern.search(line) for pattern in found):
                        # A stage may print an earlier stage's messages again, so count each text once.
                        hits[kind].setdefault(line.strip(), f"{path}:{number}")
        for kind, found in hits.items():
            print(f"{KINDS[kind]}: {len(found)}")
            for line, place in list(found.items())[:5]:
                print(f"  {place}: {line}")
            verdict.require(not found, f"the logs report {KINDS[kind]}: {next(iter(found), '')}")
        return verdict

    return run(name, body)


if __name__ == "__main__":
    sys.exit(main())
