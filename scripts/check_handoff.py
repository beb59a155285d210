#!/usr/bin/env python3
"""Hand-off views against the final layout: port arcs of each timing model against flat timing, and the abstract's pins against the final DEF."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# The model may differ from flat timing by this much on any arc. Setup and hold arcs read
# within 2 ps. The clock-to-output arcs carry no derate of their own and take the cell
# derate of the constraints, also on the wires inside the block, which flat timing derates
# by 1.05 in place of 1.113, so the model reads them up to 25 ps slower at ss_100C_1v60.
TOLERANCE_NS = 0.030

NUMBER = r"-?[0-9.]+(?:e-?[0-9]+)?"


class Unreadable(Exception):
    pass


# Arc tables of scripts/check_handoff.tcl

def read_arcs(path):
    clocks, ports, arcs = {}, {}, {}
    ended = False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        where = f"{path}:{number}"
        if ended:
            raise Unreadable(f"{where}: line after the end '{line}'")
        if fields == ["end"]:
            ended = True
        elif len(fields) == 3 and fields[0] == "clock" and re.fullmatch(NUMBER, fields[2]):
            clocks[fields[1]] = float(fields[2])
        elif len(fields) == 4 and fields[0] == "port" and fields[2] in ("input", "output"):
            ports[fields[1]] = (fields[2], [] if fields[3] == "-" else fields[3].split(","))
        elif (len(fields) == 6 and fields[0] == "arc" and fields[2] in ("rise", "fall")
              and fields[3] in ("setup", "hold") and re.fullmatch(NUMBER, fields[5])):
            key = tuple(fields[1:5])
            if key in arcs:
                raise Unreadable(f"{where}: arc given twice '{line}'")
            arcs[key] = float(fields[5])
        else:
            raise Unreadable(f"{where}: unparsed line '{line}'")
    if not ended:
        raise Unreadable(f"{path}: no end line, the timing session stopped early")
    return clocks, ports, arcs


def arc_value(port_direction, check, period, slack):
    """The arc in ns from the slack of a zero port delay."""
    if check == "setup":
        return period - slack
    return -slack if port_direction == "input" else slack


KINDS = {("input", "setup"): "setup", ("input", "hold"): "hold",
         ("output", "setup"): "clock-to-output max", ("output", "hold"): "clock-to-output min"}


def compare_corner(corner, flat_path, model_path, report):
    flat_clocks, flat_ports, flat_arcs = read_arcs(flat_path)
    model_clocks, model_ports, model_arcs = read_arcs(model_path)
    failures = 0

    if flat_clocks != model_clocks:
        report(f"  {corner} clocks: flat {flat_clocks}, model {model_clocks} FAIL")
        failures += 1
    for name in sorted(set(flat_ports) | set(model_ports)):
        flat, model = flat_ports.get(name), model_ports.get(name)
        if flat != model:
            report(f"  {corner} port {name}: flat {flat}, model {model} FAIL")
            failures += 1
    unclocked = sorted(name for name, (_, clocks) in flat_ports.items() if not clocks)

    worst = {}
    counts = defaultdict(int)
    over = defaultdict(int)
    for key in sorted(set(flat_arcs) | set(model_arcs)):
        port, edge, check, clock = key
        direction = (flat_ports.get(port) or model_ports.get(port))[0]
        kind = KINDS[(direction, check)]
        label = f"{corner} {kind} {port} {edge} {clock}"
        if key not in flat_arcs or key not in model_arcs:
            side = "model" if key not in model_arcs else "flat timing"
            report(f"  {label}: missing in the {side} FAIL")
            failures += 1
            continue
        period = flat_clocks[clock]
        flat = arc_value(direction, check, period, flat_arcs[key])
        model = arc_value(direction, check, period, model_arcs[key])
        difference = model - flat
        state = "ok" if abs(difference) <= TOLERANCE_NS else "FAIL"
        failures += state == "FAIL"
        over[kind] += state == "FAIL"
        counts[kind] += 1
        report(f"  {label}: model {model:.4f} flat {flat:.4f} ns, {difference:+.4f} {state}")
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, f"{port} {edge}")

    for kind in KINDS.values():
        if kind in worst:
            difference, where = worst[kind]
            report(f"{corner} {kind}: {counts[kind]} arcs, worst {difference:+.4f} ns at {where}, "
                   f"{over[kind]} over the tolerance {'FAIL' if over[kind] else 'ok'}")
        else:
            report(f"{corner} {kind}: no arcs FAIL")
            failures += 1
    report(f"{corner} not compared, no clock in the constraints: {' '.join(unclocked) or 'none'}")
    return failures


# LEF abstract and DEF pins

def microns_to_dbu(text, units):
    return round(float(text) * units)


def read_lef(path, units):
    macro = {"pins": {}, "obstructions": set()}
    state, pin, port_layer = "top", None, None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.replace(";", " ; ").split()
        where = f"{path}:{number}"
        if not fields or fields[0].startswith("#"):
            continue
        word = fields[0]
        if state == "top":
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if word == "UNITS":
                state = "units"
            elif word == "MACRO" and len(fields) == 2:
                macro["name"] = fields[1]
                state = "macro"
            elif fields == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
        elif state == "units":
            if fields[:2] == ["DATABASE", "MICRONS"]:
                if int(fields[2]) != units:
                    raise Unreadable(f"{where}: database units {fields[2]}, the DEF has {units}")
            elif fields == ["END", "UNITS"]:
                state = "top"
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
        elif state == "macro":
            if word == "CLASS":
                macro["class"] = fields[1]
            elif word == "SIZE" and len(fields) == 5 and fields[2] == "BY":
                macro["size"] = (microns_to_dbu(fields[1], units), microns_to_dbu(fields[3], units))
            elif word in ("FOREIGN", "ORIGIN", "SYMMETRY"):
                continue
            elif word == "PIN" and len(fields) == 2:
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][fields[1]] = pin
                pin_name = fields[1]
                state = "pin"
            elif fields == ["OBS"]:
                state = "obs"
            elif fields == ["END", macro["name"]]:
                state = "top"
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
        elif state == "pin":
            if word == "DIRECTION":
                pin["direction"] = fields[1]
            elif word == "USE":
                pin["use"] = fields[1]
            elif word == "SHAPE" or word.startswith("ANTENNA"):
                continue
            elif fields == ["PORT"]:
                state, port_layer = "port", None
            elif fields == ["END", pin_name]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
        elif state in ("port", "obs"):
            if word == "LAYER" and len(fields) >= 2:
                port_layer = fields[1]
                if state == "obs":
                    macro["obstructions"].add(port_layer)
            elif word == "RECT" and len(fields) == 6 and port_layer:
                if state == "port":
                    box = tuple(microns_to_dbu(value, units) for value in fields[1:5])
                    pin["shapes"].append((port_layer, box))
            elif fields == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
        else:
            raise Unreadable(f"{where}: line after END LIBRARY '{line.strip()}'")
    if state != "done":
        raise Unreadable(f"{path}: ends inside {state}")
    for key in ("name", "class", "size"):
        if key not in macro:
            raise Unreadable(f"{path}: no {key} of the macro")
    return macro


SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "REGIONS", "GROUPS", "BLOCKAGES", "PROPERTYDEFINITIONS")


def read_def_pins(path):
    design = {"pins": {}, "routing_layers": []}
    section, pin, port = None, None, None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            where = f"{path}:{number}"
            if not fields or fields[0].startswith("#"):
                continue
            if section in SKIPPED_SECTIONS:
                if fields == ["END", section]:
                    section = None
                continue
            if section == "PINS":
                if fields == ["END", "PINS"]:
                    break
                text = " ".join(fields)
                match = re.fullmatch(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\w+) \+ USE (\w+)", text)
                if match:
                    pin = {"direction": match.group(4), "use": match.group(5), "shapes": []}
                    design["pins"][match.group(1)] = pin
                    continue
                if text == "+ PORT" and pin is not None:
                    port = []
                    continue
                match = re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match and port is not None:
                    port.append((match.group(1), tuple(int(value) for value in match.group(2, 3, 4, 5))))
                    continue
                match = re.fullmatch(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N( ;)?", text)
                if match and port is not None:
                    x, y = int(match.group(2)), int(match.group(3))
                    pin["shapes"] += [(layer, (x + box[0], y + box[1], x + box[2], y + box[3])) for layer, box in port]
                    port = None
                    continue
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
            word = fields[0]
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "ROW", "GCELLGRID"):
                continue
            if word == "DESIGN":
                design["name"] = fields[1]
            elif word == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"]:
                design["units"] = int(fields[3])
            elif word == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4 or numbers[:2] != [0, 0]:
                    raise Unreadable(f"{where}: die area not a rectangle from the origin '{line.strip()}'")
                design["size"] = tuple(numbers[2:])
            elif word == "TRACKS":
                layer = fields[fields.index("LAYER") + 1]
                if layer not in design["routing_layers"]:
                    design["routing_layers"].append(layer)
            elif word in SKIPPED_SECTIONS or word == "PINS":
                section = word
            else:
                raise Unreadable(f"{where}: unparsed line '{line.strip()}'")
        else:
            raise Unreadable(f"{path}: no end of the pins")
    for key in ("name", "units", "size"):
        if key not in design:
            raise Unreadable(f"{path}: no {key} before the pins")
    return design


def side(box, size):
    x1, y1, x2, y2 = box
    width, height = size
    sides = [name for name, touches in (("west", x1 <= 0), ("east", x2 >= width),
                                        ("south", y1 <= 0), ("north", y2 >= height)) if touches]
    return "+".join(sides) or "inside"


def pin_summary(shapes, size):
    layers = sorted({layer for layer, _ in shapes})
    sides = sorted({side(box, size) for _, box in shapes})
    return f"{','.join(sides)} {','.join(layers)} {len(shapes)} shape{'s' if len(shapes) != 1 else ''}"


def compare_abstract(lef_path, def_path, report):
    design = read_def_pins(def_path)
    macro = read_lef(lef_path, design["units"])
    size = design["size"]
    failures = 0

    def judge(label, good):
        nonlocal failures
        failures += not good
        report(f"{label} {'ok' if good else 'FAIL'}")

    judge(f"abstract {macro['name']}: class {macro['class']}, die {macro['size'][0]} x {macro['size'][1]}",
          macro["name"] == design["name"] and macro["class"] == "BLOCK" and macro["size"] == size)
    differing = 0
    for name in sorted(set(design["pins"]) | set(macro["pins"])):
        if name not in macro["pins"] or name not in design["pins"]:
            differing += 1
            judge(f"  pin {name}: missing in the {'abstract' if name not in macro['pins'] else 'DEF'}", False)
            continue
        floor, lef = design["pins"][name], macro["pins"][name]
        same = (sorted(floor["shapes"]) == sorted(lef["shapes"]) and floor["direction"] == lef["direction"]
                and floor["use"] == lef["use"])
        text = pin_summary(lef["shapes"], size)
        if not same:
            differing += 1
            text += f", DEF {pin_summary(floor['shapes'], size)}"
            if floor["direction"] != lef["direction"] or floor["use"] != lef["use"]:
                text += f", {lef['direction']} {lef['use']} against {floor['direction']} {floor['use']}"
        judge(f"  pin {name}: {text}", same)
    report(f"abstract pins: {len(macro['pins'])} in the abstract, {len(design['pins'])} in the DEF, "
           f"{differing} differ {'FAIL' if differing else 'ok'}")

    counts = defaultdict(int)
    for name, pin in macro["pins"].items():
        for layer, box in pin["shapes"]:
            counts[f"{side(box, size)} {layer}"] += 1
    report("abstract pin shapes: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    blocked = sorted(macro["obstructions"])
    judge(f"abstract obstructions on {' '.join(blocked)}, routing layers {' '.join(design['routing_layers'])}",
          bool(design["routing_layers"]) and set(design["routing_layers"]) <= macro["obstructions"])
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "FLAT", "MODEL"))
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    def report(text):
        print(text, flush=True)

    failures = 0
    try:
        report(f"tolerance {TOLERANCE_NS:.3f} ns on every arc, model minus flat timing, both under the constraints' derates")
        for corner, flat, model in args.corner:
            failures += compare_corner(corner, flat, model, report)
        failures += compare_abstract(args.lef, args.def_file, report)
    except Unreadable as error:
        report(f"unreadable: {error}")
        report("CHECK HANDOFF FAIL")
        return 1
    report(f"CHECK HANDOFF {'FAIL' if failures else 'PASS'} ({failures} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
