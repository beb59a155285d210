#!/usr/bin/env python3
"""Copies of a timing model and of the abstract with one fault each, for make check-handoff-bad."""
import argparse
import re
import sys
from pathlib import Path


def slow_arc(lib_text, pin, delay):
    """Add the delay to the late rising clock-to-output table of the pin."""
    start = lib_text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff_faults: no pin {pin} in the model")
    following = [index for index in (lib_text.find("\n    pin(", start), lib_text.find("\n    bus(", start)) if index > 0]
    end = min(following) if following else len(lib_text)

    # The early arcs are the timing groups with an sdf_cond; the first without one is late
    starts = [match.start() + start for match in re.finditer(r"timing\(\) \{", lib_text[start:end])]
    table = re.compile(r"cell_rise\([^)]*\) \{\s*values\(([^)]*)\)")
    for first, last in zip(starts, starts[1:] + [end]):
        group = lib_text[first:last]
        match = table.search(group)
        if match and "sdf_cond" not in group:
            break
    else:
        sys.exit(f"handoff_faults: no late rising arc on {pin}")
    values, count = re.subn(r"-?[0-9.]+", lambda number: f"{float(number.group()) + delay:.5f}", match.group(1))
    print(f"model: late rising arc to {pin} {delay:+.3f} ns on {count} values")
    return lib_text[:first + match.start(1)] + values + lib_text[first + match.end(1):]


def move_pin(lef_text, pin, side):
    """Move every shape of the pin to the given edge of the die."""
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", lef_text, re.M)
    start = lef_text.find(f"\n  PIN {pin}\n")
    end = lef_text.find(f"\n  END {pin}\n", start)
    if not size or start < 0 or end < 0:
        sys.exit(f"handoff_faults: no pin {pin} or no size in the abstract")
    width, height = float(size.group(1)), float(size.group(2))

    def moved(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        if side == "east":
            x1, x2 = width - (x2 - x1), width
        elif side == "west":
            x1, x2 = 0.0, x2 - x1
        elif side == "north":
            y1, y2 = height - (y2 - y1), height
        else:
            y1, y2 = 0.0, y2 - y1
        return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"

    block, count = re.subn(r"RECT\s+([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+) ;", moved, lef_text[start:end])
    print(f"abstract: {count} shape{'s' if count != 1 else ''} of {pin} moved to the {side} edge")
    return lef_text[:start] + block + lef_text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--arc", required=True)
    parser.add_argument("--delay", type=float, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--side", choices=("north", "south", "east", "west"), required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lib = args.lib.read_text()
    bad_lib = slow_arc(lib, args.arc, args.delay)
    lef = args.lef.read_text()
    bad_lef = move_pin(lef, args.pin, args.side)
    if bad_lib == lib or bad_lef == lef:
        sys.exit("handoff_faults: a copy came out unchanged")
    (args.out / args.lib.name).write_text(bad_lib)
    (args.out / args.lef.name).write_text(bad_lef)


if __name__ == "__main__":
    main()
