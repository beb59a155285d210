#!/usr/bin/env python3
"""Hold a placed layout (DEF) and the flow's settings to the floorplan and scan targets."""
import argparse
import math
import re
import sys
from collections import defaultdict

R0_FAMILY = {"N", "S", "FN", "FS"}
FLOP = re.compile(r"__s?e?df")
SCAN_FLOP = re.compile(r"__se?df")
CLOCK_GATE = re.compile(r"__s?dlclkp")
PASS_THROUGH = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)")
INVERTING = re.compile(r"__(clk)?(buf)?inv")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([^\s{}]+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = " ".join(words[1:]).rstrip(" ;")
    return sizes, classes


def statements(path, section):
    """The ';'-terminated records of one DEF section, as word lists."""
    inside = False
    record = []
    for line in open(path):
        stripped = line.strip()
        if not inside:
            if stripped.startswith(section + " "):
                inside = True
            continue
        if stripped.startswith("END " + section):
            break
        record.extend(stripped.split())
        if stripped.endswith(";"):
            yield record
            record = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "units": 1000}
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif line.startswith("COMPONENTS"):
            break
    rows = []
    for line in open(path):
        if line.startswith("ROW "):
            words = line.split()
            rows.append((int(words[3]), int(words[4])))
        elif line.startswith("COMPONENTS"):
            break
    design["rows"] = rows
    for words in statements(path, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                k = words.index(status)
                entry.update(status=status, x=int(words[k + 2]), y=int(words[k + 3]), orient=words[k + 5])
        design["components"][name] = entry
    for words in statements(path, "PINS"):
        if words[0] != "-":
            continue
        entry = {"net": words[words.index("NET") + 1] if "NET" in words else words[1]}
        if "LAYER" in words:
            entry["layer"] = words[words.index("LAYER") + 1]
        for status in ("PLACED", "FIXED"):
            if status in words:
                k = words.index(status)
                entry.update(x=int(words[k + 2]), y=int(words[k + 3]))
        design["pins"][words[1]] = entry
    for words in statements(path, "NETS"):
        if words[0] != "-":
            continue
        pins = []
        k = 2
        while k < len(words):
            if words[k] == "(" and k + 3 < len(words) and words[k + 3] == ")":
                pins.append((words[k + 1], words[k + 2]))
                k += 4
            elif words[k] == "+":
                break
            else:
                k += 1
        design["nets"][words[1]] = pins
    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" in words and "RECT" in words:
            k = words.index("RECT")
            numbers = [int(w) for w in words[k:k + 10] if re.fullmatch(r"-?\d+", w)]
            design["blockages"].append({"soft": "SOFT" in words, "box": numbers[:4]})
    return design


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"ok    {message}")
        else:
            self.failures.append(message)
            print(f"FAIL  {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization", type=float, default=56.0, help="starting utilization in percent")
    parser.add_argument("--netlist-area", type=float, help="synthesized cell and macro area in um2")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, classes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    check = Checker()
    units = design["units"]
    um = lambda value: value / units

    # Outline
    x0, y0, x1, y1 = design["die"]
    width, height = um(x1 - x0), um(y1 - y0)
    check.expect(abs(width / height - 1.6) < 0.005, f"die {width:.2f} x {height:.2f} um is 1.6:1 ({width / height:.4f})")
    core_w = int(settings["core_sites"]) * float(settings["site_width"])
    core_h = int(settings["core_rows"]) * float(settings["row_height"])
    core_area = core_w * core_h
    check.expect(abs(width - core_w - 2 * float(settings["core_margin_x"])) < 0.01
                 and abs(height - core_h - 2 * float(settings["core_margin_y"])) < 0.01,
                 "die equals the core of the settings and its margins")

    # Macros
    components = design["components"]
    macros = {name: c for name, c in components.items() if classes.get(c["master"], "").startswith("BLOCK")}
    check.expect(len(macros) == 11, f"eleven macros ({len(macros)})")
    boxes = {}
    for name, c in macros.items():
        w, h = sizes[c["master"]]
        boxes[name] = (um(c["x"]), um(c["y"]), um(c["x"]) + w, um(c["y"]) + h)
        check.expect(c["orient"] in R0_FAMILY, f"{name} in the R0 family ({c['orient']})")
        check.expect(c["status"] in ("FIXED", "FIRM"), f"{name} is fixed ({c['status']})")

    def unit_macros(unit):
        return sorted((n for n in macros if re.match(unit + r"[./]", n)), key=lambda n: (boxes[n][1], boxes[n][0]))

    # Quads: the read edges (top and right in R0) face the cross in the middle
    wanted = ["N", "FN", "FS", "S"]
    quad_boxes = {}
    for unit in ("u_left_window", "u_right_window"):
        names = unit_macros(unit)
        if len(names) != 4:
            check.expect(False, f"{unit} has four macros ({len(names)})")
            continue
        low = sorted(names[:2], key=lambda n: boxes[n][0])
        high = sorted(names[2:], key=lambda n: boxes[n][0])
        arrangement = [components[n]["orient"] for n in low + high]
        check.expect(arrangement == wanted, f"{unit} quad faces its cross ({' '.join(arrangement)})")
        cross_x = boxes[low[1]][0] - boxes[low[0]][2]
        cross_y = boxes[high[0]][1] - boxes[low[0]][3]
        check.expect(95 <= cross_x <= 110 and 95 <= cross_y <= 110, f"{unit} cross {cross_x:.1f} x {cross_y:.1f} um (about 100)")
        quad_boxes[unit] = (min(boxes[n][0] for n in names), min(boxes[n][1] for n in names),
                            max(boxes[n][2] for n in names), max(boxes[n][3] for n in names))
    left, right = quad_boxes.get("u_left_window"), quad_boxes.get("u_right_window")
    core_x0 = um(x0) + float(settings["core_margin_x"])
    core_y0 = um(y0) + float(settings["core_margin_y"])
    core_x1, core_y1 = core_x0 + core_w, core_y0 + core_h
    if left and right:
        check.expect(left[1] > right[3], "left camera quad north of the right camera quad")
        gap = left[1] - right[3]
        check.expect(150 <= gap <= 260, f"{gap:.1f} um between the quads (about 188)")
        for edge, value in (("west", left[0] - core_x0), ("south", right[1] - core_y0), ("north", core_y1 - left[3])):
            check.expect(35 <= value <= 50, f"{edge} edge channel of the west band {value:.1f} um (about 40)")
    store = unit_macros("u_residual")
    west_right = max(b[2] for n, b in boxes.items() if not n.startswith("u_residual"))
    if len(store) == 3:
        low, middle, top = store
        check.expect([components[n]["orient"] for n in (low, middle, top)] == ["N", "N", "FS"],
                     "store column: two macros face across the read channel, the third below")
        read = boxes[top][1] - boxes[middle][3]
        mid = boxes[middle][1] - boxes[low][3]
        check.expect(100 <= read <= 140, f"store read channel {read:.1f} um (about 120)")
        check.expect(100 <= mid <= 140, f"store mid-height channel {mid:.1f} um (about 120)")
        gap = boxes[low][0] - west_right
        check.expect(55 <= gap <= 70, f"store column {gap:.1f} um east of the west band (about 60)")
        centre_y = um(y0 + y1) / 2
        check.expect(boxes[low][3] < centre_y + 150 and boxes[middle][1] > centre_y - 150,
                     "mid-height channel near the die centre")
    else:
        check.expect(False, f"u_residual has three macros ({len(store)})")

    # Keep-outs: every channel under the limit gets a soft blockage; halos stay free
    limit = float(settings["blockage_channel_limit"])
    soft = [[um(v) for v in b["box"]] for b in design["blockages"] if b["soft"]]
    core = (core_x0, core_y0, core_x1, core_y1)
    narrow = 0
    for name, (bx0, by0, bx1, by1) in boxes.items():
        reach = {"west": bx0 - core[0], "south": by0 - core[1], "east": core[2] - bx1, "north": core[3] - by1}
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other == name:
                continue
            if oy0 < by1 and oy1 > by0:
                if ox1 <= bx0:
                    reach["west"] = min(reach["west"], bx0 - ox1)
                if ox0 >= bx1:
                    reach["east"] = min(reach["east"], ox0 - bx1)
            if ox0 < bx1 and ox1 > bx0:
                if oy1 <= by0:
                    reach["south"] = min(reach["south"], by0 - oy1)
                if oy0 >= by1:
                    reach["north"] = min(reach["north"], oy0 - by1)
        for side, gap in reach.items():
            if not 0 < gap < limit:
                continue
            narrow += 1
            probe = {"west": (bx0 - gap / 2, (by0 + by1) / 2), "east": (bx1 + gap / 2, (by0 + by1) / 2),
                     "south": ((bx0 + bx1) / 2, by0 - gap / 2), "north": ((bx0 + bx1) / 2, by1 + gap / 2)}[side]
            covered = any(b[0] <= probe[0] <= b[2] and b[1] <= probe[1] <= b[3] for b in soft)
            check.expect(covered, f"{gap:.1f} um channel {side} of {name} has a soft keep-out")
    check.expect(narrow > 0, f"narrow channels found ({narrow})")
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    intruders = 0
    cell_area = 0.0
    taps = 0
    for name, c in components.items():
        if name in macros or c["x"] is None:
            continue
        w, h = sizes.get(c["master"], (0, 0))
        cx0, cy0 = um(c["x"]), um(c["y"])
        if "tapvpwrvgnd" in c["master"]:
            taps += 1
        if not re.search(r"__(fill|decap)", c["master"]):
            cell_area += w * h
        for bx0, by0, bx1, by1 in boxes.values():
            if (cx0 < bx1 + halo_x - 0.005 and cx0 + w > bx0 - halo_x + 0.005
                    and cy0 < by1 + halo_y - 0.005 and cy0 + h > by0 - halo_y + 0.005):
                intruders += 1
                break
    check.expect(intruders == 0, f"no cell inside a macro halo ({intruders})")
    macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    utilization = 100 * (cell_area + macro_area) / core_area
    check.expect(utilization <= 70, f"placed utilization {utilization:.1f}% (cells, taps and macros; at most 70)")
    if args.netlist_area:
        start = 100 * args.netlist_area / core_area
        check.expect(abs(start - args.utilization) <= 2.0, f"starting utilization {start:.1f}% (target {args.utilization}%)")
    check.expect(taps > 0, f"taps placed ({taps})")

    # Pins by side
    pins = design["pins"]

    def side_of(pin):
        x, y = pin.get("x"), pin.get("y")
        if x is None:
            return "unplaced"
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(distances, key=distances.get)

    rules = [(r"isp_", "west"), (r"rect_", "east"), (r"ahb_|irq$|HCLK$|HRESETn$|clk_core$|rst_core_n$|scan_|test_mode$", "south")]
    for pattern, side in rules:
        names = [n for n in pins if re.match(pattern, n)]
        wrong = [n for n in names if side_of(pins[n]) != side]
        check.expect(names and not wrong, f"{len(names)} pins matching {pattern!r} on the {side} edge" + (f", not {wrong[:3]}" if wrong else ""))
    if left and right:
        isp = [um(pins[n]["y"]) for n in pins if n.startswith("isp_") and "y" in pins[n]]
        check.expect(isp and min(isp) > right[3] and max(isp) < left[1], "ISP pins between the quads")
    if "clk_core" in pins and store:
        clock_x = um(pins["clk_core"]["x"])
        check.expect(west_right < clock_x < boxes[store[0]][0], f"clk_core at x {clock_x:.1f}, in the channel west of the store")

    # Routing layers
    check.expect(settings.get("max_routing_layer") == "met5", f"top routing layer {settings.get('max_routing_layer')} (met5)")
    check.expect(settings.get("trunk_bottom_layer") == "met4", f"clock trunks from {settings.get('trunk_bottom_layer')} (met4) up")

    # Scan chains
    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master", "")
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO") or (master.endswith("sram_2kbyte_1rw1r_32x512_8") and pin.startswith("dout")):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    for name, pin in pins.items():
        pin_net[("PIN", name)] = pin["net"]

    clock_cache = {}

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        seen = []
        while net is not None:
            if net in clock_cache:
                result = clock_cache[net]
                break
            seen.append(net)
            port = [p for i, p in design["nets"].get(net, []) if i == "PIN"]
            if port:
                result = port[0]
                break
            source = driver.get(net)
            if source is None:
                result = None
                break
            master = components[source[0]]["master"]
            if CLOCK_GATE.search(master):
                net = pin_net.get((source[0], "CLK"))
            elif PASS_THROUGH.search(master):
                net = pin_net.get((source[0], "A"))
            else:
                result = None
                break
        else:
            result = None
        for item in seen:
            clock_cache[item] = result
        return result

    def through(inst, pin):
        """Output net of a buffer or inverter entered at its input, else None."""
        master = components.get(inst, {}).get("master", "")
        if pin != "A" or not PASS_THROUGH.search(master):
            return None
        return pin_net.get((inst, "Y" if INVERTING.search(master) else "X"))

    def next_scan_inputs(net):
        """Scan inputs reached from a net through buffers and inverters alone."""
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if pin == "SCD":
                    found.append(inst)
                else:
                    out = through(inst, pin)
                    if out:
                        frontier.append(out)
        return found

    def reaches_port(net, port):
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if ("PIN", port) in design["nets"].get(current, []):
                return True
            for inst, pin in loads.get(current, []):
                out = through(inst, pin)
                if out:
                    frontier.append(out)
        return False

    flops = {n for n, c in components.items() if FLOP.search(c["master"])}
    plain = [n for n in flops if not SCAN_FLOP.search(components[n]["master"])]
    check.expect(not plain, f"every flop is a scan flop ({len(plain)} plain, such as {plain[:2]})")
    on_chain = set()
    for index in range(8):
        start = pins.get(f"scan_in[{index}]")
        if start is None:
            check.expect(False, f"scan_in[{index}] exists")
            continue
        chain = []
        net = start["net"]
        ok = True
        while True:
            following = next_scan_inputs(net)
            if not following:
                break
            if len(following) > 1:
                ok = False
                break
            flop = following[0]
            if flop in on_chain or flop in chain:
                ok = False
                break
            chain.append(flop)
            net = pin_net.get((flop, "Q"))
            if net is None:
                ok = False
                break
        ends = chain and reaches_port(pin_net.get((chain[-1], "Q")), f"scan_out[{index}]")
        check.expect(ok and ends, f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
        clocks = {clock_of(f) for f in chain}
        wanted_clock = "HCLK" if index == 7 else "clk_core"
        check.expect(clocks == {wanted_clock}, f"chain {index} on {wanted_clock} alone ({sorted(map(str, clocks))})")
        if chain:
            last = chain[-1]
            d_net = pin_net.get((last, "D"))
            source = driver.get(d_net)
            crossing = source is not None and FLOP.search(components[source[0]]["master"]) and clock_of(source[0]) != clock_of(last)
            check.expect("stage1" not in last and not crossing, f"chain {index} does not end on a synchronizer's first stage ({last})")
        on_chain.update(chain)
    check.expect(len(on_chain) == len(flops), f"every flop on a chain ({len(on_chain)} of {len(flops)})")

    # Scan enable: a buffer tree, no single driver for all
    enable = pins.get("scan_en", {}).get("net")
    direct = len(loads.get(enable, []))
    check.expect(0 < direct <= 64, f"scan_en port net drives {direct} pins, the rest through its tree")

    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
