#!/usr/bin/env python3
"""Print the RTL files, or with --inc the include folders, that design.json names."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design_json")
parser.add_argument("--root", required=True, help="project root that the entries count from")
parser.add_argument("--inc", action="store_true")
args = parser.parse_args()

try:
    with open(args.design_json) as handle:
        design = json.load(handle)
    entries = design["inc" if args.inc else "files"] or []
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"rtl_files.py: {args.design_json}: {error}")

paths = [os.path.normpath(os.path.join(args.root, entry)) for entry in entries]
missing = [path for path in paths if not os.path.exists(path)]
if missing:
    sys.exit("rtl_files.py: missing " + " ".join(missing))
if not paths and not args.inc:
    sys.exit(f"rtl_files.py: {args.design_json} lists no files")
print(" ".join(paths))
