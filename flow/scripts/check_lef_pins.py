#!/usr/bin/env python3
"""LEF abstract against the committed pin placement and the outline.

Exits 1 when the macro's size, a signal pin's layer or rectangle, or the set
of pins differs, and when a file is missing or a line cannot be read.
"""
import argparse
import re
import sys


def read_pin_file(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"check_lef_pins: {path}:{number}: cannot read '{line.rstrip()}'")
            name, layer = fields[:2]
            pins[name] = (layer, tuple(round(float(value), 3) for value in fields[2:]))
    return pins


def read_lef(path, macro):
    size = None
    pins = {}
    supplies = set()
    inside = False
    pin = use = layer = None
    rects = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (round(float(words[1]), 3), round(float(words[3]), 3))
            elif words[0] == "PIN":
                pin, use, rects = words[1], None, []
            elif pin is not None and words[0] == "USE":
                use = words[1].rstrip(";")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                rects.append((layer, tuple(round(value, 3) for value in values[:4])))
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    supplies.add(pin)
                else:
                    pins[pin] = rects
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None:
        sys.exit(f"check_lef_pins: {path} has no MACRO {macro} with a SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro", default="prach")
    parser.add_argument("--size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    args = parser.parse_args()

    expected = read_pin_file(args.pins)
    size, pins = read_lef(args.lef, args.macro)
    problems = []
    wanted_size = tuple(round(value, 3) for value in args.size)
    if size != wanted_size:
        problems.append(f"size {size[0]} x {size[1]} um, expected {wanted_size[0]} x {wanted_size[1]}")
    for name in sorted(set(expected) | set(pins)):
        if name not in pins:
            problems.append(f"{name}: not in the LEF")
        elif name not in expected:
            problems.append(f"{name}: not in the pin file")
        elif pins[name] != [expected[name]]:
            problems.append(f"{name}: {pins[name]} in the LEF, {expected[name]} in the pin file")

    print(f"LEF {args.lef}, macro {args.macro}: {size[0]} x {size[1]} um, {len(pins)} signal pins")
    print(f"Pin file {args.pins}: {len(expected)} pins")
    for problem in problems[:20]:
        print(f"  {problem}")
    if problems:
        print(f"lef-pins: FAIL, {len(problems)} differences")
        return 1
    print("lef-pins: PASS, outline and every signal pin equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
