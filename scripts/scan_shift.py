#!/usr/bin/env python3
import argparse
import os
import re
import sys

from netlist import TILE, TOP, ParseError, read_netlist, resolve_pins, trace_level
from simulation import ROOT, run_bench, verdict

CHAINS = {TILE: 16, TOP: 32}
BENCH_FOLDER = os.path.join(ROOT, "tests", "scan")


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
        traces = {TILE: trace_level(modules[TILE], modules, {}, CHAINS[TILE])}
        levels = [(TILE, [arguments.tile_netlist])]
        if arguments.top_netlist:
            top_modules = read_netlist(arguments.top_netlist)
            if TOP not in top_modules:
                raise ParseError(f"{arguments.top_netlist} has no module {TOP}")
            both = {TILE: modules[TILE], TOP: top_modules[TOP]}
            resolve_pins(both[TOP], both)
            traces[TOP] = trace_level(both[TOP], both, traces, CHAINS[TOP])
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
