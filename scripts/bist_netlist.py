#!/usr/bin/env python3
import argparse
import os
import sys

from simulation import ROOT, design_files, run_bench, verdict

BENCHES = [os.path.join(ROOT, "tests", "netlist", name) for name in ("jtag_host.sv", "bist_netlist_tb.sv")]


def main():
    parser = argparse.ArgumentParser(description="Memory BIST of the top through its TAP, with the fabric held.")
    parser.add_argument("--run", nargs="+", action="append", required=True, metavar=("NAME", "SOURCE"),
                        help="a run's name and its design sources (a design description stands for its RTL)")
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--sram-model", default=os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv"))
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    results = []
    for name, *sources in arguments.run:
        try:
            files = [os.path.abspath(arguments.sram_model)] + design_files(sources) + BENCHES
        except (OSError, ValueError, KeyError) as error:
            results.append(f"FAIL {name} sources: {error}")
            continue
        results += run_bench(name, "bist_netlist_tb", files, arguments)
    return verdict("bist_netlist", results)


if __name__ == "__main__":
    sys.exit(main())
