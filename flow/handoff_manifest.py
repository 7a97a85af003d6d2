#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import os
import subprocess
import sys

COLUMNS = ("level", "kind", "mode", "corner", "path", "bytes", "sha256", "commit", "tree", "run")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(("git",) + words, check=True, capture_output=True, text=True).stdout


def record(args):
    """Note the commit, the state of the tree and the run that made each view"""
    commit = git("rev-parse", "HEAD").strip()
    tree = "dirty" if git("status", "--porcelain").strip() else "clean"
    os.makedirs(args.folder, exist_ok=True)
    for view in args.views:
        if not os.path.isfile(view):
            raise SystemExit(f"handoff_manifest: no view {view} to record")
        with open(os.path.join(args.folder, os.path.basename(view)), "w") as file:
            file.write(f"commit={commit} tree={tree} run={args.run}\n")
        print(f"made {view}: commit {commit[:12]}, {tree} tree, run {args.run}")


def write(args):
    """List every view with its size, hash and origin"""
    rows = []
    for level, kind, mode, corner, path in args.view:
        origin_path = os.path.join(args.made, os.path.basename(path))
        if not os.path.isfile(path):
            raise SystemExit(f"handoff_manifest: no view {path}")
        if not os.path.isfile(origin_path):
            raise SystemExit(f"handoff_manifest: no record of the commit that made {path} ({origin_path})")
        with open(origin_path) as file:
            origin = dict(word.split("=", 1) for word in file.read().split())
        rows.append({
            "level": level,
            "kind": kind,
            "mode": mode,
            "corner": corner,
            "path": os.path.relpath(path, args.root),
            "bytes": os.path.getsize(path),
            "sha256": sha256(path),
            "commit": origin["commit"],
            "tree": origin["tree"],
            "run": origin["run"],
        })
        print(f"{level:8s} {kind:16s} {mode:5s} {corner:3s} {rows[-1]['bytes']:>11d} {rows[-1]['path']}")
    with open(args.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {args.out}: {len(rows)} views")


def main():
    parser = argparse.ArgumentParser(description="Record the origin of hand-off views, or write their manifest.")
    commands = parser.add_subparsers(dest="command", required=True)
    made = commands.add_parser("made", help="record the commit and run that made views")
    made.add_argument("--run", required=True)
    made.add_argument("--folder", required=True, help="folder of the records")
    made.add_argument("views", nargs="+")
    listing = commands.add_parser("write", help="write the manifest")
    listing.add_argument("--out", required=True)
    listing.add_argument("--root", required=True, help="hand-off folder, which the paths count from")
    listing.add_argument("--made", required=True, help="folder of the records")
    listing.add_argument("--view", nargs=5, action="append", required=True,
                         metavar=("LEVEL", "KIND", "MODE", "CORNER", "PATH"), help="a view, with - for no mode or corner")
    args = parser.parse_args()
    if args.command == "made":
        record(args)
    else:
        write(args)


if __name__ == "__main__":
    main()
