#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys
import time
from collections import defaultdict

from netlist import (LIBRARY_FOLDER, SEPARATOR, TILE, TOP, ParseError, flatten, function_pins, liberty_files,
                     read_liberty, read_netlist, resolve_pins, trace_level)

MACRO = "fakeregfile_128x64"
CHAIN_OUTPUT = "QN"
SETTLE_LIMIT = 32

# LEVELS
# Ports held for every test cycle, with the reason given in the pattern file.
# A port listed under "any" is held in the file but evaluated as unknown, so
# that the expected data holds whatever value it really takes.
LEVELS = {
    TILE: {
        "clocks": ["cfg_clk", "fabric_clk"],
        "held": {
            "test_mode": ("1", "test mode: the ring clock gates are open"),
            "scan_en": ("0", "low for the capture pulse, high while shifting"),
        },
        "any": [],
        "forced": {},
    },
    TOP: {
        "clocks": ["cfg_clk"],
        "held": {
            "fabric_clk": ("0", "held low in test mode, so that the clock mux passes cfg_clk alone"),
            "tck": ("0", "the TAP holds test_mode and is not clocked during the patterns"),
            "trst_n": ("1", "TAP reset inactive"),
            "fabric_rst_n": ("1", "reset inactive"),
            "cfg_rst_n": ("1", "reset inactive"),
            "scan_en": ("0", "low for the capture pulse, high while shifting"),
            "tms": ("0", "the TAP is not clocked; the expected data holds for any value"),
            "tdi": ("0", "the TAP is not clocked; the expected data holds for any value"),
        },
        "any": ["tms", "tdi"],
        # test_mode is the TAP's SCAN_SEL register, written with 1 before the
        # patterns. The register stores test_mode and drives QN.
        "forced": {r"u_jtag_tap\.test_mode\$": ("QN", 0)},
        "setup": "test_mode is set to 1 through the TAP's SCAN_SEL register before the first shift, with "
                 "fabric_clk low",
    },
}


# TERNARY LOGIC
# A value is a pair of bit masks (ones, zeros), one bit a pattern. Unknown
# has neither bit set.
def python_function(function, pins):
    """A ternary evaluator of a cell function, taking the mask of all patterns and one pair for each pin."""
    lines = []
    used = set()
    count = [0]

    def emit(node):
        kind = node[0]
        if kind == "pin":
            index = pins.index(node[1])
            used.add(index)
            return (f"p{index}h", f"p{index}l")
        if kind == "const":
            return ("M", "0") if node[1] else ("0", "M")
        if kind == "not":
            high, low = emit(node[1])
            return (low, high)
        first = emit(node[1])
        second = emit(node[2])
        name = f"t{count[0]}"
        count[0] += 1
        if kind == "and":
            lines.append(f"{name}h = {first[0]} & {second[0]}; {name}l = {first[1]} | {second[1]}")
        elif kind == "or":
            lines.append(f"{name}h = {first[0]} | {second[0]}; {name}l = {first[1]} & {second[1]}")
        else:
            lines.append(f"{name}h = ({first[0]} & {second[1]}) | ({first[1]} & {second[0]}); "
                         f"{name}l = ({first[0]} & {second[0]}) | ({first[1]} & {second[1]})")
        return (f"{name}h", f"{name}l")

    high, low = emit(function)
    arguments = "".join(f", p{index}" for index in range(len(pins)))
    body = "".join(f"    p{index}h, p{index}l = p{index}\n" for index in sorted(used))
    body += "".join(f"    {line}\n" for line in lines)
    source = f"def evaluate(M{arguments}):\n{body}    return ({high}, {low})\n"
    scope = {}
    exec(source, scope)
    return scope["evaluate"]


def substitute(function, name, replacement):
    if function[0] == "pin":
        return replacement if function[1] == name else function
    if function[0] == "const":
        return function
    return (function[0],) + tuple(substitute(child, name, replacement) for child in function[1:])


def known(value, mask):
    return (value[0] | value[1]) == mask


def constant(bit, mask):
    return (mask, 0) if bit else (0, mask)


UNKNOWN = (0, 0)


# TEST MODEL
class Flop:
    def __init__(self, index, path, model, pins):
        self.index = index
        self.path = path
        self.model = model
        self.pins = pins
        self.kind, self.functions, self.state = model.sequential
        self.outputs = {pin: pins[pin] for pin in model.outputs if pin in pins}
        self.chain = None
        self.position = None
        self.polarity = None


class TestModel:
    """A level's final netlist in test mode: its cells, chains, clocks and the state that capture starts from."""

    def __init__(self, level, tile_netlist, top_netlist=None, log=print):
        self.level = level
        self.config = LEVELS[level]
        self.log = log
        started = time.time()
        tile_modules = read_netlist(tile_netlist)
        if TILE not in tile_modules:
            raise ParseError(f"{tile_netlist} has no module {TILE}")
        tile = tile_modules[TILE]
        resolve_pins(tile, tile_modules)
        traces = {TILE: trace_level(tile, tile_modules, {})}
        if level == TILE:
            self.netlist = tile_netlist
            module, modules = tile, {TILE: tile}
        else:
            self.netlist = top_netlist
            top_modules = read_netlist(top_netlist)
            if TOP not in top_modules:
                raise ParseError(f"{top_netlist} has no module {TOP}")
            module = top_modules[TOP]
            modules = {TOP: module, TILE: tile}
            extra = set(top_modules) - {TOP}
            if extra:
                raise ParseError(f"{top_netlist}: modules other than {TOP}: {', '.join(sorted(extra))}")
            resolve_pins(module, modules, {MACRO: ("rdata_out", "raddr_in", "waddr_in", "wdata_in", "wmask_in")})
            traces[TOP] = trace_level(module, modules, traces)
        self.traces = traces[level]
        self.flat = flatten(module, modules)
        self.read_cells()
        self.order()
        self.log(f"NOTE {level}: {len(self.flat.instances)} cells, {len(self.flops)} flops and latches, "
                 f"{len(self.chains)} chains, read in {time.time() - started:.1f} s")
        self.clocking()
        self.settle()
        self.capture_low = self.clock_values("capture")[0]

    # CELLS
    def read_cells(self):
        flat = self.flat
        cells = {cell for _, cell, _ in flat.instances}
        standard = {cell for cell in cells if cell != MACRO}
        self.models, directions = read_liberty(liberty_files(standard) + [os.path.join(LIBRARY_FOLDER, f"{MACRO}.lib")],
                                               standard)
        macro_directions = directions.get(MACRO)
        if MACRO in cells and not macro_directions:
            raise ParseError(f"no pin directions for {MACRO} in {LIBRARY_FOLDER}")
        self.drivers = {}
        self.readers = defaultdict(list)
        self.flops = []
        self.flop_by_path = {}
        self.macro_outputs = []
        self.cells = []  # (instance, kind) for every instance
        for index, (path, cell, pins) in enumerate(flat.instances):
            if cell == MACRO:
                for pin, net in pins.items():
                    if macro_directions.get(pin.split("[")[0]) == "output":
                        self.drive(net, ("macro", index))
                        self.macro_outputs.append(net)
                    elif macro_directions.get(pin.split("[")[0]) == "input":
                        self.readers[net].append((index, pin))
                    else:
                        raise ParseError(f"{path}: {MACRO} has no pin {pin}")
                self.cells.append("macro")
                continue
            model = self.models[cell]
            for pin in pins:
                if pin not in model.inputs and pin not in model.outputs:
                    raise ParseError(f"{path}: {cell} has no pin {pin}")
            for pin in model.inputs:
                if pin not in pins:
                    raise ParseError(f"{path}: input {pin} of {cell} is not connected")
                self.readers[pins[pin]].append((index, pin))
            for pin in model.outputs:
                if pin in pins:
                    self.drive(pins[pin], (model.kind, index, pin))
            if model.kind == "ff" or (model.kind == "latch" and not model.clock_gate):
                flop = Flop(len(self.flops), path, model, pins)
                self.flop_by_path[path] = flop
                self.flops.append(flop)
                self.cells.append(("state", flop.index))
            else:
                self.cells.append(model.kind)
        for bit, net in flat.inputs.items():
            self.drive(net, ("input", bit))
        for net in flat.constants:
            self.drive(net, ("constant",))
        undriven = [flat.net_names[net] for net in self.readers if net not in self.drivers]
        if undriven:
            raise ParseError(f"{len(undriven)} nets are read and never driven, {undriven[0]} first")

        # Chains: every element's output polarity against scan_in
        self.chains = []
        for index in range(len(self.traces)):
            trace = self.traces[f"scan_out[{index}]"]
            elements = []
            for path, kind, polarity in trace["cells"]:
                flop = self.flop_by_path.get(path)
                if flop is None:
                    raise ParseError(f"chain {index}: {path} is not in the flattened netlist")
                flop.polarity = polarity
                flop.chain = index
                elements.append(flop)
            flops = [flop for flop in elements if flop.kind == "ff"]
            for position, flop in enumerate(reversed(flops)):
                flop.position = position
            self.chains.append({"index": index, "elements": elements, "flops": flops,
                                "inverted": trace["inverted"], "path": trace["path"]})

    def drive(self, net, driver):
        if net in self.drivers:
            raise ParseError(f"net {self.flat.net_names[net]} has two drivers")
        self.drivers[net] = driver

    # ORDER
    def order(self):
        """Comb cells, clock gates and latches in topological order; flops and macros are sources."""
        flat = self.flat
        steps = []
        pending = {}
        ready = []
        for index, (path, cell, pins) in enumerate(flat.instances):
            if self.cells[index] == "macro":
                continue
            if isinstance(self.cells[index], tuple) and self.flops[self.cells[index][1]].kind == "ff":
                continue
            model = self.models[cell]
            count = sum(1 for pin in model.inputs if self.combinational(self.drivers[pins[pin]]))
            pending[index] = count
            if count == 0:
                ready.append(index)
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(index)
            path, cell, pins = flat.instances[index]
            for pin in self.models[cell].outputs:
                if pin not in pins:
                    continue
                for reader, _ in self.readers[pins[pin]]:
                    if reader in pending:
                        pending[reader] -= 1
                        if pending[reader] == 0:
                            ready.append(reader)
        left = [index for index, count in pending.items() if count > 0]
        if left:
            raise ParseError(f"combinational loop through {len(left)} cells, {flat.instances[left[0]][0]} first")
        self.ordered = ordered
        self.rank = {index: position for position, index in enumerate(ordered)}

        # Each distinct cell function is compiled once.
        compiled = {}

        def compile_function(function, pins):
            key = (repr(function), tuple(pins))
            if key not in compiled:
                compiled[key] = python_function(function, list(pins))
            return compiled[key]

        self.compile_function = compile_function
        self.flop_functions = {}
        for index in ordered:
            path, cell, pins = flat.instances[index]
            model = self.models[cell]
            if model.kind == "comb":
                for pin, function in model.outputs.items():
                    if pin in pins:
                        used = sorted(function_pins(function))
                        steps.append(("comb", compile_function(function, used), pins[pin],
                                      tuple(pins[name] for name in used)))
            else:
                steps.append(("latch", index) + self.latch_step(index))
        self.steps = steps

    def combinational(self, driver):
        if driver[0] == "comb":
            return True
        return driver[0] == "latch"

    def latch_step(self, index):
        path, cell, pins = self.flat.instances[index]
        model = self.models[cell]
        functions, state = model.sequential[1], model.sequential[2]
        enable_pins = sorted(function_pins(functions["enable"]))
        data_pins = sorted(function_pins(functions["data_in"]))
        outputs = []
        for pin, function in model.outputs.items():
            if pin not in pins:
                continue
            used = sorted(function_pins(function))
            inputs = [name for name in used if name not in state]
            full = substitute(function, state[1], ("not", ("pin", state[0]))) if len(state) > 1 else function
            outputs.append((pins[pin], self.compile_function(full, [state[0]] + inputs),
                            tuple(pins[name] for name in inputs)))
        return (self.compile_function(functions["enable"], enable_pins), tuple(pins[name] for name in enable_pins),
                self.compile_function(functions["data_in"], data_pins), tuple(pins[name] for name in data_pins),
                tuple(outputs))

    # EVALUATION
    def evaluate(self, values, mask, latches):
        """Settles every comb cell and latch; a closed latch keeps its entry in latches."""
        for step in self.steps:
            if step[0] == "comb":
                values[step[2]] = step[1](mask, *[values[net] for net in step[3]])
                continue
            _, index, enable, enable_nets, data, data_nets, outputs = step
            open_ = enable(mask, *[values[net] for net in enable_nets])
            new = data(mask, *[values[net] for net in data_nets])
            held = latches.get(index, UNKNOWN)
            state = ((open_[0] & new[0]) | (open_[1] & held[0]) | (new[0] & held[0]),
                     (open_[0] & new[1]) | (open_[1] & held[1]) | (new[1] & held[1]))
            latches[index] = state
            for net, function, nets in outputs:
                values[net] = function(mask, state, *[values[other] for other in nets])
        return values

    def base_values(self, mask, mode, free=None):
        """Net values before evaluation: constants, held and free ports; everything else unknown."""
        values = [UNKNOWN] * len(self.flat.net_names)
        for net, bit in self.flat.constants.items():
            values[net] = constant(bit, mask)
        for port, (value, _) in self.config["held"].items():
            if port in self.config["any"]:
                continue
            bit = int(value)
            if port == "scan_en" and mode == "shift":
                bit = 1
            values[self.flat.inputs[port]] = constant(bit, mask)
        for port in self.config["clocks"]:
            values[self.flat.inputs[port]] = constant(0, mask)
        for port, value in (free or {}).items():
            values[self.flat.inputs[port]] = value
        return values

    def cell_functions(self, flop):
        """A flop's compiled functions: its outputs from the state, its next state and its controls."""
        cell = flop.model.name
        if cell not in self.flop_functions:
            functions = {}
            for pin, function in flop.model.outputs.items():
                if len(flop.state) > 1:
                    function = substitute(function, flop.state[1], ("not", ("pin", flop.state[0])))
                functions[pin] = (self.compile_function(function, [flop.state[0]]), ())
            for name in ("next_state", "clear", "preset", "clocked_on", "enable", "data_in"):
                if name in flop.functions:
                    used = tuple(sorted(function_pins(flop.functions[name])))
                    functions[name] = (self.compile_function(flop.functions[name], used), used)
            self.flop_functions[cell] = functions
        return self.flop_functions[cell]

    def flop_outputs(self, flop, state, mask):
        """Output values of a flop holding a state (the pair of its first state variable)."""
        functions = self.cell_functions(flop)
        return {net: functions[pin][0](mask, state) for pin, net in flop.outputs.items()}

    def put_outputs(self, values, flop, state, mask):
        for net, value in self.flop_outputs(flop, state, mask).items():
            values[net] = value

    def flop_function(self, flop, name, values, mask):
        function, used = self.cell_functions(flop)[name]
        return function(mask, *[values[flop.pins[pin]] for pin in used])

    def next_state(self, flop, values, mask, state, clocked=True):
        """The state after a clock edge (or none), with the asynchronous clear and preset applied."""
        new = self.flop_function(flop, "next_state", values, mask) if clocked else state
        # Preset before clear, so that clear wins where both are active, as
        # the kit's flops with both define.
        if "preset" in flop.functions:
            active = self.flop_function(flop, "preset", values, mask)
            new = (active[0] | new[0], new[1] & active[1])
        if "clear" in flop.functions:
            active = self.flop_function(flop, "clear", values, mask)
            new = (new[0] & active[1], active[0] | new[1])
        return new

    # CLOCKS
    def clock_values(self, mode):
        """Net values with the test clocks low and then high, and the latches' state between them."""
        mask = 1
        phases = []
        latches = {}
        for level in (0, 1):
            values = self.base_values(mask, mode)
            for port in self.config["clocks"]:
                values[self.flat.inputs[port]] = constant(level, mask)
            for flop in self.flops:
                if flop.kind == "ff":
                    self.put_outputs(values, flop, self.forced_state(flop, mask), mask)
            phases.append(self.evaluate(values, mask, latches))
        return phases

    def clocking(self):
        """Which flops take the capture pulse and the shift clock, and which latches are open before it."""
        self.captures = {}
        for mode in ("capture", "shift"):
            low, high = self.clock_values(mode)
            edges = {}
            for flop in self.flops:
                clock = "clocked_on" if flop.kind == "ff" else "enable"
                before = self.flop_function(flop, clock, low, 1)
                after = self.flop_function(flop, clock, high, 1)
                if not (known(before, 1) and known(after, 1)):
                    raise ParseError(f"{mode}: the clock of {flop.path} is unknown with the test clock "
                                     f"{'low' if not known(before, 1) else 'high'}")
                edges[flop.index] = (before[0], after[0])
            self.captures[mode] = edges
        capture, shift = self.captures["capture"], self.captures["shift"]
        for chain in self.chains:
            for flop in chain["flops"]:
                if shift[flop.index] != (0, 1):
                    raise ParseError(f"chain {chain['index']}: {flop.path} is not clocked while shifting")
            for latch in chain["elements"]:
                if latch.kind == "latch" and capture[latch.index][0] != 1:
                    raise ParseError(f"chain {chain['index']}: lockup latch {latch.path} is closed before capture")
        self.scan_flops = [flop for chain in self.chains for flop in chain["flops"]]
        scanned = {flop.index for flop in self.scan_flops}
        self.other_flops = [flop for flop in self.flops if flop.kind == "ff" and flop.index not in scanned]
        self.clocked = {flop.index for flop in self.flops if flop.kind == "ff" and capture[flop.index] == (0, 1)}
        self.log(f"NOTE {self.level}: {len(self.scan_flops)} scan flops, {len(self.other_flops)} flops outside the "
                 f"chains, {sum(1 for flop in self.other_flops if flop.index in self.clocked)} of them on the test clock")

    def forced_state(self, flop, mask):
        for pattern, (pin, value) in self.config["forced"].items():
            if re.search(pattern, flop.path):
                function = flop.model.outputs[pin]
                zero = self.compile_function(function, flop.state[:1])(1, (0, 1))
                return constant(value ^ (zero[0] & 1), mask)
        # The settled state is the same before every capture, so it spreads to every pattern of the word.
        settled = getattr(self, "settled", {}).get(flop.index, UNKNOWN)
        return (mask if settled[0] else 0, mask if settled[1] else 0)

    def settle(self):
        """State of the flops outside the chains after a long shift, from unknown, with the chains unknown."""
        used = set()
        for pattern in self.config["forced"]:
            matches = [flop for flop in self.flops if re.search(pattern, flop.path)]
            if len(matches) != 1:
                raise ParseError(f"held state {pattern} matches {len(matches)} flops")
        shortest = min(len(chain["flops"]) for chain in self.chains)
        state = {flop.index: self.forced_state(flop, 1) for flop in self.other_flops}
        shift = self.captures["shift"]
        for cycle in range(SETTLE_LIMIT + 1):
            values = self.base_values(1, "shift")
            for flop in self.other_flops:
                self.put_outputs(values, flop, state[flop.index], 1)
            self.evaluate(values, 1, {})
            new = {}
            for flop in self.other_flops:
                forced = any(re.search(pattern, flop.path) for pattern in self.config["forced"])
                if forced:
                    new[flop.index] = state[flop.index]
                    continue
                clocked = shift[flop.index] == (0, 1)
                new[flop.index] = self.next_state(flop, values, 1, state[flop.index], clocked)
            if new == state:
                break
            state = new
        else:
            raise ParseError(f"flops outside the chains do not settle in {SETTLE_LIMIT} shift cycles")
        if cycle >= shortest:
            raise ParseError(f"flops outside the chains settle after {cycle} cycles, longer than a chain")
        self.settled = state
        self.settle_cycles = cycle
        known_count = sum(1 for value in state.values() if known(value, 1))
        self.log(f"NOTE {self.level}: flops outside the chains settle after {cycle} shift cycles, "
                 f"{known_count} of {len(state)} known")

    # CAPTURE
    def source_values(self, loads, free, mask):
        """Net values before the comb cells settle: ports, constants, flop outputs, and unknown macro outputs."""
        values = self.base_values(mask, "capture", free)
        for flop in self.other_flops:
            self.put_outputs(values, flop, self.forced_state(flop, mask), mask)
        for flop in self.scan_flops:
            values[flop.pins[CHAIN_OUTPUT]] = loads[flop.index]
        return values

    def capture(self, loads, free, mask):
        """Captured flop outputs for loaded chain outputs; every value has one bit a pattern."""
        values = self.evaluate(self.source_values(loads, free, mask), mask, {})
        captured = {}
        for flop in self.scan_flops:
            state = self.next_state(flop, values, mask, None, True) if flop.index in self.clocked else None
            captured[flop.index] = loads[flop.index] if state is None else \
                self.flop_outputs(flop, state, mask)[flop.pins[CHAIN_OUTPUT]]
        outputs = {port: values[net] for port, net in self.flat.outputs.items() if net in self.drivers}
        return captured, outputs, values


# PATTERNS
def free_inputs(model):
    held = set(model.config["held"]) | set(model.config["clocks"])
    return [port for port in model.flat.inputs if port not in held and not re.match(r"scan_in\[", port)]


def random_patterns(model, count, seed):
    """Chain loads in shift order and free inputs, one string of count bits for each."""
    generator = random.Random(seed)
    free = free_inputs(model)
    patterns = []
    for _ in range(count):
        loads = {chain["index"]: format(generator.getrandbits(len(chain["flops"])), f"0{len(chain['flops'])}b")
                 for chain in model.chains}
        inputs = {port: str(generator.getrandbits(1)) for port in free}
        patterns.append({"load": loads, "inputs": inputs})
    return patterns, free


def flush_patterns(model, seed):
    """A flush of 0110 repeated, and a pseudo-random one. The second breaks the period of the first,
    which hides a flop that takes its data input while shifting when that input carries a chain bit a
    multiple of four places away. Between them every chain sees both values."""
    generator = random.Random(seed)
    steady = {}
    scattered = {}
    for chain in model.chains:
        length = len(chain["flops"])
        steady[chain["index"]] = ("0110" * (length // 4 + 1))[:length]
        bits = format(generator.getrandbits(length), f"0{length}b")
        if set(bits + steady[chain["index"]]) != {"0", "1"}:
            bits = ("1" if bits[0] == "0" else "0") + bits[1:]
        scattered[chain["index"]] = bits
    return [{"flush": True, "load": steady}, {"flush": True, "load": scattered}]


def pack(patterns, model):
    """Loads and free inputs as ternary pairs with one bit for each pattern."""
    mask = (1 << len(patterns)) - 1
    loads = {}
    for chain in model.chains:
        bits = [pattern["load"][chain["index"]] for pattern in patterns]
        for flop in chain["flops"]:
            ones = 0
            for number, load in enumerate(bits):
                if load[flop.position] != "0":
                    ones |= 1 << number
            # The flop's output shows the load bit through the chain's polarity up to it.
            if flop.polarity:
                ones = mask & ~ones
            loads[flop.index] = (ones, mask & ~ones)
    free = {}
    for port in patterns[0]["inputs"]:
        ones = 0
        for number, pattern in enumerate(patterns):
            if pattern["inputs"][port] == "1":
                ones |= 1 << number
        free[port] = (ones, mask & ~ones)
    return loads, free, mask


def bit_text(value, number):
    if value[0] >> number & 1:
        return "1"
    if value[1] >> number & 1:
        return "0"
    return "X"


def expected_responses(model, patterns):
    """Fills in each capture pattern's unload and outputs from a good-machine evaluation."""
    capture = [pattern for pattern in patterns if not pattern.get("flush")]
    for start in range(0, len(capture), 256):
        batch = capture[start:start + 256]
        loads, free, mask = pack(batch, model)
        captured, outputs, _ = model.capture(loads, free, mask)
        for number, pattern in enumerate(batch):
            unload = {}
            for chain in model.chains:
                bits = []
                for flop in reversed(chain["flops"]):
                    bit = bit_text(captured[flop.index], number)
                    if bit != "X" and flop.polarity ^ chain["inverted"]:
                        bit = "1" if bit == "0" else "0"
                    bits.append(bit)
                unload[chain["index"]] = "".join(bits)
            pattern["unload"] = unload
            pattern["outputs"] = {port: bit_text(value, number) for port, value in outputs.items()}
    for pattern in patterns:
        if pattern.get("flush"):
            pattern["unload"] = {}
            for chain in model.chains:
                load = pattern["load"][chain["index"]]
                pattern["unload"][chain["index"]] = load if not chain["inverted"] else \
                    load.translate(str.maketrans("01", "10"))
    return patterns


def pattern_file(model, patterns, seed, command):
    chains = []
    for chain in model.chains:
        chains.append({
            "index": chain["index"],
            "scan_in": f"scan_in[{chain['index']}]",
            "scan_out": f"scan_out[{chain['index']}]",
            "length": len(chain["flops"]),
            "cells": [element.path for element in chain["elements"]],
            "inverting": [bool(element.polarity) for element in chain["elements"]],
            "lockup": [element.kind == "latch" for element in chain["elements"]],
        })
    held = {port: value for port, (value, _) in model.config["held"].items()}
    reasons = {port: reason for port, (_, reason) in model.config["held"].items()}
    written = []
    for pattern in patterns:
        entry = {}
        if pattern.get("flush"):
            entry["flush"] = True
        entry["load"] = {str(index): bits for index, bits in pattern["load"].items()}
        if not pattern.get("flush"):
            entry["inputs"] = pattern["inputs"]
        entry["unload"] = {str(index): bits for index, bits in pattern["unload"].items()}
        if "outputs" in pattern:
            entry["outputs"] = pattern["outputs"]
        written.append(entry)
    return {
        "generated_by": command,
        "level": model.level,
        "netlist": model.netlist,
        "seed": seed,
        "test_clocks": model.config["clocks"],
        "hierarchy_separator": SEPARATOR,
        "setup": model.config.get("setup", "none"),
        # The scan enable faults counted as found by the flushes assume this.
        "free_inputs_while_shifting": "0",
        "chains": chains,
        "held": held,
        "held_reasons": reasons,
        "patterns": written,
    }


def capture_run(model, patterns, arguments):
    """Faults that capture can see, each with its first detecting capture pattern or -1, from the engine."""
    import fault_sim

    folder = os.path.join(os.path.dirname(os.path.abspath(arguments.output)), f"{model.level}.selection")
    os.makedirs(folder, exist_ok=True)
    faults = fault_sim.Faults(model)
    engine = fault_sim.Engine(model)
    status, _ = fault_sim.decide_structure(model, faults, engine, patterns)
    simulated = fault_sim.simulated_faults(model, faults, engine, status)

    def simulate(batch, targets):
        words = fault_sim.source_words(model, batch)
        outcomes, _, _ = fault_sim.run_engine(engine, words, targets, folder, arguments.engine, model.level,
                                              arguments.threads)
        return [outcome[0] for outcome in outcomes]

    captures = [pattern for pattern in patterns if not pattern.get("flush")]
    first = simulate(captures, [fault for _, fault in simulated])
    model.engine = engine
    return faults, status, simulated, first, simulate


def choose_count(model, patterns, arguments, run):
    """The number of capture patterns after which a further step gains fewer faults than the threshold."""
    faults, status, _, first, _ = run
    total = len(faults.classes)
    fixed = sum(1 for value in status if value in ("chain", "clock"))
    captures = sum(1 for pattern in patterns if not pattern.get("flush"))
    detections = sorted(number for number in first if number >= 0)
    count = arguments.step
    while count < captures:
        gained = sum(1 for number in detections if count <= number < count + arguments.step)
        if gained < arguments.min_gain / 100 * total:
            break
        count += arguments.step
    count = min(count, captures)
    detected = fixed + sum(1 for number in detections if number < count)
    print(f"NOTE {model.level}: {count} of {captures} capture patterns kept, where a further {arguments.step} "
          f"would gain under {arguments.min_gain}% of the {total} collapsed faults; {100 * detected / total:.2f}% "
          f"found by capture and on the chains")
    return count


def top_up(model, count, arguments, run):
    """SAT patterns for the faults that the kept random patterns leave, nearest cones together."""
    import scan_topup

    faults, _, simulated, first, simulate = run
    left = [(number, fault) for (number, fault), detected in zip(simulated, first) if not 0 <= detected < count]
    engine = model.engine

    def cone(fault):
        kind, site, _, _ = fault
        if kind == 1:
            return engine.gates[site][0]
        if kind == 2:
            return engine.observers[site][0].index + len(model.flat.instances)
        driver = model.drivers.get(site)
        return driver[1] if driver and driver[0] in ("comb", "latch", "ff") else -1

    left.sort(key=lambda item: (cone(item[1]), item[0]))
    print(f"NOTE {model.level}: {len(left)} fault classes left for the SAT top-up")
    added, untestable, aborted = scan_topup.top_up(model, left, simulate, arguments.solver, arguments.seed,
                                                   arguments.most - count, arguments.output)
    print(f"NOTE {model.level}: {len(added)} top-up patterns, {len(untestable)} fault classes proven untestable "
          f"in one capture cycle, {len(aborted)} aborted")
    return added


def main():
    parser = argparse.ArgumentParser(description="Stuck-at scan patterns and their expected responses.")
    parser.add_argument("level", choices=[TILE, TOP])
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=64, help="capture patterns, or the most kept with --engine")
    parser.add_argument("--engine", help="fault simulator that chooses the count by coverage gain")
    parser.add_argument("--step", type=int, default=64, help="patterns added at a time when choosing the count")
    parser.add_argument("--min-gain", type=float, default=0.05, help="percent of the faults a step must gain")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--top-up", action="store_true", help="add SAT patterns for the faults left (needs --engine)")
    parser.add_argument("--most", type=int, default=768, help="capture patterns at most, top-up included")
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS")
    parser.add_argument("--output", required=True, help="pattern file to write")
    arguments = parser.parse_args()
    command = "scripts/scan_patterns.py " + " ".join(sys.argv[1:])
    try:
        if arguments.level == TOP and not arguments.top_netlist:
            raise ParseError("the top needs --top-netlist")
        model = TestModel(arguments.level, arguments.tile_netlist, arguments.top_netlist)
        patterns, _ = random_patterns(model, arguments.patterns, arguments.seed)
        patterns = flush_patterns(model, arguments.seed) + patterns
        if arguments.top_up and not arguments.engine:
            raise ParseError("the top-up needs --engine")
        if arguments.engine:
            run = capture_run(model, patterns, arguments)
            count = choose_count(model, patterns, arguments, run)
            patterns = patterns[:count + 2]
            if arguments.top_up:
                patterns += top_up(model, count, arguments, run)
        started = time.time()
        expected_responses(model, patterns)
        print(f"NOTE {arguments.level}: expected responses of {len(patterns)} patterns in {time.time() - started:.1f} s")
    except ParseError as error:
        print(f"FAIL {arguments.level}: {error}")
        print("scan_patterns: could not run")
        return 2
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        json.dump(pattern_file(model, patterns, arguments.seed, command), handle)
    print(f"scan_patterns: {arguments.level}: {len(patterns)} patterns written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
