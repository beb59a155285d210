#!/usr/bin/env python3
"""Route check of the router's DRC report and the slack at each corner, against signoff/pending"""

import argparse
import collections
import re
import sys

# A figure fails unless signoff/pending has a row for it with a reason: route_drc for
# any violation in the DRC report, route_setup_slow, route_hold_slow, route_setup_fast
# or route_hold_fast for negative slack
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
DRC_KEY = "route_drc"
SLACK_LINE = re.compile(
    r"^(?P<corner>\w+) (?P<check>\w+) worst (?P<worst>-?\d+\.\d+) ns, total (?P<total>-?\d+\.\d+) ns$")
BBOX_LINE = re.compile(r"^bbox = \((.*)\) - \((.*)\) on Layer (\S+)$")


def slack_key(corner, check):
    return f"route_{check}_{corner}"


def read_pending(path, problems):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"pending list unreadable: {error}")
        return rows
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        key, *reason = line.split(None, 1)
        rows[key] = reason[0].strip() if reason else ""
    return rows


def read_drc(path, problems):
    """Violations of the report as (type, layer) pairs, or None if it can't be read."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"DRC report unreadable: {error}")
        return None

    violations = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        if line.startswith("violation type: "):
            violations.append([text.split(": ", 1)[1], "?"])
            continue
        bbox = BBOX_LINE.match(text)
        if violations and line[0].isspace() and (text.startswith("srcs:") or bbox):
            if bbox:
                violations[-1][1] = bbox.group(3)
            continue
        problems.append(f"{path}:{number}: line not understood: {text[:80]}")
        return None
    return [tuple(violation) for violation in violations]


def read_slack(path, problems):
    """Worst and total slack by (corner, check), or None if the report is incomplete."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        problems.append(f"slack report unreadable: {error}")
        return None

    figures = {}
    complete = True
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = SLACK_LINE.match(line.strip())
        if not match or match["corner"] not in CORNERS or match["check"] not in CHECKS:
            problems.append(f"{path}:{number}: line not understood: {line.strip()[:80]}")
            complete = False
            continue
        case = (match["corner"], match["check"])
        if case in figures:
            problems.append(f"{path}:{number}: {case[0]} {case[1]} given twice")
            complete = False
        figures[case] = (match["worst"], match["total"])
    for corner in CORNERS:
        for check in CHECKS:
            if (corner, check) not in figures:
                problems.append(f"{path}: no {check} slack at the {corner} corner")
                complete = False
    return figures if complete else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="DRC report of the router")
    parser.add_argument("--slack", required=True, help="slack report of the route stage")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    problems = []
    pending = read_pending(args.pending, problems)
    violations = read_drc(args.drc, problems)
    slack = read_slack(args.slack, problems)

    # Each figure: key, text, whether it fails
    figures = []
    if violations is not None:
        text = f"router DRC: {len(violations)} violation" + ("" if len(violations) == 1 else "s")
        if violations:
            kinds = collections.Counter(f"{kind} on {layer}" for kind, layer in violations)
            text += " (" + ", ".join(f"{count} {kind}" for kind, count in kinds.most_common()) + ")"
        figures.append((DRC_KEY, text, bool(violations)))
    if slack is not None:
        for corner in CORNERS:
            for check in CHECKS:
                worst, total = slack[(corner, check)]
                # A slack that rounds to -0.0000 is still negative
                figures.append((slack_key(corner, check),
                                f"{check} slack at {corner}: worst {worst} ns, total {total} ns",
                                worst.startswith("-")))

    failed = bool(problems)
    for problem in problems:
        print(f"FAIL {problem}")
    for key, text, bad in figures:
        if key in pending and not pending[key]:
            print(f"FAIL {text} ({key} is pending without a reason)")
            failed = True
        elif bad and key in pending:
            print(f"PENDING {text} ({key})")
        elif bad:
            print(f"FAIL {text} (no {key} row in {args.pending})")
            failed = True
        elif key in pending:
            print(f"FAIL {text}, but {key} is still pending: remove the row")
            failed = True
        else:
            print(f"PASS {text}")

    print("route check:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
