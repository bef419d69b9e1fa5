#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from simulation import ROOT, run_bench, verdict

TILE = "efpga_tile"
TOP = "efpga_top"
CHAINS = {TILE: 16, TOP: 32}
BENCH_FOLDER = os.path.join(ROOT, "tests", "scan")


class ParseError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name: (direction, width)
        self.instances = {}  # name: (cell, {pin bit: net})
        self.loads = defaultdict(list)  # net: [(instance, pin bit)]

    def port_bits(self, name):
        direction, width = self.ports[name]
        return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"{path}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def net_name(token):
        return token[1:] if token.startswith("\\") else token

    def read_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def read_reference(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(read_reference(module))
                if take() == "}":
                    return bits
        if "'" in token:
            return [f"constant {token}"]
        name = net_name(token)
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            take("[")
            bit = take()
            take("]")
            return [f"{name}[{bit}]"]
        if name in module.ports and module.ports[name][1] is not None:
            return list(reversed(module.port_bits(name)))
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(net_name(take()))
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    high, low = read_range()
                    if keyword != "wire" and low != 0:
                        raise ParseError(f"{path}: port bus [{high}:{low}] does not end at 0")
                    width = high - low + 1
                while True:
                    name = net_name(take())
                    if keyword != "wire":
                        module.ports[name] = (keyword, width)
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                raise ParseError(f"{path}: assign statements are not read")
            cell = keyword
            instance = net_name(take())
            take("(")
            connections = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                connections[pin] = [] if tokens[position] == ")" else read_reference(module)
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[instance] = (cell, connections)
        modules[module.name] = module
    return modules


def resolve_pins(module, modules):
    """Splits the bus pins of a module's instances into bits, and lists the loads of every net."""
    for instance, (cell, connections) in module.instances.items():
        bits = {}
        for pin, nets in connections.items():
            if len(nets) == 1 and not (cell in modules and modules[cell].ports.get(pin, (None, None))[1]):
                bits[pin] = nets[0]
                continue
            for index, net in enumerate(reversed(nets)):
                bits[f"{pin}[{index}]"] = net
        module.instances[instance] = (cell, bits)
        for pin, net in bits.items():
            module.loads[net].append((instance, pin))


# CHAIN TRACE
def cell_kind(cell, modules):
    if cell in modules:
        return "block"
    if re.match(r"SDF[HL]x\d+_ASAP7", cell):
        return "scan_flop"
    if re.match(r"DLLx\d+_ASAP7|DHLx\d+_ASAP7", cell):
        return "latch"
    if re.match(r"(BUF|HB\d)x\w+_ASAP7", cell):
        return "buffer"
    if re.match(r"INVx\w+_ASAP7", cell):
        return "inverter"
    return "other"


def next_stop(module, modules, net):
    """The one chain element that a net feeds, looking through buffers and inverters."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"scan_out\[\d+\]$", current) and module.ports.get(current.split("[")[0], ("",))[0] == "output":
            stops.append(("port", current, inversions))
        for instance, pin in module.loads.get(current, []):
            cell, bits = module.instances[instance]
            kind = cell_kind(cell, modules)
            if kind == "scan_flop" and pin == "SI":
                stops.append(("scan_flop", instance, inversions))
            elif kind == "latch" and pin == "D":
                stops.append(("latch", instance, inversions))
            elif kind == "block" and re.match(r"scan_in\[\d+\]$", pin):
                stops.append(("block", (instance, pin), inversions))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in bits:
                pending.append((bits["Y"], inversions + (kind == "inverter")))
    if len(stops) != 1:
        found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
        raise ParseError(f"{module.name}: net {net} feeds {len(stops)} chain elements ({found}), expected one")
    return stops[0]


def trace_chain(module, modules, start, traces):
    """Flops, latches, inversions and blocks on the chain from an input port bit to its output port."""
    flops = 0
    latches = 0
    inversions = 0
    blocks = []
    net = start
    for _ in range(100000):
        kind, element, path_inversions = next_stop(module, modules, net)
        inversions += path_inversions
        if kind == "port":
            return {"end": element, "flops": flops, "latches": latches, "inverted": inversions % 2, "blocks": blocks}
        if kind == "block":
            instance, pin = element
            cell, bits = module.instances[instance]
            if cell not in traces:
                raise ParseError(f"{module.name}: chain from {start} enters {instance}, a {cell} without traced chains")
            inner = traces[cell][pin.replace("scan_in", "scan_out")]
            flops += inner["flops"]
            latches += inner["latches"]
            inversions += inner["inverted"]
            blocks.append(instance)
            net = bits.get(pin.replace("scan_in", "scan_out"))
        else:
            cell, bits = module.instances[element]
            if kind == "scan_flop":
                flops += 1
                inversions += 1
                net = bits.get("QN")
            else:
                latches += 1
                net = bits.get("Q")
        if net is None:
            raise ParseError(f"{module.name}: chain from {start} stops at an unconnected output of {element}")
    raise ParseError(f"{module.name}: chain from {start} does not end")


def trace_level(module, modules, traces):
    """Chains of a module keyed by their output port, checked to run scan_in[i] to scan_out[i]."""
    chains = {}
    for index in range(CHAINS[module.name]):
        start = f"scan_in[{index}]"
        chain = trace_chain(module, modules, start, traces)
        if chain["end"] != f"scan_out[{index}]":
            raise ParseError(f"{module.name}: chain from {start} ends at {chain['end']}")
        chains[chain["end"]] = chain
    return chains


# SIMULATION
def simulate(level, chains, arguments, netlists):
    folder = os.path.abspath(arguments.output)
    chains_file = os.path.join(folder, f"{level}.chains")
    with open(chains_file, "w") as handle:
        for index in range(CHAINS[level]):
            chain = chains[f"scan_out[{index}]"]
            handle.write(f"{chain['flops'] * 2 + chain['inverted']:x}\n")

    bench = f"scan_shift_{level.split('_')[1]}_tb"
    files = [os.path.abspath(path) for path in netlists]
    if level == TOP:
        files = [os.path.abspath(arguments.sram_model)] + files + [os.path.join(ROOT, "tests", "netlist", "jtag_host.sv")]
    files += [os.path.join(BENCH_FOLDER, "scan_checker.sv"), os.path.join(BENCH_FOLDER, f"{bench}.sv")]
    results = run_bench(level, bench, files, arguments, [f"+chains={chains_file}"])

    reported = {int(found.group(1)) for line in results if (found := re.match(r"\w+ \w+ chain (\d+):", line))}
    missing = CHAINS[level] - len(reported & set(range(CHAINS[level])))
    if missing:
        results.append(f"FAIL {level} chains: {missing} of {CHAINS[level]} without a result")
    return results


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of the tile's and the top's netlists.")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--sram-model", default=os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv"))
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)

    results = []
    try:
        modules = read_netlist(arguments.tile_netlist)
        if TILE not in modules:
            raise ParseError(f"{arguments.tile_netlist} has no module {TILE}")
        resolve_pins(modules[TILE], modules)
        traces = {TILE: trace_level(modules[TILE], modules, {})}
        levels = [(TILE, [arguments.tile_netlist])]
        if arguments.top_netlist:
            top_modules = read_netlist(arguments.top_netlist)
            if TOP not in top_modules:
                raise ParseError(f"{arguments.top_netlist} has no module {TOP}")
            both = {TILE: modules[TILE], TOP: top_modules[TOP]}
            resolve_pins(both[TOP], both)
            traces[TOP] = trace_level(both[TOP], both, traces)
            levels.append((TOP, [arguments.tile_netlist, arguments.top_netlist]))
    except ParseError as error:
        print(f"FAIL trace: {error}")
        print("scan_shift: could not run")
        return 2

    for level, netlists in levels:
        lengths = [chain["flops"] for chain in traces[level].values()]
        print(f"NOTE {level}: {len(lengths)} chains traced in the netlist, {min(lengths)} to {max(lengths)} flops")
        results += simulate(level, traces[level], arguments, netlists)

    return verdict("scan_shift", results)


if __name__ == "__main__":
    sys.exit(main())
