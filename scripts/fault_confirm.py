#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from netlist import TILE, TOP, ParseError, read_netlist, resolve_pins
from scan_replay import escaped, replay

SEPARATOR = "/"
PATTERN_FILE = 1  # the generator's patterns follow the flush file in the tester file


class SampleError(Exception):
    pass


# SAMPLES
def read_samples(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise SampleError(f"cannot read {path}: {error}")
    samples = data.get("samples") if isinstance(data, dict) else data
    if not isinstance(samples, list) or not samples:
        raise SampleError(f"{path}: no samples")
    read = []
    for number, sample in enumerate(samples):
        try:
            site = sample["pin"]
            value = int(sample["stuck"])
            first = sample["first"]
        except (KeyError, TypeError, ValueError):
            raise SampleError(f"{path}: sample {number} lacks pin, stuck or first")
        if first != "undetected":
            if not isinstance(first, dict) or "pattern" not in first or not ("output" in first or "chain" in first):
                raise SampleError(f"{path}: sample {number} has a first detection of neither pattern and chain bit "
                                  f"nor pattern and output")
        read.append({"pin": site, "stuck": value, "first": first})
    return read


def fanout(levels, level, site):
    """Loads on the net of a fault site, a pin as instance/pin, the path through the tiles with /."""
    parts = site.split(SEPARATOR)
    module = levels[level]
    if level == TOP and len(parts) == 3:
        module = levels[TILE]
        parts = parts[1:]
    if len(parts) != 2:
        return None
    instance, pin = parts
    if instance not in module.instances:
        return None
    cell, bits = module.instances[instance]
    net = bits.get(pin)
    if net is None:
        return None
    loads = [load for load in module.loads.get(net, []) if load != (instance, pin)]
    drives_port = net.split("[")[0] in module.ports
    return len(loads) + drives_port


def exact(levels, level, sample):
    """True where a force on the pin's net is the sample's fault: an output pin, or a pin alone on its net."""
    loads = fanout(levels, level, sample["pin"])
    if loads is None:
        return False
    pin = sample["pin"].rsplit(SEPARATOR, 1)[1]
    return pin in ("Y", "QN", "Q", "GCLK") or loads == 1


def pick(samples, count):
    if len(samples) <= count:
        return list(samples)
    step = len(samples) / count
    return [samples[int(index * step)] for index in range(count)]


def reference(site):
    parts = site.split(SEPARATOR)
    return ".".join(["dut"] + [escaped(part) for part in parts[:-1]] + [parts[-1]])


# CONFIRMATION
def judge(sample, summary):
    first = sample["first"]
    mismatches = [mismatch for mismatch in summary["mismatches"] if mismatch["place"]]
    if first == "undetected":
        if summary.get("mismatch_count") == 0:
            return True, "no mismatch, as stated"
        where = mismatches[0] if mismatches else {}
        return False, (f"stated undetected, but {summary.get('mismatch_count')} mismatches, the first at "
                       f"{where.get('place')}, {where.get('signal')} bit {where.get('bit')}")
    name = f"{PATTERN_FILE}.{first['pattern']}"
    if "output" in first:
        place, signal, bit = f"capture of pattern {name}", first["output"], None
    else:
        place, signal, bit = f"unload of pattern {name}", f"scan_out[{first['chain']}]", first.get("bit")
    if not mismatches:
        return False, f"stated at {place}, {signal}, but no mismatch"
    earliest = mismatches[0]["place"]
    hit = any(m["place"] == place and m["signal"] == signal and (bit is None or m["bit"] == bit) for m in mismatches)
    if earliest == place and hit:
        return True, f"first mismatch at {place}, including {signal}{'' if bit is None else f' bit {bit}'}"
    return False, (f"stated at {place}, {signal}{'' if bit is None else f' bit {bit}'}; the replay's first "
                   f"mismatch is at {earliest}, {mismatches[0]['signal']} bit {mismatches[0]['bit']}")


def confirm_level(level, stil_path, samples_path, arguments, levels):
    lines = []
    samples = read_samples(samples_path)
    usable = [sample for sample in samples if exact(levels, level, sample)]
    detected = pick([sample for sample in usable if sample["first"] != "undetected"], arguments.detected)
    undetected = pick([sample for sample in usable if sample["first"] == "undetected"], arguments.undetected)
    lines.append(f"NOTE {level}: {len(samples)} samples, {len(usable)} with an exact net force, "
                 f"{len(detected)} detected and {len(undetected)} undetected replayed")
    if len(detected) < arguments.detected or len(undetected) < arguments.undetected:
        lines.append(f"FAIL {level} samples: fewer than {arguments.detected} detected and "
                     f"{arguments.undetected} undetected samples with an exact force")
    agreed = {"detected": 0, "undetected": 0}
    for number, sample in enumerate(detected + undetected):
        kind = "undetected" if sample["first"] == "undetected" else "detected"
        summary = replay(level, stil_path, arguments.tile_netlist, arguments.top_netlist, arguments.models,
                         arguments.simulate, os.path.abspath(arguments.output), arguments.timeout,
                         forces=[(reference(sample["pin"]), sample["stuck"])],
                         name=f"{level}_fault{number}", report_limit=arguments.report_limit)
        failed = [line for line in summary["lines"] if line.startswith("FAIL") and " replay: " not in line]
        if failed:
            lines += failed
            continue
        good, reason = judge(sample, summary)
        agreed[kind] += good
        lines.append(f"{'PASS' if good else 'FAIL'} {level} {sample['pin']} stuck at {sample['stuck']}, "
                     f"{kind}: {reason}, {summary['seconds']} s")
    lines.append(f"NOTE {level}: the replay agrees on {agreed['detected']} of {len(detected)} detected and "
                 f"{agreed['undetected']} of {len(undetected)} undetected samples")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fault samples of the pattern generator replayed with the fault forced.")
    parser.add_argument("--level", action="append", nargs=3, metavar=("LEVEL", "STIL", "SAMPLES"), required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each replay")
    parser.add_argument("--detected", type=int, default=10)
    parser.add_argument("--undetected", type=int, default=10)
    parser.add_argument("--report-limit", type=int, default=2000)
    arguments = parser.parse_args()

    results = []
    try:
        tile_modules = read_netlist(arguments.tile_netlist)
        resolve_pins(tile_modules[TILE], tile_modules)
        levels = {TILE: tile_modules[TILE]}
        if arguments.top_netlist:
            top = read_netlist(arguments.top_netlist)[TOP]
            resolve_pins(top, {TILE: tile_modules[TILE], TOP: top})
            levels[TOP] = top
    except (ParseError, KeyError) as error:
        print(f"FAIL netlists: {error}")
        return 2
    for level, stil_path, samples_path in arguments.level:
        try:
            results += confirm_level(level, stil_path, samples_path, arguments, levels)
        except SampleError as error:
            results.append(f"FAIL {level} samples: {error}")
    failed = sum(line.startswith("FAIL") for line in results)
    for line in results:
        print(line)
    print(f"fault_confirm: {sum(not line.startswith('NOTE') for line in results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
