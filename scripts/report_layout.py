#!/usr/bin/env python3
"""Outline, utilization and hold-buffer area of a layout (DEF)."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--hold-limit", type=float, default=2.0, help="hold buffers, percent of cell area")
    args = parser.parse_args()

    sizes, classes = {}, {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]

    units, die, rows = 1000, None, []
    cells = macros = taps = physical = hold = 0.0
    count = hold_count = 0
    inside = False
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(v) / units for v in re.findall(r"-?\d+", line)[:4]]
        elif line.startswith("ROW "):
            words = line.split()
            x, y, sites = int(words[3]) / units, int(words[4]) / units, int(words[7])
            rows.append((x, y, x + sites * 0.46, y + 2.72))
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.strip().startswith("- "):
            words = line.split()
            name, master = words[1], words[2]
            area = sizes.get(master, 0.0)
            if classes.get(master) == "BLOCK":
                macros += area
            elif re.search(r"__tapvpwrvgnd", master):
                taps += area
            elif re.search(r"__(fill|decap)", master):
                physical += area
            else:
                cells += area
                count += 1
                if name.startswith("hold"):
                    hold += area
                    hold_count += 1

    width, height = die[2] - die[0], die[3] - die[1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um ({core_area / 1e6:.3f} mm2)")
    print(f"cells {count} ({cells:.0f} um2), taps {taps:.0f} um2, macros {macros:.0f} um2, fill and decap {physical:.0f} um2")
    print(f"utilization {100 * (cells + taps + macros) / core_area:.1f}% (cells, taps and macros over the core)")
    share = 100 * hold / cells if cells else 0.0
    verdict = "ok" if share < args.hold_limit else "FAIL"
    print(f"{verdict} hold buffers {hold_count} ({hold:.0f} um2), {share:.2f}% of cell area (limit {args.hold_limit}%)")
    return 0 if verdict == "ok" else 1


if __name__ == "__main__":
    sys.exit(main())
