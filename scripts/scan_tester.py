#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys

from idcode import design_idcode

try:
    from netlist import ParseError, read_netlist
except ImportError:
    from scan_shift import ParseError, read_netlist

TILE = "efpga_tile"
TOP = "efpga_top"
CLOCKS = {TILE: ["cfg_clk", "fabric_clk"], TOP: ["cfg_clk", "tck"]}
TAP_PINS = ["trst_n", "tck", "tms", "tdi"]
FIXED = {TILE: {"test_mode": "1"}, TOP: {"fabric_clk": "0"}}

# Inputs change 2 ns after the previous rising edge and outputs are
# strobed 1 ns before the next, inside the scan ports' 2 ns budgets. The TAP
# keeps the same order inside its 10 ns budgets.
SHIFT_TIMING = {"period": 5000, "input": 0, "strobe": 2000, "rise": 3000, "fall": 4500}
TAP_TIMING = {"period": 20000, "input": 0, "strobe": 8000, "rise": 12000, "fall": 18000}

INSTRUCTION_SCAN_SEL = "1001"
INSTRUCTION_CAPTURE = "0001"
IDCODE_BITS = 32


class PatternError(Exception):
    pass


def ns(picoseconds):
    return f"'{picoseconds / 1000:g}ns'"


def repeat(character, count):
    return f"\\r{count} {character}" if count > 1 else character


def expected(bits):
    return bits.translate(str.maketrans("01xX", "LHXX"))


# PATTERN FILES
def read_patterns(paths):
    """Chains, held ports and patterns of one level from one or more pattern files."""
    level = None
    chains = None
    held = {}
    reasons = {}
    patterns = []
    sources = []
    for path in paths:
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise PatternError(f"cannot read {path}: {error}")
        for key in ("level", "chains", "held", "patterns"):
            if key not in data:
                raise PatternError(f"{path}: no '{key}'")
        if level is not None and data["level"] != level:
            raise PatternError(f"{path}: level {data['level']}, earlier files {level}")
        level = data["level"]
        if data.get("free_inputs_while_shifting", "0") != "0":
            raise PatternError(f"{path}: free inputs at {data['free_inputs_while_shifting']} while shifting, "
                               f"where the tester file drives 0")
        ends = [(chain["index"], chain["scan_in"], chain["scan_out"]) for chain in data["chains"]]
        if chains is not None and ends != chains:
            raise PatternError(f"{path}: chains differ from the earlier files")
        chains = ends
        for port, value in data["held"].items():
            if held.get(port, value) != value:
                raise PatternError(f"{path}: {port} held at {value}, earlier at {held[port]}")
            held[port] = value
            reasons[port] = data.get("held_reasons", {}).get(port, "")
        source = data.get("generated_by", path)
        sources.append(source)
        for number, pattern in enumerate(data["patterns"]):
            patterns.append(dict(pattern, name=f"{len(sources) - 1}.{number}"))
    if level not in (TILE, TOP):
        raise PatternError(f"unknown level {level}")
    if not patterns:
        raise PatternError("no patterns")
    return level, chains, held, reasons, patterns, sources


def chain_lengths(chains, patterns):
    lengths = {}
    for pattern in patterns:
        for index, _, _ in chains:
            for field in ("load", "unload"):
                bits = pattern[field].get(str(index))
                if bits is None:
                    raise PatternError(f"pattern {pattern['name']}: no {field} for chain {index}")
                if not re.fullmatch(r"[01]*" if field == "load" else r"[01X]*", bits):
                    raise PatternError(f"pattern {pattern['name']}: {field} of chain {index} holds other than "
                                       f"{'0 and 1' if field == 'load' else '0, 1 and X'}")
                if lengths.setdefault(index, len(bits)) != len(bits):
                    raise PatternError(f"pattern {pattern['name']}: {field} of chain {index} has {len(bits)} bits, "
                                       f"earlier {lengths[index]}")
    return lengths


# STIL
class Writer:
    def __init__(self, handle):
        self.handle = handle

    def line(self, text="", depth=0):
        self.handle.write("    " * depth + text + "\n")

    def vector(self, assignments, depth):
        body = " ".join(f'"{name}" = {value};' for name, value in assignments)
        self.line(f"V {{ {body} }}", depth)


def group(names):
    return "'" + " + ".join(f'"{name}"' for name in names) + "'"


def tap_cycles(held_tdi, idcode):
    """TMS, TDI and expected TDO of each TCK cycle that resets the TAP and reads IDCODE, enters test mode and
    leaves it. A string in the list is a note for the cycles after it."""

    def scan(prefix, bits, captured):
        cycles = [(tms, held_tdi, "L") for tms in prefix]
        # tdo shows a shifted bit in the cycle after the edge that launches it
        for position, bit in enumerate(bits):
            last = position == len(bits) - 1
            cycles.append((int(last), bit, expected(captured[position])))
        cycles += [(1, held_tdi, "L"), (0, held_tdi, "L")]
        return cycles

    # IDCODE is the instruction after the reset, so the first DR scan reads it.
    identify = [(1, held_tdi, "L")] * 5 + [(0, held_tdi, "L")]
    read = scan([1, 0, 0], [held_tdi] * IDCODE_BITS, "".join(str(idcode >> bit & 1) for bit in range(IDCODE_BITS)))
    identify += read[:3] + [f"IDCODE 0x{idcode:08X} on tdo in the next {IDCODE_BITS} vectors, bit 0 first; "
                            f"a part that answers another value is of another revision, and the test stops here"]
    identify += read[3:]
    enter = scan([1, 1, 0, 0], [int(bit) for bit in reversed(INSTRUCTION_SCAN_SEL)],
                 "".join(reversed(INSTRUCTION_CAPTURE)))
    enter += scan([1, 0, 0], [1], "0")
    enter += scan([1, 0, 0], [1], "1")
    leave = scan([1, 0, 0], [0], "1") + [(1, held_tdi, "L")] * 5
    return identify, enter, leave


def write_stil(handle, level, chains, lengths, held, reasons, patterns, ports, sources, command, idcode=None):
    inputs = [name for name, direction in ports if direction == "input"]
    outputs = [name for name, direction in ports if direction == "output"]
    scan_inputs = [scan_in for _, scan_in, _ in chains]
    scan_outputs = [scan_out for _, _, scan_out in chains]
    clocks = CLOCKS[level]
    protocol = set(clocks) | {"scan_en"} | set(FIXED[level]) | (set(TAP_PINS) if level == TOP else set())
    for name, value in FIXED[level].items():
        if held.get(name, value) != value:
            raise PatternError(f"{name} is held at {held[name]}, but the test needs {value}")
    for name in list(protocol) + scan_inputs + scan_outputs + list(held):
        if name not in inputs + outputs:
            raise PatternError(f"{name} is not a port of {level}")
    if held.get("scan_en", "0") != "0":
        raise PatternError("scan_en is held at 1, but capture needs it at 0")
    for name in clocks:
        if name in held and held[name] != "0":
            raise PatternError(f"the test clock {name} is held at {held[name]}")
    free_inputs = [name for name in inputs if name not in protocol and name not in held and name not in scan_inputs]
    data_inputs = [name for name in inputs if name not in clocks]
    shifts = max(lengths.values())

    def levels(values, names, default="0"):
        return "".join(values.get(name, default) for name in names)

    quiet = dict(held, scan_en="0", **FIXED[level])
    if level == TOP:
        quiet.update({"trst_n": held.get("trst_n", "1"), "tck": "0", "tms": held.get("tms", "0"),
                      "tdi": held.get("tdi", "0")})

    stil = Writer(handle)
    stil.line("STIL 1.0;")
    stil.line()
    stil.line("Header {")
    stil.line(f'Title "{level} scan test";', 1)
    stil.line(f'Source "{command}";', 1)
    if level == TOP:
        stil.line(f"Ann {{* read_idcode reads IDCODE 0x{idcode:08X} after the TAP reset, ahead of every pattern *}}", 1)
    else:
        stil.line(f"Ann {{* no IDCODE read: {level} has no TAP *}}", 1)
    for source in sources:
        stil.line(f"Ann {{* patterns from {source} *}}", 1)
    for port, value in sorted(held.items()):
        stil.line(f"Ann {{* {port} held at {value}: {reasons.get(port) or 'no reason given'} *}}", 1)
    stil.line("}")
    stil.line()

    # SIGNALS
    stil.line("Signals {")
    for name, direction in ports:
        stil.line(f'"{name}" {"In" if direction == "input" else "Out"};', 1)
    stil.line("}")
    stil.line()
    stil.line("SignalGroups {")
    for name, members in (("data_inputs", data_inputs), ("test_clocks", clocks), ("all_outputs", outputs),
                          ("capture_inputs", free_inputs)):
        if members:
            stil.line(f'"{name}" = {group(members)};', 1)
    stil.line("}")
    stil.line()
    stil.line("ScanStructures {")
    for index, scan_in, scan_out in chains:
        stil.line(f'ScanChain "chain{index}" {{ ScanLength {lengths[index]}; ScanIn "{scan_in}"; '
                  f'ScanOut "{scan_out}"; }}', 1)
    stil.line("}")
    stil.line()

    # TIMING
    stil.line("Timing {")
    tables = [("shift", SHIFT_TIMING)] + ([("tap", TAP_TIMING)] if level == TOP else [])
    for name, timing in tables:
        stil.line(f'WaveformTable "{name}" {{', 1)
        stil.line(f"Period {ns(timing['period'])};", 2)
        stil.line("Waveforms {", 2)
        stil.line(f'"data_inputs" {{ 01 {{ {ns(timing["input"])} D/U; }} }}', 3)
        pulsed = ["cfg_clk", "fabric_clk"] if name == "shift" else ["tck"]
        for clock in clocks:
            if clock in pulsed:
                stil.line(f'"{clock}" {{ 0 {{ {ns(timing["input"])} D; }} P {{ {ns(timing["input"])} D; '
                          f'{ns(timing["rise"])} U; {ns(timing["fall"])} D; }} }}', 3)
            else:
                stil.line(f'"{clock}" {{ 0 {{ {ns(timing["input"])} D; }} }}', 3)
        stil.line(f'"all_outputs" {{ LHX {{ {ns(timing["strobe"])} L/H/X; }} }}', 3)
        stil.line("}", 2)
        stil.line("}", 1)
    stil.line("}")
    stil.line()
    stil.line('PatternBurst "scan_burst" { PatList { "scan"; } }')
    stil.line('PatternExec { PatternBurst "scan_burst"; }')
    stil.line()

    # PROCEDURES
    stil.line("Procedures {")
    stil.line('"load_unload" {', 1)
    stil.line('W "shift";', 2)
    settle = [("scan_en", "1"), ("test_clocks", "0" * len(clocks)), ("all_outputs", repeat("X", len(outputs)))]
    if free_inputs:
        settle.insert(1, ("capture_inputs", repeat("0", len(free_inputs))))
    stil.vector(settle, 2)
    stil.line("Shift {", 2)
    pulse = "".join("P" if clock in ("cfg_clk", "fabric_clk") else "0" for clock in clocks)
    shift = [(name, "#") for name in scan_inputs + scan_outputs] + [("test_clocks", pulse)]
    stil.line("V {", 3)
    for name, value in shift:
        stil.line(f'"{name}" = {value};', 4)
    stil.line("}", 3)
    stil.line("}", 2)
    stil.line("}", 1)
    stil.line('"capture" {', 1)
    stil.line('W "shift";', 2)
    settle = [("scan_en", "0"), ("test_clocks", "0" * len(clocks)), ("all_outputs", repeat("X", len(outputs)))]
    if free_inputs:
        settle.append(("capture_inputs", repeat("#", len(free_inputs))))
    stil.vector(settle, 2)
    stil.vector([("all_outputs", repeat("#", len(outputs))), ("test_clocks", pulse)], 2)
    stil.line("}", 1)
    stil.line("}")
    stil.line()

    # MACROS
    first = [("data_inputs", levels(dict(quiet, trst_n="0") if level == TOP else quiet, data_inputs)),
             ("test_clocks", "0" * len(clocks)), ("all_outputs", repeat("X", len(outputs)))]

    def tap_vectors(cycles):
        for cycle in cycles:
            if isinstance(cycle, str):
                stil.line(f"Ann {{* {cycle} *}}", 2)
                continue
            tms, tdi, tdo = cycle
            stil.vector([("tms", str(tms)), ("tdi", str(tdi)), ("tck", "P"), ("tdo", tdo)], 2)

    stil.line("MacroDefs {")
    if level == TOP:
        identify, enter, leave = tap_cycles(quiet["tdi"], idcode)
        stil.line('"read_idcode" {', 1)
        stil.line('W "tap";', 2)
        stil.vector(first, 2)
        stil.vector([("trst_n", "0")], 2)
        stil.vector([("trst_n", "1")], 2)
        tap_vectors(identify)
        stil.line("}", 1)
    stil.line('"test_setup" {', 1)
    if level == TOP:
        stil.line('W "tap";', 2)
        tap_vectors(enter)
        stil.vector([("tms", quiet["tms"]), ("tdi", quiet["tdi"]), ("tck", "0"), ("tdo", "X")], 2)
    else:
        stil.line('W "shift";', 2)
        stil.vector(first, 2)
        stil.vector([("scan_en", "0")], 2)
    stil.line("}", 1)
    stil.line('"test_end" {', 1)
    stil.line('W "shift";' if level == TILE else 'W "tap";', 2)
    stil.vector([("scan_en", "0"), ("test_clocks", "0" * len(clocks)), ("all_outputs", repeat("X", len(outputs)))], 2)
    if level == TOP:
        tap_vectors(leave)
    stil.line("}", 1)
    stil.line("}")
    stil.line()

    # PATTERNS
    stil.line('Pattern "scan" {')
    stil.line('W "shift";', 1)
    if level == TOP:
        stil.line('Macro "read_idcode";', 1)
    stil.line('Macro "test_setup";', 1)
    previous = None
    for pattern in patterns + [None]:
        label = pattern["name"] if pattern else "unload"
        stil.line(f"Ann {{* pattern {label}{' (flush)' if pattern and pattern.get('flush') else ''} *}}", 1)
        stil.line('Call "load_unload" {', 1)
        for index, scan_in, scan_out in chains:
            padding = shifts - lengths[index]
            load = pattern["load"][str(index)] if pattern else "0" * lengths[index]
            unload = expected(previous["unload"][str(index)]) if previous else "X" * lengths[index]
            stil.line(f'"{scan_in}" = {repeat("0", padding) + " " if padding else ""}{load};', 2)
            stil.line(f'"{scan_out}" = {unload}{" " + repeat("X", padding) if padding else ""};', 2)
        stil.line("}", 1)
        if pattern and not pattern.get("flush"):
            values = pattern.get("inputs", {})
            unknown = sorted(set(values) - set(free_inputs))
            if unknown:
                raise PatternError(f"pattern {label}: inputs {', '.join(unknown[:4])} are not free inputs")
            missing = [name for name in free_inputs if values.get(name) not in ("0", "1")]
            if missing:
                raise PatternError(f"pattern {label}: no 0 or 1 for the free inputs {', '.join(missing[:4])}")
            observed = pattern.get("outputs", {})
            unknown = sorted(set(observed) - set(outputs))
            if unknown:
                raise PatternError(f"pattern {label}: {', '.join(unknown[:4])} are not outputs")
            stil.line('Call "capture" {', 1)
            if free_inputs:
                stil.line(f'"capture_inputs" = {levels(values, free_inputs)};', 2)
            stil.line(f'"all_outputs" = {expected(levels(observed, outputs, "X"))};', 2)
            stil.line("}", 1)
        previous = pattern
    stil.line('Macro "test_end";', 1)
    stil.line("}")
    return len(free_inputs), sum(not pattern.get("flush") for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description="Tester file in STIL from the scan pattern files of one level.")
    parser.add_argument("patterns", nargs="+", help="pattern files, in the order the tester applies them")
    parser.add_argument("--netlist", required=True, help="the level's netlist, for its ports")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    command = " ".join(["scripts/scan_tester.py"] + [shlex.quote(argument) for argument in sys.argv[1:]])

    try:
        level, chains, held, reasons, patterns, sources = read_patterns(arguments.patterns)
        lengths = chain_lengths(chains, patterns)
        modules = read_netlist(arguments.netlist)
        if level not in modules:
            raise PatternError(f"{arguments.netlist} has no module {level}")
        module = modules[level]
        ports = [(bit, module.ports[name][0]) for name in module.ports for bit in module.port_bits(name)]
        os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
        idcode = design_idcode() if level == TOP else None
        with open(arguments.output, "w") as handle:
            free, captures = write_stil(handle, level, chains, lengths, held, reasons, patterns, ports, sources,
                                        command, idcode)
    except (PatternError, ParseError, ValueError) as error:
        print(f"FAIL scan_tester: {error}")
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        return 2
    print(f"NOTE {level}: {len(patterns)} patterns ({captures} with capture), {len(chains)} chains of "
          f"{min(lengths.values())} to {max(lengths.values())} bits, {free} free inputs, "
          f"{f'IDCODE 0x{idcode:08X} read first' if idcode else 'no IDCODE read'}, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
