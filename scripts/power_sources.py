#!/usr/bin/env python3
"""Feed points of the supply nets where the chip joins the block: both ends of each
met5 strap that reaches the core's west or east edge. Writes the [power] table that
signoff/sydney_sre.toml takes."""
import argparse
import re
import sys

STRIPE = re.compile(r"(?:\+ ROUTED|NEW) (met\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")


def read_straps(path, layer):
    straps = {}
    net = None
    units = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                in_special = False
                continue
            if not in_special:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
                straps.setdefault(net, [])
            match = STRIPE.search(line)
            if match and match.group(1) == layer:
                x1, y1, x2, y2 = match.group(3, 4, 5, 6)
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = (int(v) for v in (x1, y1, x2, y2))
                if y1 != y2:
                    sys.exit(f"power_sources: {net} has an upright {layer} strap at x {x1}, not expected")
                straps[net].append((min(x1, x2), max(x1, x2), y1, int(match.group(2))))
    if units is None:
        sys.exit("power_sources: no UNITS line in the DEF")
    return straps, units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="met5")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps, units = read_straps(args.def_file, args.layer)
    lines = [f"# Written by scripts/power_sources.py from the final layout's DEF: both ends of each",
             f"# {args.layer} strap that reaches the core's west or east edge",
             "[power]"]
    for net in args.nets:
        shapes = straps.get(net, [])
        if not shapes:
            sys.exit(f"power_sources: no {args.layer} straps on {net}")
        west = min(s[0] for s in shapes)
        east = max(s[1] for s in shapes)
        points = []
        for x1, x2, y, width in sorted(shapes, key=lambda s: (s[2], s[0])):
            inset = width // 2
            if x1 == west:
                points.append((x1 + inset, y))
            if x2 == east:
                points.append((x2 - inset, y))
        if len(points) < 2:
            sys.exit(f"power_sources: {net} has fewer than two feed points")
        entries = ", ".join(f'["{args.layer}", {x / units:.3f}, {y / units:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"power_sources: {net}: {len(points)} feed points on {len(shapes)} {args.layer} shapes, "
              f"edges at x {west / units:.2f} and {east / units:.2f} um")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
