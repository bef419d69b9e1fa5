#!/usr/bin/env python3
"""Configuration-settling rule of the ring controller, by its unit bench.

Runs tests/settle/ring_settle_tb.sv on the controller's RTL from several
seeds, each of which must end with PASS lines only, and then on mutated
copies of the controller that break the rule, each of which must fail.
"""
import argparse
import os
import sys
import tempfile
import types

from simulation import ROOT, run_bench, verdict

BENCH = os.path.join(ROOT, "tests", "settle", "ring_settle_tb.sv")
SOURCES = [os.path.join(ROOT, "rtl", "common", "synchronizer.sv")]
CONTROLLER = os.path.join(ROOT, "rtl", "top", "ring_controller.sv")

# Copies of the controller that must fail the bench: each replaces one text.
# The settling count and the flush of bytes sent before an answer each keep
# the rule alone, so the second copy weakens both.
BAD_INPUTS = {
    "readback_unprotected": [
        ("if ((hold_request && held) || (stop_request && stopped)) begin", "if (1'b1) begin"),
    ],
    "settle_one_cycle_no_flush": [
        ("assign settled = quiet_cycles[SETTLE_CYCLES-1];", "assign settled = quiet_cycles[0];"),
        ("assign flush = answer & ~cfg_reset;", "assign flush = 1'b0;"),
    ],
}


def mutate(text, replacements):
    for old, new in replacements:
        if text.count(old) != 1:
            raise ValueError(f"the text to replace is not found once: {old}")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=200000)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    no_models = os.path.join(os.path.abspath(arguments.output), "no_models.f")
    open(no_models, "w").close()
    settings = types.SimpleNamespace(simulate=arguments.simulate, output=arguments.output, models=no_models)
    plusargs = [f"+cycles={arguments.cycles}"]

    results = []
    for seed in range(1, arguments.seeds + 1):
        results += run_bench(f"seed{seed}", "ring_settle_tb", SOURCES + [CONTROLLER, BENCH], settings,
                             plusargs + [f"+seed={seed}"])

    with open(CONTROLLER) as handle:
        original = handle.read()
    for name, replacements in BAD_INPUTS.items():
        try:
            text = mutate(original, replacements)
        except ValueError as error:
            results.append(f"FAIL bad_{name}: {error}")
            continue
        copy = os.path.join(os.path.abspath(arguments.output), f"ring_controller_{name}.sv")
        with open(copy, "w") as handle:
            handle.write(text)
        lines = run_bench(f"bad_{name}", "ring_settle_tb", SOURCES + [copy, BENCH], settings,
                          plusargs + ["+seed=1"])
        # Only the rule's own verdict counts, not a build or run failure.
        failed = [line for line in lines if line.startswith(f"FAIL bad_{name} rule:")]
        if failed:
            results.append(f"PASS bad_{name}: the bench fails on it ({failed[0].split(' ', 2)[2]})")
        else:
            results.append(f"FAIL bad_{name}: the bench does not fail the rule on it: {'; '.join(lines)}")
    return verdict("settle", results)


if __name__ == "__main__":
    sys.exit(main())
