#!/usr/bin/env python3
"""Every clock trunk segment of a routed layout (DEF) with its layer, width and length.

A trunk net is a clock net that drives a clock buffer or inverter: every net from the
clock pin to the last buffer level. The nets that the last level drives, to clock gates,
registers and macro clock pins only, are leaf nets and are not listed. Trunks run on
met4 and met5 at the trunk rule's width; a piece below met4 longer than a pin access
(10 um: a via stack down to a met1 pin and its jog) fails the report. A net between
copies that stand side by side can be all pin access.
"""
import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"__clk(buf|inv)_|__(buf|inv|bufinv)_")
TRUNK_LAYERS = {"met4", "met5"}


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def records(path, section):
    inside = False
    record = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " ") or stripped == section:
                inside = True
            continue
        if stripped.startswith("END " + section):
            break
        record.extend(stripped.split())
        if stripped.endswith(";"):
            yield record
            record = []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--pin-access", type=float, default=10.0, help="longest piece below met4, um")
    parser.add_argument("--out", help="report file; default standard output")
    args = parser.parse_args()

    units = 1000
    for line in open(args.def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
            break
    default_width = layer_widths(args.tech_lef)
    rules = {}
    for words in records(args.def_file, "NONDEFAULTRULES"):
        if words[0] != "-":
            continue
        widths = {}
        for k, word in enumerate(words):
            if word == "LAYER" and k + 3 < len(words) and words[k + 2] == "WIDTH":
                widths[words[k + 1]] = int(words[k + 3]) / units
        rules[words[1]] = widths
    masters = {}
    for words in records(args.def_file, "COMPONENTS"):
        if words[0] == "-":
            masters[words[1]] = words[2]

    lines = []
    failures = 0
    trunks = 0
    for words in records(args.def_file, "NETS"):
        if words[0] != "-" or "CLOCK" not in words:
            continue
        name = words[1]
        pins = []
        k = 2
        while k + 3 < len(words) and words[k] == "(":
            pins.append((words[k + 1], words[k + 2]))
            k += 4
        loads = [(inst, pin) for inst, pin in pins if inst != "PIN" and pin in ("A",) and BUFFER.search(masters.get(inst, ""))]
        if not loads:
            continue
        trunks += 1
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        length = defaultdict(float)
        taper = defaultdict(float)
        low_pieces = []
        segments = []
        k = 0
        while k < len(words):
            if words[k] in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = words[k + 1]
                k += 2
                tapered = False
                while k < len(words) and words[k] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                    if words[k] == "TAPER":
                        tapered = True
                        k += 1
                    else:
                        tapered = tapered or words[k] == "TAPERRULE"
                        k += 2
                previous = None
                while k < len(words) and words[k] not in ("NEW", "+", ";"):
                    if words[k] == "(":
                        end = words.index(")", k)
                        values = words[k + 1:end]
                        x = previous[0] if values[0] == "*" else int(values[0])
                        y = previous[1] if values[1] == "*" else int(values[1])
                        if previous is not None:
                            piece = (abs(x - previous[0]) + abs(y - previous[1])) / units
                            if piece > 0:
                                segments.append((layer, previous, (x, y), piece, tapered))
                            length[layer] += piece
                            if tapered:
                                taper[layer] += piece
                            if layer not in TRUNK_LAYERS and piece > 0:
                                low_pieces.append(piece)
                        previous = (x, y)
                        k = end + 1
                    elif words[k] == "RECT":
                        k = words.index(")", k) + 1
                    else:
                        previous = previous
                        k += 1
            else:
                k += 1
        parts = []
        for layer in sorted(length):
            width = rules.get(rule, {}).get(layer, default_width.get(layer, 0.0))
            note = f", {taper[layer]:.1f} um tapered" if taper[layer] > 0 else ""
            parts.append(f"{layer} {length[layer]:.1f} um at {width:.2f} um{note}")
        longest_low = max(low_pieces, default=0.0)
        low = sum(length[l] for l in length if l not in TRUNK_LAYERS)
        bad = longest_low > args.pin_access or rule is None \
            or (sum(length[l] for l in TRUNK_LAYERS) == 0 and low > args.pin_access)
        failures += bad
        mark = "FAIL" if bad else "ok  "
        lines.append(f"{mark} {name}: rule {rule or 'none'}; " + "; ".join(parts)
                     + f"; longest piece below met4 {longest_low:.1f} um")
        for layer, start, end, piece, tapered in segments:
            width = default_width.get(layer, 0.0) if tapered else rules.get(rule, {}).get(layer, default_width.get(layer, 0.0))
            lines.append(f"    {layer} {width:.2f} um wide{' (tapered)' if tapered else ''}, {piece:.1f} um, ({start[0] / units:.2f} {start[1] / units:.2f})"
                         f" to ({end[0] / units:.2f} {end[1] / units:.2f})")
    lines.append(f"{trunks} trunk nets, {failures} with a piece below met4 over {args.pin_access} um, no trunk rule or no met4/met5")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text if not args.out else lines[-1] + "\n")
    return 1 if failures or trunks == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
