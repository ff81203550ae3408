#!/usr/bin/env python3
"""Keep finished flow stages when only file dates have changed.

A fresh checkout gives every source a new date, so make would redo every stage
of a kept build folder.  For each stage we store a hash of its inputs' content
(and of the stage before it).  Where the hash is unchanged and the results
exist, the results are touched in stage order, so that make takes them as up to
date.  The first stage whose inputs changed, and every later one, is left to
make.  Run it with --record STAGE after a stage has been built.
"""

import argparse
import hashlib
import json
import os
import sys
import time

STAGES = [
    ("1", "synth", ["design.json", "rtl", "flow/techmap", "flow/scripts/synth.tcl",
                    "flow/scripts/rtl_files.py", "flow/scripts/outline.tcl"]),
    ("2", "floorplan", ["constraints/func.sdc", "constraints/flow.sdc", "flow/scripts/macro_place.tcl",
                        "flow/scripts/pins.tcl", "flow/pins", "flow/scripts/tapcell.tcl", "flow/scripts/pdn.tcl",
                        "flow/scripts/pdn_keepout.tcl", "flow/scripts/floorplan_post.tcl",
                        "flow/scripts/clock_gate_flatten.tcl",
                        "flow/scripts/scan_swap.tcl", "flow/scripts/scan_util.tcl",
                        "flow/scripts/set_rc.tcl"]),
    ("3", "place", ["flow/scripts/scan_stitch.tcl", "flow/scripts/global_place_post.tcl",
                    "flow/scripts/spare_cells.tcl"]),
    ("4", "cts", ["flow/scripts/cts_pre.tcl", "flow/scripts/cts_post.tcl",
                  "flow/scripts/clock_macro_pins.tcl", "flow/scripts/clock_balance.tcl",
                  "flow/scripts/clock_gate_split.tcl", "flow/scripts/clock_gate_place.tcl",
                  "flow/clock_tree.mk"]),
    ("5", "route", []),
    ("6", "final", []),
]
COMMON = ["flow/config.mk", "Makefile"]


def file_list(root, paths):
    for path in paths:
        full = os.path.join(root, path)
        if os.path.isdir(full):
            for folder, _, names in sorted(os.walk(full)):
                for name in sorted(names):
                    yield os.path.relpath(os.path.join(folder, name), root)
        elif os.path.exists(full):
            yield path
        else:
            sys.exit(f"stage_stamps: input {path} is missing")


def stage_hashes(root):
    hashes = {}
    previous = ""
    for number, name, paths in STAGES:
        digest = hashlib.sha256(previous.encode())
        for path in file_list(root, COMMON + paths):
            digest.update(path.encode())
            with open(os.path.join(root, path), "rb") as handle:
                digest.update(handle.read())
        previous = digest.hexdigest()
        hashes[number] = previous
    return hashes


def results(work, number):
    folder = os.path.join(work, "results", "asap7", "prach", "base")
    if not os.path.isdir(folder):
        return []
    found = sorted(os.path.join(folder, name) for name in os.listdir(folder)
                   if name.startswith(number + "_"))
    if not found:
        return []
    # The flow's logs and reports are targets too (the final report is made
    # again when 6_report.log is older than 6_final.odb)
    for kind in ("logs", "reports"):
        others = os.path.join(work, kind, "asap7", "prach", "base")
        if os.path.isdir(others):
            found += sorted(os.path.join(others, name) for name in os.listdir(others)
                            if name.startswith(number + "_"))
    if number == "1":
        # clock_period.txt comes before synthesis and is read from the SDC
        found += [path for path in (os.path.join(folder, "clock_period.txt"),
                                    os.path.join(work, "outline.mk")) if os.path.exists(path)]
    return found


def eco_key(items):
    """Key of the ECO's inputs: each item is a file (Tcl with its comment lines
    and blank lines left out, any other file as it is) or a setting NAME=VALUE"""
    digest = hashlib.sha256()
    for item in items:
        digest.update(item.encode() if not os.path.isfile(item) else os.path.basename(item).encode())
        if not os.path.isfile(item):
            if "=" not in item:
                sys.exit(f"stage_stamps: ECO input {item} is neither a file nor a setting")
            continue
        with open(item, "rb") as handle:
            data = handle.read()
        if item.endswith(".tcl"):
            lines = [line.strip() for line in data.decode().splitlines()]
            data = "\n".join(line for line in lines if line and not line.startswith("#")).encode()
        digest.update(hashlib.sha256(data).digest())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--work", required=True)
    parser.add_argument("--record", metavar="STAGE", help="stage just built, for example cts")
    parser.add_argument("--eco-key", nargs="+", metavar="ITEM",
                        help="print the key of the ECO's inputs (files and NAME=VALUE settings)")
    args = parser.parse_args()

    if args.eco_key:
        print(eco_key(args.eco_key))
        return

    stamp_file = os.path.join(args.work, "stage_stamps.json")
    hashes = stage_hashes(args.root)

    if args.record:
        names = [name for _, name, _ in STAGES]
        if args.record not in names:
            sys.exit(f"stage_stamps: unknown stage {args.record}")
        last = names.index(args.record)
        kept = {number: hashes[number] for number, _, _ in STAGES[:last + 1]
                if results(args.work, number)}
        with open(stamp_file, "w") as handle:
            json.dump(kept, handle, indent=1)
        print(f"stage_stamps: recorded stages {', '.join(sorted(kept))}")
        return

    if not os.path.exists(stamp_file):
        print("stage_stamps: no record, make decides")
        return
    with open(stamp_file) as handle:
        stored = json.load(handle)
    now = time.time()
    for offset, (number, name, _) in enumerate(STAGES):
        files = results(args.work, number)
        if stored.get(number) != hashes[number] or not files:
            print(f"stage_stamps: {name} and later stages are redone")
            return
        for path in files:
            os.utime(path, (now + offset, now + offset))
        print(f"stage_stamps: {name} kept")


if __name__ == "__main__":
    main()
