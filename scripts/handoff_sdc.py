#!/usr/bin/env python3
"""SDC of one mode at one corner as the chip reads it, from the constraints and the final layout's clock arrivals."""
import argparse
import re
import sys
from pathlib import Path

BUDGET = re.compile(r"^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([0-9.]+) (.+)$")
REFERENCE = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
HELPER = "source /opt/signoff/sdc.tcl"
COMMON = "source [file join [file dirname [info script]] common.sdc]"
TREE_BLOCK = "if {[info exists ::clock_tree_built] && $::clock_tree_built} {"
TEST_BLOCK = "if {![info exists ::test_ports_free] || !$::test_ports_free} {"
FLOW_WORDS = ("clock_tree_built", "test_ports_free", "at_mean_arrival", "mean_clock_arrival", "info script", "{*}")


class Refused(Exception):
    pass


def read_arrivals(path):
    """Reference register of each clock with its early and late arrival, and the mean."""
    arrivals = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if len(fields) != 5:
                raise ValueError
            early, late, mean = (float(value) for value in fields[2:])
        except ValueError:
            raise Refused(f"{path}:{number}: unparsed line '{line}'")
        arrivals[fields[0]] = {"pin": fields[1], "early": early, "late": late, "mean": mean}
    if not arrivals:
        raise Refused(f"{path}: no clocks")
    return arrivals


# The timer takes the reference's late arrival for a late data edge and its early
# arrival for an early one, so these numbers give the same checks
ARRIVAL_SIDE = {("set_input_delay", "max"): ("late", 1), ("set_input_delay", "min"): ("early", 1),
                ("set_output_delay", "max"): ("early", -1), ("set_output_delay", "min"): ("late", -1)}


def expand(path, lines, args, arrivals, references, out):
    """Copy the lines of one SDC file, resolving what needs the flow or the helper."""
    block = None
    pending_comment = []
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        stripped = line.strip()

        # Blocks that test flow variables. The comment above each speaks of the flow, and
        # only the label of the test ports stays.
        if stripped in (TREE_BLOCK, TEST_BLOCK):
            block = stripped
            if stripped == TREE_BLOCK:
                out.extend(["# Built clock trees", "set_propagated_clock [all_clocks]"])
            else:
                out.extend(pending_comment[:1])
            pending_comment = []
            continue
        if block is not None:
            if stripped == "}":
                block = None
            elif block == TEST_BLOCK:
                out.append(stripped)
            elif stripped != "set_propagated_clock [all_clocks]":
                raise Refused(f"{where}: unexpected line in the clock tree block '{stripped}'")
            continue

        # Comments are held until the next command shows whether they stay
        if stripped.startswith("#"):
            pending_comment.append(line)
            continue
        if stripped == "":
            out.extend(pending_comment)
            pending_comment = []
            out.append(line)
            continue

        if stripped == COMMON:
            out.extend(pending_comment)
            pending_comment = []
            common = path.parent / "common.sdc"
            text = common.read_text().splitlines()
            # The first line of common.sdc titles the file
            if text and text[0].startswith("#"):
                out.append(text[0])
                text = text[1:]
            expand(common, text, args, arrivals, references, out)
            continue
        if stripped == HELPER:
            # The comment above the helper is rewritten with the references
            out.extend([
                "# Port budgets count from the mean clock arrival at the registers. The constraints take",
                "# the register nearest the mean as the reference, and its arrival is written into each",
                "# budget here: the late arrival for input -max and output -min, the early one for input",
                "# -min and output -max. The output checks lose the timer's credit for the clock path",
                "# that the launching register shares with the reference, so they read a little tighter",
                f"# than with the reference itself. In the final layout at {args.corner} the references are:",
            ])
            for clock, entry in arrivals.items():
                out.extend([f"#   {clock:9s}{entry['pin']}",
                            f"#   {'':9s}early {entry['early']:.3f} ns, late {entry['late']:.3f} ns"
                            f" (mean of the registers {entry['mean']:.3f} ns)"])
            pending_comment = []
            continue
        match = REFERENCE.match(stripped)
        if match:
            references[match.group(1)] = match.group(2)
            continue
        if args.drop_driving_cells and stripped.startswith("set_driving_cell "):
            continue

        match = BUDGET.match(stripped)
        if match:
            command, variable, side, budget, targets = match.groups()
            if variable not in references:
                raise Refused(f"{where}: ${variable} is not a clock reference")
            clock = references[variable]
            if clock not in arrivals:
                raise Refused(f"{where}: no arrival of {clock}")
            arrival, sign = ARRIVAL_SIDE[(command, side)]
            value = float(budget) + sign * arrivals[clock][arrival]
            out.extend(pending_comment)
            pending_comment = []
            out.append(f"{command} -clock {clock} -{side} {value:.3f} {targets}")
            continue

        if any(word in stripped for word in FLOW_WORDS) or stripped.startswith("source "):
            raise Refused(f"{where}: line needs the flow or the helper '{stripped}'")
        out.extend(pending_comment)
        pending_comment = []
        out.append(line)
    if block is not None:
        raise Refused(f"{path}: block not closed")
    out.extend(pending_comment)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sdc", type=Path)
    parser.add_argument("--arrivals", required=True, help="reference register of each clock, from write_handoff.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--drop-driving-cells", action="store_true")
    parser.add_argument("-o", "--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        arrivals = read_arrivals(args.arrivals)
        lines = args.sdc.read_text().splitlines()
        title = lines[0] if lines and lines[0].startswith("#") else ""
        if not title:
            raise Refused(f"{args.sdc}: no title line")
        header = [
            f"{title} at {args.corner}, as the chip reads it",
            f"# Generated by scripts/handoff_sdc.py from {args.sdc} and the final layout; do not edit.",
        ]
        if args.drop_driving_cells:
            header.append("# Without the driving cells, for the timing models.")
        out = []
        expand(args.sdc, lines[1:], args, arrivals, {}, out)
    except (Refused, OSError) as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    args.out.write_text("\n".join(header + out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
