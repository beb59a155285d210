#!/usr/bin/env python3
"""Run figures of the integration notes, written as doc/interface_timing.rst."""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = [("ss_100C_1v60", "slow"), ("tt_025C_1v80", "typical"), ("ff_n40C_1v95", "fast")]
GROUPS = [
    ("ISP input", "input", "clk_core", lambda name: name.startswith("isp_")),
    ("Rectified output", "output", "clk_core", lambda name: name.startswith("rect_")),
    ("AHB inputs and HRESETn", "input", "HCLK", lambda name: name.startswith("ahb_") or name == "HRESETn"),
    ("AHB outputs and irq", "output", "HCLK", lambda name: name.startswith("ahb_") or name == "irq"),
]
SUPPLY_VOLTS = 1.60
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def fail(message):
    sys.exit(f"integration_timing: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def part(name, lines):
    return [f".. part {name}", ""] + lines + [f".. end {name}", ""]


def bus_name(port, bits):
    base = re.sub(r"\[\d+\]$", "", port)
    indices = sorted(int(match.group(1)) for bit in bits if (match := re.search(r"\[(\d+)\]$", bit)))
    if not indices:
        return f"``{base}``"
    return f"``{base}[{indices[-1]}:{indices[0]}]``"


# Port timing

def port_timing(path):
    ports = {}
    for line in read(path).splitlines():
        words = line.split()
        if not words or words[0] != "port":
            continue
        name, direction, clock = words[1:4]
        figures = {}
        for key, value in zip(words[4::2], words[5::2]):
            figures[key] = value if key == "register" else float(value)
        figures["timed"] = "untimed" not in words
        ports[name] = dict(direction=direction, clock=clock, **figures)
    if not ports:
        fail(f"{path} lists no port")
    return ports


def signoff_port_slack(path):
    """Worst setup and hold slack of each port in sign-off's own timing of the corner."""
    slack = defaultdict(dict)
    with open(path) as lines:
        for line in lines:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            side, kind, value = fields[1], fields[2], float(fields[4])
            port = fields[5] if kind.startswith("output") else fields[6]
            check = "setup" if side == "max" else "hold"
            slack[port][check] = min(value, slack[port].get(check, value))
    return slack


def timing_tables(ports, signoff, corner, run):
    lines = []
    for title, direction, clock, member in GROUPS:
        buses = defaultdict(list)
        for name, figures in ports.items():
            if figures["direction"] == direction and figures["clock"] == clock and member(name):
                buses[re.sub(r"\[\d+\]$", "", name)].append(name)
        if not buses:
            fail(f"no {title} ports at {corner}")
        budget = ports[next(iter(buses.values()))[0]]["budget"]
        if direction == "input":
            header = ["Bus", "Bits", "Setup (ns)", "Hold (ns)", "Setup slack (ns)", "Hold slack (ns)"]
        else:
            header = ["Bus", "Bits", "Earliest (ns)", "Latest (ns)", "Setup slack (ns)", "Hold slack (ns)",
                      "Sign-off slack, setup / hold (ns)"]
        rows = []
        for bits in buses.values():
            timed = [ports[bit] for bit in bits if ports[bit]["timed"]]
            count = str(len(bits)) if len(timed) == len(bits) else f"{len(bits)} ({len(timed)} timed)"
            if not timed:
                reason = "untimed, not read" if direction == "input" else "untimed, constant"
                rows.append([bus_name(bits[0], bits), count, reason] + [""] * (len(header) - 3))
                continue
            if direction == "input":
                first = max(port["setup"] for port in timed)
                second = max(port["hold"] for port in timed)
            else:
                first = min(port["earliest"] for port in timed)
                second = max(port["latest"] for port in timed)
            row = [bus_name(bits[0], bits), count, f"{first:.3f}", f"{second:.3f}",
                   f"{min(port['setup_slack'] for port in timed):.3f}", f"{min(port['hold_slack'] for port in timed):.3f}"]
            if direction == "output":
                try:
                    row.append(f"{min(signoff[bit]['setup'] for bit in bits):.3f} / "
                               f"{min(signoff[bit]['hold'] for bit in bits):.3f}")
                except KeyError:
                    fail(f"sign-off's timing at {corner} lists no setup and hold of {bits[0]}")
            rows.append(row)
        widths = [24, 8, 11, 11, 11, 11, 16][:len(header)]
        lines += table(f"{title} at {corner}, {clock}, budget {budget:.1f} ns ({run})", header, rows, widths)
    return lines


# Clock tree

def clock_tables(build, figures, run):
    rows = []
    for corner, extraction in CORNERS:
        reports = {mode: read(build / f"layout/reports/clock_{extraction}_{mode}.rpt") for mode in ("func", "shift")}
        for clock in ("clk_core", "HCLK"):
            found = {}
            for mode, text in reports.items():
                match = re.search(rf"^{clock}\s+insertion ([\d.]+) to ([\d.]+) ns, mean ([\d.]+) ns", text, re.M)
                slew = re.search(rf"^{clock}\s+\d+ pins .* worst slew ([\d.]+) ns", text, re.M)
                if not match or not slew:
                    fail(f"clock_{extraction}_{mode}.rpt has no insertion or slew of {clock}")
                found[mode] = [float(value) for value in match.groups()] + [float(slew.group(1))]
            if found["func"] != found["shift"]:
                fail(f"{clock} at {corner}: the tree differs between func and shift")
            low, high, mean, slew = found["func"]
            arrival = figures.get(f"clock_arrival_{clock}_func_{corner}_ns")
            if arrival is None:
                fail(f"report.json has no clock arrival of {clock} at {corner}")
            rows.append([corner, f"``{clock}``", f"{low:.3f} to {high:.3f}", f"{high - low:.3f}", f"{mean:.3f}",
                         f"{arrival:.3f}", f"{slew:.3f}"])
    return table(f"Clock insertion delay, both modes ({run})",
                 ["Corner", "Clock", "Insertion (ns)", "Spread (ns)", "Mean (ns)", "Sign-off mean arrival (ns)",
                  "Worst tree slew (ns)"], rows, [16, 12, 16, 10, 10, 14, 12])


# Power and IR drop

def power_tables(build, report, run):
    figures = report["figures"]
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"report.json lacks {', '.join(missing)}")
    total = next((item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total"), "")
    condition = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", total)
    if not condition:
        fail("report.json names no workload and corner for the power")

    sram_lib = 0.0
    instances = 0
    for line in read(build / "signoff/sydney_sre/power/instances.tsv").splitlines()[1:]:
        fields = line.split("\t")
        if fields[1] == SRAM:
            sram_lib += float(fields[5]) * 1e3
            instances += 1
    stated = figures["macro_power_mw"] - sram_lib

    power = figures["power_mw"]
    current = power / SUPPLY_VOLTS
    rows = [
        ["clock tree and clock gates", f"{figures['clock_power_mw']:.1f}"],
        ["flops", f"{figures['sequential_power_mw']:.1f}"],
        ["combinational logic", f"{figures['combinational_power_mw']:.1f}"],
        [f"{instances} SRAMs, estimate: {sram_lib:.1f} mW of the typical view and {stated:.1f} mW stated "
         f"({stated / instances:.1f} mW each)", f"{figures['macro_power_mw']:.1f}"],
        [f"**VDD total**, {current:.1f} mA at {SUPPLY_VOLTS:.2f} V, returned on VSS", f"**{power:.1f}**"],
    ]
    power_lines = table(f"Power on {condition.group(1)}, mode {condition.group(2)}, {condition.group(3)} ({run})",
                        ["Part", "Power (mW)"], rows, [70, 15])

    rows = []
    for item in report["checks"]["ir"]["items"]:
        match = re.match(r"drop/(\w+)", item["name"])
        place = re.search(r"([\d.]+) % .*?([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not match or not place:
            continue
        rail = match.group(1)
        average = re.search(r"Average IR drop\s*:\s*(\S+) V", read(build / f"signoff/sydney_sre/ir/{rail}.log"))
        feed = re.search(rf"{rail} at the (\d+) points of power.sources", " ".join(report["checks"]["ir"]["notes"]))
        if not average or not feed:
            fail(f"no average drop or feed of {rail} in sign-off's IR output")
        rows.append([rail, f"{float(place.group(2)):.2f}", f"{float(place.group(1)):.2f}",
                     f"{float(average.group(1)) * 1e3:.3f}",
                     f"``{place.group(3)}`` at ({float(place.group(4)):.2f}, {float(place.group(5)):.2f})",
                     f"{feed.group(1)} met5 strap ends"])
    if not rows:
        fail("report.json has no IR drop per rail")
    ir_lines = table(f"Static IR drop at that power ({run})",
                     ["Rail", "Worst (mV)", "Worst (%)", "Average (mV)", "Worst place (um)", "Fed at"], rows,
                     [8, 10, 10, 10, 30, 20])
    return power_lines, ir_lines


# Pin map

def pin_tables(def_text, run):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.M | re.S)
    if not section:
        fail("the DEF has no PINS section")

    signals = defaultdict(list)
    supplies = {}
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1).lower()
        x, y = (int(value) / units for value in re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry).groups())
        shapes = [(layer, [int(value) / units for value in box])
                  for layer, *box in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        if "+ SPECIAL" in entry:
            supplies[name] = [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in shapes]
            continue
        if x <= die[0] + 1:
            side, place = "west", y
        elif x >= die[2] - 1:
            side, place = "east", y
        elif y <= die[1] + 1:
            side, place = "south", x
        else:
            side, place = "north", x
        signals[(side, re.sub(r"\[\d+\]$", "", name))].append((name, direction, shapes[0][0], place))

    order = {"west": 0, "south": 1, "east": 2, "north": 3}
    rows = []
    for (side, bus), pins in sorted(signals.items(), key=lambda item: (order[item[0][0]], min(p[3] for p in item[1]))):
        places = [pin[3] for pin in pins]
        span = f"{min(places):.2f}" if len(pins) == 1 else f"{min(places):.2f} to {max(places):.2f}"
        rows.append([side, bus_name(pins[0][0], [pin[0] for pin in pins]), pins[0][1], pins[0][2], str(len(pins)),
                     span])
    lines = table(f"Signal pins by side, along the edge from the south-west corner ({run})",
                  ["Side", "Port", "Direction", "Layer", "Pins", "Position (um)"], rows, [8, 28, 10, 8, 6, 20])

    rows = []
    for net, shapes in sorted(supplies.items()):
        layers = sorted({layer for layer, _ in shapes})
        boxes = [box for _, box in shapes]
        full = [box for box in boxes if box[2] - box[0] > 0.9 * (die[2] - die[0])]
        widths = sorted({round(box[3] - box[1], 3) for box in boxes})
        rows.append([net, ", ".join(layers), str(len(boxes)), ", ".join(f"{width:.2f}" for width in widths),
                     f"{len(full)} from x = {min(box[0] for box in full):.2f} to {max(box[2] for box in full):.2f}, "
                     f"{len(boxes) - len(full)} shorter",
                     f"{min(box[1] for box in boxes):.2f} to {max(box[3] for box in boxes):.2f}"])
    lines += table(f"Supply pins ({run})", ["Net", "Layer", "Shapes", "Width (um)", "Length", "y (um)"], rows,
                   [8, 8, 8, 10, 40, 20])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help='such as "sign-off run 7, commit e509b97"')
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--out", type=Path, default=Path("doc/interface_timing.rst"))
    args = parser.parse_args()
    run = args.run.strip()
    if not re.search(r"\brun \d+\b.*\bcommit [0-9a-f]{7,}\b", run):
        fail(f'name the run and its commit, such as "sign-off run 7, commit e509b97", not "{run}"')

    report = json.loads(read(args.build / "signoff/sydney_sre/report.json"))
    lines = [f".. Generated by scripts/integration_timing.py from {run}. Do not edit;",
             "   make integration-doc RUN=\"...\" writes it again.", ""]
    lines += part("clocks", clock_tables(args.build, report["figures"], run))

    timing = []
    for corner, _ in CORNERS:
        ports = port_timing(args.build / f"reports/interface_{corner}.txt")
        sta = args.build / f"signoff/sydney_sre/timing/func/{corner}/sta.tsv"
        if not sta.is_file():
            fail(f"{sta} is missing")
        timing += timing_tables(ports, signoff_port_slack(sta), corner, run)
    lines += part("timing", timing)

    power_lines, ir_lines = power_tables(args.build, report, run)
    lines += part("power", power_lines) + part("ir", ir_lines)
    lines += part("pins", pin_tables(read(args.build / "layout/final.def"), run))
    args.out.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"{args.out}: figures of {run}")


if __name__ == "__main__":
    main()
