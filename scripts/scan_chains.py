#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the table that the shift testbench reads."""
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"\\(\S+)"
    r"|(//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(\S)",
    re.S,
)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "COUT_N", "SUM", "HI", "LO", "Z", "dout0", "dout1"}
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
PLAIN_SEQUENTIAL = re.compile(r"__(e?df[a-z]+|dl[xr][a-z]+)_\d+$")
SCAN_FLOP = re.compile(r"__se?df[a-z]+_\d+$")


class Netlist:
    def __init__(self):
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        self.aliases = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, word, number, other = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("op", other)


def bits(netlist, name, select):
    """Bit names of a net reference, most significant first."""
    if select is not None:
        if len(select) == 1:
            return [f"{name}[{select[0]}]"]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    if name in netlist.widths:
        high, low = netlist.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


class Parser:
    def __init__(self, text, top):
        self.items = list(tokens(text))
        self.position = 0
        self.top = top

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SyntaxError(f"expected '{expected}' near token {self.position}, found '{item[1]}'")
        self.position += 1
        return item

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def select(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            return (high, low)
        self.take("]")
        return (high,)

    def expression(self, netlist):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.expression(netlist))
                if self.take()[1] == "}":
                    return result
        if kind == "num":
            self.take()
            return ["const"]
        if kind == "id":
            self.take()
            return bits(netlist, value, self.select())
        return []

    def declaration(self, netlist, keyword):
        width = None
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            if width is not None:
                netlist.widths[name] = width
            if keyword == "input":
                netlist.inputs.update(bits(netlist, name, None))
            elif keyword == "output":
                netlist.outputs.update(bits(netlist, name, None))
            if self.take()[1] == ";":
                return

    def instance(self, netlist, cell_type):
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = self.expression(netlist) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        netlist.cells[name] = (cell_type, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    netlist.drivers[net] = (name, pin)

    def parse(self):
        netlist = Netlist()
        while True:
            kind, value = self.take()
            if kind == "end":
                raise SyntaxError(f"module {self.top} not found")
            if value == "module" and self.take()[1] == self.top:
                break
        self.skip_to(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return netlist
            if value in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(netlist, value)
            elif value == "assign":
                left = self.expression(netlist)
                self.take("=")
                right = self.expression(netlist)
                self.take(";")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            elif kind == "id":
                self.instance(netlist, value)
            else:
                raise SyntaxError(f"unexpected '{value}' near token {self.position}")


def trace_back(netlist, net):
    """Follow a net back through buffers and inverters to its source."""
    parity = 0
    for _ in range(10000):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net in netlist.inputs:
            return ("port", net, parity)
        if net == "const":
            return ("constant", net, parity)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", net, parity)
        cell, pin = driver
        cell_type, pins = netlist.cells[cell]
        if BUFFER.search(cell_type) and pins.get("A"):
            net = pins["A"][0]
        elif INVERTER.search(cell_type) and pins.get("A"):
            parity ^= 1
            net = pins["A"][0]
        elif SCAN_FLOP.search(cell_type) and pin in ("Q", "Q_N"):
            return ("flop", cell, parity ^ (pin == "Q_N"))
        else:
            return ("logic", cell, parity)
    return ("loop", net, parity)


def clock_root(netlist, net, cache):
    """Clock port and inversion of a clock pin, through the tree and its gates."""
    path = []
    parity = 0
    result = None
    for _ in range(10000):
        if net in cache:
            root, inverted = cache[net]
            result = (root, inverted ^ parity) if root else (None, 0)
            break
        path.append((net, parity))
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net in netlist.inputs:
            result = (net, parity)
            break
        driver = netlist.drivers.get(net)
        if driver is None:
            result = (None, 0)
            break
        cell_type, pins = netlist.cells[driver[0]]
        if BUFFER.search(cell_type) and pins.get("A"):
            net = pins["A"][0]
        elif INVERTER.search(cell_type) and pins.get("A"):
            parity ^= 1
            net = pins["A"][0]
        elif CLOCK_GATE.search(cell_type) and pins.get("CLK"):
            net = pins["CLK"][0]
        else:
            result = (None, 0)
            break
    if result is None:
        result = (None, 0)
    root, inverted = result
    for step_net, step_parity in path:
        cache[step_net] = (root, inverted ^ step_parity) if root else (None, 0)
    return cache[path[0][0]] if path else result


def trace_chains(netlist, chain_count, scan_in, scan_out, scan_enable, clocks):
    failures = []
    flops = sorted(name for name, (cell_type, pins) in netlist.cells.items()
                   if SCAN_FLOP.search(cell_type) and "SCD" in pins)
    gates = [name for name, (cell_type, _) in netlist.cells.items() if CLOCK_GATE.search(cell_type)]
    plain = sorted(name for name, (cell_type, _) in netlist.cells.items()
                   if PLAIN_SEQUENTIAL.search(cell_type) and not SCAN_FLOP.search(cell_type))
    if plain:
        failures.append(f"{len(plain)} registers without scan, such as {plain[0]}")

    # Scan enable of every flop and clock gate
    enable_faults = []
    for name in flops + gates:
        cell_type, pins = netlist.cells[name]
        if not pins.get("SCE"):
            enable_faults.append(f"{name} has no SCE")
            continue
        kind, source, parity = trace_back(netlist, pins["SCE"][0])
        if kind != "port" or source != scan_enable or parity:
            enable_faults.append(f"SCE of {name} comes from {kind} {source}" + (" inverted" if parity else ""))
    if enable_faults:
        failures.append(f"{len(enable_faults)} scan enables not driven by {scan_enable}, such as {enable_faults[0]}")

    # Links: each SCD back to the flop or port before it
    successors = defaultdict(list)
    for name in flops:
        kind, source, parity = trace_back(netlist, netlist.cells[name][1]["SCD"][0])
        if kind == "flop" or (kind == "port" and source.startswith(scan_in + "[")):
            successors[source].append((name, parity))
        else:
            failures.append(f"SCD of {name} is on no chain, it comes from {kind} {source}")
    for source, followers in successors.items():
        if len(followers) > 1:
            names = ", ".join(name for name, _ in followers)
            failures.append(f"{source} feeds {len(followers)} scan inputs ({names})")

    # Clock of every flop
    cache = {}
    clock_of = {}
    for name in flops:
        root, inverted = clock_root(netlist, netlist.cells[name][1]["CLK"][0], cache)
        clock_of[name] = (root, inverted)
        if root not in clocks:
            failures.append(f"clock of {name} comes from no known clock port")
        elif inverted:
            failures.append(f"{name} is clocked on the falling edge of {root}")

    # Walk each chain from its input to the flop that drives its output
    chains = []
    visited = set()
    for index in range(chain_count):
        in_port = f"{scan_in}[{index}]"
        out_port = f"{scan_out}[{index}]"
        if out_port not in netlist.outputs:
            failures.append(f"no output port {out_port}")
            continue
        kind, last, out_parity = trace_back(netlist, out_port)
        if kind != "flop":
            failures.append(f"{out_port} comes from {kind} {last}, not from a scan flop")
            continue
        order = []
        parity = out_parity
        source = in_port
        clock_names = set()
        while True:
            followers = successors.get(source, [])
            if not followers:
                where = f"after {source}" if order else "at its input"
                failures.append(f"chain {index} stops {where} after {len(order)} flops, short of {out_port}")
                break
            name, link_parity = followers[0]
            if name in visited:
                failures.append(f"chain {index} runs into {name}, which is already on a chain")
                break
            visited.add(name)
            order.append(name)
            parity ^= link_parity
            clock_names.add(clock_of[name][0])
            if name == last:
                break
            source = name
        if len(clock_names) > 1:
            failures.append(f"chain {index} mixes clocks {', '.join(sorted(str(c) for c in clock_names))}")
        if order and order[-1] == last:
            chains.append({
                "index": index,
                "clock": clock_of[last][0],
                "length": len(order),
                "parity": parity,
                "first": order[0],
                "last": last,
            })
    missed = [name for name in flops if name not in visited]
    if missed:
        failures.append(f"{len(missed)} scan flops on no chain from {scan_in} to {scan_out}, such as {missed[0]}")
    return chains, flops, gates, failures


def write_include(path, chains, chain_count, clocks):
    ordered = sorted(chains, key=lambda chain: chain["index"])
    lengths = ", ".join(str(chain["length"]) for chain in ordered)
    parities = ", ".join(str(chain["parity"]) for chain in ordered)
    clock_numbers = ", ".join(str(clocks.index(chain["clock"])) for chain in ordered)
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_chains.py\n")
        out.write(f"//  chain  clock     flops  parity  first / last\n")
        for chain in ordered:
            out.write(f"//  {chain['index']:5d}  {chain['clock']:8s}  {chain['length']:5d}  {chain['parity']:6d}"
                      f"  {chain['first']} / {chain['last']}\n")
        out.write(f"localparam int CHAIN_COUNT = {chain_count};\n")
        out.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        out.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{parities}}};\n")
        out.write(f"localparam int CHAIN_CLOCK [CHAIN_COUNT] = '{{{clock_numbers}}};\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="sydney_sre")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", action="append", help="clock ports, in the order the testbench numbers them")
    parser.add_argument("--include", help="SystemVerilog include with the chain table")
    args = parser.parse_args()
    clocks = args.clock or ["clk_core", "HCLK"]

    try:
        netlist = Parser(open(args.netlist).read(), args.top).parse()
    except (SyntaxError, ValueError, IndexError) as error:
        print(f"FAIL cannot read {args.netlist}: {error}")
        return 1
    chains, flops, gates, failures = trace_chains(
        netlist, args.chains, args.scan_in, args.scan_out, args.scan_enable, clocks)

    print(f"{len(netlist.cells)} cells, {len(flops)} scan flops, {len(gates)} clock gates")
    print(f"{'chain':>5}  {'clock':8}  {'flops':>5}  {'parity':>6}  first / last")
    for chain in chains:
        print(f"{chain['index']:5d}  {chain['clock']:8s}  {chain['length']:5d}  {chain['parity']:6d}"
              f"  {chain['first']} / {chain['last']}")
    print(f"{sum(chain['length'] for chain in chains)} flops on {len(chains)} chains")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    if failures or len(chains) != args.chains:
        if not failures:
            print(f"FAIL {len(chains)} of {args.chains} chains traced")
        return 1
    if args.include:
        write_include(args.include, chains, args.chains, clocks)
    print("PASS every scan flop is on one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
