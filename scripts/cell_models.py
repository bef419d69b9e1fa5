#!/usr/bin/env python3
import argparse
import os
import re
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
THRESHOLDS = ("R", "L", "SL")
OUTPUT_DELAY = "#0.01"  # 10 ps in the models' 1ns/10ps time unit

REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def main():
    parser = argparse.ArgumentParser(description="Run-time copies of the kit's cell models for every threshold voltage.")
    parser.add_argument("folder", help="where the copies and their file list go")
    arguments = parser.parse_args()

    # The cells' functions, and empty modules for taps, fill and decap.
    sources = sorted(name for name in os.listdir(KIT_MODELS) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name))
    if not sources or not os.path.isfile(os.path.join(KIT_MODELS, "empty.v")):
        print(f"FAIL models: no cell models in {KIT_MODELS}")
        return 2
    sources.append("empty.v")
    os.makedirs(arguments.folder, exist_ok=True)

    written = []
    for threshold in THRESHOLDS:
        for source in sources:
            with open(os.path.join(KIT_MODELS, source)) as handle:
                text = handle.read()

            # The kit models only RVT. The other flavours are the same cells
            # under their own names.
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)

            # Registers and latches change their output 10 ps after the edge.
            # In a zero-delay netlist the clock tree's buffers would otherwise
            # race the data, and a flop could take its neighbour's new value.
            text = REGISTER_OUTPUT.sub(rf"\1buf {OUTPUT_DELAY} (\2, \3);", text)

            name = source.replace("_RVT_", f"_{threshold}VT_") if source != "empty.v" else f"empty_{threshold}VT.v"
            path = os.path.join(arguments.folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            written.append(os.path.abspath(path))

    with open(os.path.join(arguments.folder, "cells.f"), "w") as handle:
        handle.write("".join(f"{path}\n" for path in written))
    print(f"cell_models: {len(written)} model files for {', '.join(THRESHOLDS)} in {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
