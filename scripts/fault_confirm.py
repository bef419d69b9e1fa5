#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from netlist import TILE, TOP, ParseError
from scan_replay import escaped, replay

SEPARATOR = "/"
PATTERN_FILE = 1  # the generator's patterns follow the flush file in the tester file
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
DETECTED = ("capture", "chain", "clock", "shift")
FAULTY_TILE = "efpga_tile_faulty"


class SampleError(Exception):
    pass


# SAMPLES
def read_samples(path, level):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise SampleError(f"cannot read {path}: {error}")
    if data.get("level") != level:
        raise SampleError(f"{path} is for {data.get('level')}, not {level}")
    if data.get("hierarchy_separator", SEPARATOR) != SEPARATOR:
        raise SampleError(f"{path} separates the hierarchy with {data['hierarchy_separator']}")
    faults = data.get("faults")
    if not isinstance(faults, list) or not faults:
        raise SampleError(f"{path}: no faults")
    samples = []
    for number, fault in enumerate(faults):
        try:
            sample = {"pin": fault["pin"], "stuck": int(fault["stuck"]), "class": fault["class"],
                      "pattern": fault["pattern"], "chain": fault.get("chain"), "bit": fault.get("bit"),
                      "output": fault.get("output"), "site": fault.get("site"),
                      "difference": fault.get("first_difference")}
        except (KeyError, TypeError, ValueError):
            raise SampleError(f"{path}: fault {number} lacks pin, stuck, class or pattern")
        if sample["stuck"] not in (0, 1) or SEPARATOR not in sample["pin"]:
            raise SampleError(f"{path}: fault {number} is not an instance pin stuck at 0 or 1")
        if sample["site"] not in (None, "whole net", "this input alone"):
            raise SampleError(f"{path}: fault {number} has the site '{sample['site']}'")
        detected = sample["class"] in DETECTED
        if detected != isinstance(sample["pattern"], int):
            raise SampleError(f"{path}: fault {number} of class {sample['class']} has pattern {sample['pattern']}")
        samples.append(sample)
    return samples


def pick(samples, count):
    if len(samples) <= count:
        return list(samples)
    step = len(samples) / count
    return [samples[int(index * step)] for index in range(count)]


# INJECTION
def tie_pin(text, instance, pin, value):
    """Netlist text with one instance pin tied to a constant instead of its net."""
    name = re.escape(escaped(instance).rstrip())
    found = re.search(rf"(?<=\s){name}\s+\(", text)
    if found is None:
        raise SampleError(f"no instance {instance} in the netlist")
    end = text.index(");", found.end())
    connection = re.compile(rf"\.{re.escape(pin)}\s*\(").search(text, found.end(), end)
    if connection is None:
        raise SampleError(f"instance {instance} has no pin {pin}")
    depth = 0
    for position in range(connection.end() - 1, end + 1):
        depth += (text[position] == "(") - (text[position] == ")")
        if depth == 0:
            break
    return f"{text[:connection.end()]}1'b{value}{text[position:]}"


def inject(sample, level, tile_netlist, top_netlist, folder, name):
    """Forces, netlists and extra files that put the sample's fault into the replay.

    A fault of the whole net, as on an output pin, is a force of that net in
    the testbench. The simulator merges an input pin with its net, so a fault
    of that input alone is a tie to the stuck value in a netlist copy.
    """
    parts = sample["pin"].split(SEPARATOR)
    pin = parts[-1]
    if sample["site"] == "whole net" or (sample["site"] is None and pin in OUTPUT_PINS):
        reference = ".".join(["dut"] + [escaped(part) for part in parts[:-1]] + [pin])
        return [(reference, sample["stuck"])], tile_netlist, top_netlist, []
    os.makedirs(folder, exist_ok=True)
    if level == TILE or len(parts) == 2:
        path = tile_netlist if level == TILE else top_netlist
        with open(path) as handle:
            text = tie_pin(handle.read(), parts[-2], pin, sample["stuck"])
        copy = os.path.join(folder, f"{name}.v")
        with open(copy, "w") as handle:
            handle.write(text)
        if level == TILE:
            return [], copy, top_netlist, []
        return [], tile_netlist, copy, []
    if len(parts) != 3:
        raise SampleError(f"{sample['pin']} is not a pin of the top or of a tile in it")

    # A pin inside one tile: that tile becomes a copy of the tile module.
    with open(tile_netlist) as handle:
        text = tie_pin(handle.read(), parts[1], pin, sample["stuck"])
    text = re.sub(rf"\bmodule\s+{TILE}\b", f"module {FAULTY_TILE}", text, count=1)
    tile_copy = os.path.join(folder, f"{name}_tile.v")
    with open(tile_copy, "w") as handle:
        handle.write(text)
    with open(top_netlist) as handle:
        text = handle.read()
    text, count = re.subn(rf"(?<=\s){TILE}(\s+{re.escape(escaped(parts[0]).rstrip())}\s+\()", rf"{FAULTY_TILE}\1",
                          text, count=1)
    if count != 1:
        raise SampleError(f"no tile instance {parts[0]} in the top netlist")
    top_copy = os.path.join(folder, f"{name}_top.v")
    with open(top_copy, "w") as handle:
        handle.write(text)
    return [], tile_netlist, top_copy, [tile_copy]


# CONFIRMATION
def place(pattern, chain, bit, output=None):
    if output:
        return f"capture of pattern {PATTERN_FILE}.{pattern}", output, None
    return f"unload of pattern {PATTERN_FILE}.{pattern}", f"scan_out[{chain}]", bit


def pattern_number(text):
    found = re.search(rf"of pattern {PATTERN_FILE}\.(\d+)", text or "")
    return int(found.group(1)) if found else None


def judge(sample, summary, limit):
    """Compares the replay with the sample's statement over the generator's own patterns.

    Returns agreement, whether the replay resolved an unknown difference,
    and the reason. The flush pattern from the chain trace and the TAP setup
    come ahead of the generator's patterns, so a chain fault shows there
    first; that is counted, not held against the statement. From its first
    difference with an unknown faulty value on, the generator cannot say
    whether a bit differs, so a mismatch there agrees with it, and the
    simulator, which knows that value, is the one that tells.
    """
    mismatches = [mismatch for mismatch in summary["mismatches"] if pattern_number(mismatch["place"]) is not None]
    others = len(summary["mismatches"]) - len(mismatches)
    count = summary.get("mismatch_count") - others
    note = f" ({others} more before the generator's patterns)" if others else ""
    difference = sample["difference"]
    unknown_from = difference["pattern"] if difference else None
    first = mismatches[0] if mismatches else {}
    seen = pattern_number(first.get("place"))
    where = f"{first.get('place')}, {first.get('signal')} bit {first.get('bit')} observed {first.get('observed')}"

    if sample["class"] not in DETECTED:
        if count == 0:
            return True, False, f"no mismatch, as stated{note}"
        if not mismatches:
            return False, False, f"stated undetected, but {count} mismatches beyond the {limit} reported"
        if unknown_from is not None and seen >= unknown_from:
            return True, True, (f"{count} mismatches from {where}, where the generator has an unknown difference "
                                f"from pattern {PATTERN_FILE}.{unknown_from} on")
        return False, False, f"stated undetected, but {count} mismatches, the first at {where}"

    stated, signal, bit = place(sample["pattern"], sample["chain"], sample["bit"], sample["output"])
    if not mismatches:
        return False, False, f"stated at {stated}, but no mismatch"
    if sample["chain"] is None and sample["output"] is None:
        hit = any(mismatch["place"] == stated for mismatch in mismatches)
        text = stated
    else:
        hit = any(mismatch["place"] == stated and mismatch["signal"] == signal and
                  (bit is None or mismatch["bit"] == bit) for mismatch in mismatches)
        text = f"{stated}, {signal}{'' if bit is None else f' bit {bit}'}"
    if not hit:
        if count > limit:
            return False, False, f"stated at {text}; more than {limit} mismatches, so it was not seen"
        return False, False, f"stated at {text}, but no mismatch there; the first is at {where}"
    if seen == sample["pattern"]:
        return True, False, f"first mismatch at {first['place']}, and at {text}{note}"
    if unknown_from is not None and unknown_from <= seen < sample["pattern"]:
        return True, True, (f"first mismatch at {where}, where the generator has an unknown difference from "
                            f"pattern {PATTERN_FILE}.{unknown_from} on, and at {text}")
    return False, False, f"stated at {text}; the replay's first mismatch is at {where}"


def confirm_level(level, stil_path, samples_path, arguments):
    lines = []
    samples = read_samples(samples_path, level)
    detected = pick([sample for sample in samples if sample["class"] in DETECTED], arguments.detected)
    undetected = pick([sample for sample in samples if sample["class"] not in DETECTED], arguments.undetected)
    lines.append(f"NOTE {level}: {len(samples)} samples, {len(detected)} detected and {len(undetected)} "
                 f"undetected replayed")
    if len(detected) < arguments.detected or len(undetected) < arguments.undetected:
        lines.append(f"FAIL {level} samples: fewer than {arguments.detected} detected and "
                     f"{arguments.undetected} undetected samples")
    output = os.path.abspath(arguments.output)
    agreed = {"detected": 0, "undetected": 0}
    resolved = {"detected": 0, "undetected": 0}
    compiled = None
    for number, sample in enumerate(detected + undetected):
        kind = "detected" if sample["class"] in DETECTED else "undetected"
        name = f"{level}_fault{number}"
        label = f"{level} {sample['pin']} stuck at {sample['stuck']} ({sample['class']})"
        try:
            forces, tile_netlist, top_netlist, extra = inject(sample, level, arguments.tile_netlist,
                                                              arguments.top_netlist, output, name)
        except (SampleError, OSError) as error:
            lines.append(f"FAIL {label}: {error}")
            continue
        summary = replay(level, stil_path, tile_netlist, top_netlist, arguments.models, arguments.simulate, output,
                         arguments.timeout, forces=forces, name=name, report_limit=arguments.report_limit,
                         extra_files=extra, compiled=compiled)
        compiled = summary.get("compiled", compiled)
        # The netlist copies are large, and the log keeps what the check needs.
        for path in {tile_netlist, top_netlist, *extra} - {arguments.tile_netlist, arguments.top_netlist}:
            os.remove(path)
        failed = [line for line in summary["lines"] if line.startswith("FAIL") and " replay: " not in line]
        if failed:
            lines += failed
            continue
        good, known, reason = judge(sample, summary, arguments.report_limit)
        agreed[kind] += good
        resolved[kind] += known
        how = "forced" if forces else "tied in a netlist copy"
        lines.append(f"{'PASS' if good else 'FAIL'} {label}, {how}: {reason}, {summary['seconds']} s")
    lines.append(f"NOTE {level}: the replay agrees on {agreed['detected']} of {len(detected)} detected and "
                 f"{agreed['undetected']} of {len(undetected)} undetected samples; it resolves an unknown "
                 f"difference of the generator to a wrong bit in {resolved['detected']} and "
                 f"{resolved['undetected']} of them")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fault samples of the pattern generator replayed with the fault in.")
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
    for level, stil_path, samples_path in arguments.level:
        if level not in (TILE, TOP):
            results.append(f"FAIL {level}: unknown level")
            continue
        try:
            results += confirm_level(level, stil_path, samples_path, arguments)
        except (SampleError, ParseError) as error:
            results.append(f"FAIL {level} samples: {error}")
    failed = sum(line.startswith("FAIL") for line in results)
    for line in results:
        print(line)
    print(f"fault_confirm: {sum(not line.startswith('NOTE') for line in results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
