#!/usr/bin/env python3
"""Short excerpts of the final layout's reports for a run record, as runs/reports_<run>.rst."""
import argparse
import re
import sys
from pathlib import Path

CORNERS = [("slow", "ss_100C_1v60"), ("typical", "tt_025C_1v80"), ("fast", "ff_n40C_1v95")]
MODES = ["func", "shift"]


class Reports:
    def __init__(self, build):
        self.build = build
        self.read_files = []

    def text(self, relative):
        path = self.build / relative
        if not path.is_file():
            sys.exit(f"report_excerpts: {path} is missing (make layout-reports writes the layout's reports, "
                     "the sign-off run the rest)")
        self.read_files.append(relative)
        return path.read_text()


def find(pattern, text, where, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        sys.exit(f"report_excerpts: {where} has no line matching '{pattern}'")
    return match


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def literal(lines):
    return ["::", ""] + [f"    {line}" for line in lines] + [""]


def section(title):
    return [title, "-" * len(title), ""]


def worst_paths(reports):
    rows = []
    for mode in MODES:
        for extraction, corner in CORNERS:
            name = f"layout/reports/timing_{extraction}_{mode}.rpt"
            text = reports.text(name)
            setup = find(r"^setup worst (\S+) ns", text, name).group(1)
            hold = find(r"^hold worst (\S+) ns", text, name).group(1)
            paths = {}
            for block in text.split("Startpoint: ")[1:]:
                start = block.split()[0]
                end = find(r"^Endpoint: (\S+)", block, name).group(1)
                kind = find(r"^Path Type: (\w+)", block, name).group(1)
                slack = float(find(r"^\s+(-?[\d.]+)\s+slack \(", block, name).group(1))
                if kind not in paths or slack < paths[kind][0]:
                    paths[kind] = (slack, f"``{start}`` to ``{end}``")
            if set(paths) != {"max", "min"}:
                sys.exit(f"report_excerpts: {name} lacks setup or hold paths")
            rows.append([mode, corner, setup, paths["max"][1], hold, paths["min"][1]])
    return section("Worst setup and hold paths") + table(
        "Worst paths of each mode and corner (timing report, extracted parasitics)",
        ["Mode", "Corner", "Setup (ns)", "Worst setup path", "Hold (ns)", "Worst hold path"], rows)


def clock_tree(reports):
    rows = {}
    over = []
    for mode in MODES:
        for extraction, corner in CORNERS:
            name = f"layout/reports/clock_{extraction}_{mode}.rpt"
            text = reports.text(name)
            for clock in ("clk_core", "HCLK"):
                tree = find(rf"^{clock}\s+(\d+) pins\s+(\d+) sinks\s+(\d+) levels\s+worst slew ([\d.]+) ns at (\S+)",
                            text, name)
                low, high, mean = find(rf"^{clock}\s+insertion ([\d.]+) to ([\d.]+) ns, mean ([\d.]+) ns",
                                       text, name).groups()
                limits = re.findall(rf"^{clock}\s+(\d+) (pins|register clock pins) over ([\d.]+) ns", text, re.M)
                over_limit = "; ".join(f"{count} {'tree' if kind == 'pins' else 'register'} pins over {limit}"
                                       for count, kind, limit in limits)
                figures = (corner, f"``{clock}``", tree.group(1), tree.group(3), f"{low} to {high}",
                           f"{float(high) - float(low):.3f}", f"{tree.group(4)} at ``{tree.group(5)}``",
                           over_limit or "no limit")
                rows.setdefault(figures, []).append(mode)
            over += [line for line in text.splitlines() if re.match(r"clk_core insertion .* over", line)]

    # Modes that give the same tree share a row
    lines = section("Clock tree") + table(
        "Clock tree of each corner and mode (clock report; skew is the spread of insertion)",
        ["Mode", "Corner", "Clock", "Tree pins", "Levels", "Insertion (ns)", "Skew (ns)", "Worst slew (ns)",
         "Over the limit (ns)"], [[" and ".join(modes), *figures] for figures, modes in rows.items()])
    if over:
        lines += ["The insertion cap at ss, from the same reports:", ""] + literal(sorted(set(over)))
    return lines


def trunks(reports):
    name = "layout/reports/trunks.rpt"
    text = reports.text(name)
    summary = find(r"^\d+ trunk nets, .*$", text, name).group(0)
    failing = [re.sub(r": rule .*(longest piece below met4 [\d.]+ um)$", r": \1", line)
               for line in text.splitlines() if line.startswith("FAIL ")]
    return section("Clock trunks") + ["From the trunk report:", ""] + literal([summary] + failing)


def hold_buffers(reports):
    name = "layout/reports/layout.rpt"
    line = find(r"^(ok|FAIL)\s+hold buffers .*$", reports.text(name), name).group(0)
    return section("Hold buffers") + ["From the layout report:", ""] + literal([line])


def ir_drop(reports):
    rows = []
    for rail in ("VDD", "VSS"):
        name = f"signoff/sydney_sre/ir/{rail}.log"
        text = reports.text(name)
        figures = [find(rf"^{label}\s*: (\S+)", text, name).group(1)
                   for label in ("Supply voltage", "Worstcase IR drop", "Percentage drop", "Average IR drop")]
        volts, worst, percent, average = figures
        rows.append([rail, f"{float(volts):.2f}", f"{float(worst) * 1e3:.2f}", percent, f"{float(average) * 1e3:.3f}"])
    return section("Static IR drop") + table(
        "Static IR drop per rail (sign-off's IR analysis)",
        ["Rail", "Net (V)", "Worst (mV)", "Worst (%)", "Average (mV)"], rows)


def run_commit(run, table_path):
    text = table_path.read_text()
    match = re.search(rf"^   \* - signoff_{run}\n\s+- ([0-9a-f]{{7,}})", text, re.M)
    if not match:
        sys.exit(f"report_excerpts: {table_path} has no row signoff_{run} with a commit")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="number of the sign-off run, such as 7")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--runs", type=Path, default=Path("runs"))
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()
    if not args.run.isdigit():
        sys.exit(f"report_excerpts: RUN is the number of a sign-off run, not '{args.run}'")
    commit = run_commit(args.run, args.runs / "README.rst")

    reports = Reports(args.build)
    body = worst_paths(reports) + clock_tree(reports) + trunks(reports) + hold_buffers(reports) + ir_drop(reports)

    title = f"Layout reports of sign-off run {args.run}, commit {commit}"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f"Excerpts of the reports of the final layout of sign-off run {args.run}, written by "
             "``scripts/report_excerpts.py`` (``make report-excerpts``) from these files of the run's build "
             "folder:", ""]
    lines += [f"* ``{name}``" for name in reports.read_files] + [""] + body
    out = args.out or args.runs / f"reports_{args.run}.rst"
    out.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"{out}: excerpts of {len(reports.read_files)} reports of sign-off run {args.run}")


if __name__ == "__main__":
    main()
