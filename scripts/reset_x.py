#!/usr/bin/env python3
import argparse
import os
import sys

from simulation import ROOT, design_files, run_bench, verdict

BENCH = os.path.join(ROOT, "tests", "netlist", "reset_x_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Four-state power-up reset of the top: no control output unknown.")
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
            files = [os.path.abspath(arguments.sram_model)] + design_files(sources) + [BENCH]
        except (OSError, ValueError, KeyError) as error:
            results.append(f"FAIL {name} sources: {error}")
            continue
        results += run_bench(name, "reset_x_tb", files, arguments)
    return verdict("reset_x", results)


if __name__ == "__main__":
    sys.exit(main())
