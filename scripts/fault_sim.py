#!/usr/bin/env python3
import argparse
import hashlib
import heapq
import json
import os
import random
import struct
import subprocess
import sys
import time
from collections import Counter, defaultdict

from netlist import SEPARATOR, TILE, ParseError, function_pins
from scan_patterns import CHAIN_OUTPUT, UNKNOWN, TestModel, constant, free_inputs, known, pack, substitute
from scan_topup import Miter

OPERATIONS = {"and": 0, "or": 1, "xor": 2, "not": 3}
SHIFT_INPUTS = "0"
WORD = 64
FULL = (1 << WORD) - 1

# Classes of a fault, in the order they are decided. The first three count
# as detected.
DETECTED = ("capture", "chain", "clock", "shift")
CLASSES = {
    "capture": "detected by a capture pattern",
    "chain": "detected by the flush pattern: on the shift path",
    "clock": "detected by the flush pattern: stops a shift clock",
    "shift": "detected by the flush pattern: a flop captures its data input while shifting",
    "tied": "untestable: tied by the test-mode constants",
    "blocked": "untestable: no path to a scanned flop past the test-mode constants",
    "timing": "untestable: no logic effect in test mode (lockup latch left open)",
    "proven": "untestable in one capture cycle: the SAT miter is unsatisfiable",
    "outside": "unreachable: input of a flop outside the chains",
    "unobserved": "unreachable: no scanned flop in its fan-out",
    "state": "unreachable: needs state outside the chains (TAP, synchronizers)",
    "macro_input": "unobservable: reaches only register-file inputs, which scan does not observe",
    "macro": "blocked by unknown register-file outputs",
    "aborted": "aborted: no SAT answer in time, or a cone too large to solve",
    "undetected": "not detected by these patterns, though a pattern exists",
}

# Places of the unreachable faults ("outside" and "unobserved"), by what
# their fan-out reaches. The TAP is found by its clock port and a
# synchronizer by the name of its wrapper instance.
UNREACHED = ("outside", "unobserved")
TAP_CLOCK = "tck"
SYNCHRONIZER_SUFFIX = "_sync"
PLACES = {
    "tap": f"the TAP: only flops on {TAP_CLOCK}, which are not scanned",
    "first_stage": "synchronizer first stages outside the chains: only their data inputs",
    "synchronizer": "other synchronizer stages outside the chains",
    "outside": "other flops outside the chains",
    "clock": "the clock network: only clock pins of flops, latches and register files",
    "nothing": "nothing: no flop, latch, register file or output in the fan-out",
    "other": "several of the places above together",
}


class Port:
    """An output port as an observation point."""

    def __init__(self, name):
        self.path = name
        self.index = None
        self.chain = None
        self.position = None


LEGEND = {
    "pattern": "index into the pattern file's patterns, flushes included, whose unload first shows the fault "
               "with a known wrong bit, or undetected",
    "chain, bit": "the chain and the unload bit, bit 0 leaving scan_out first after the capture",
    "output": "an output port compared before the capture pulse, instead of a chain bit",
    "first_difference": "an earlier place where the faulty value is unknown to the fault simulator; a "
                        "simulation from a known state may show the fault there or at any place up to the "
                        "detection",
    "site": "whole net for an output pin, this input alone for an input pin (force the input inside the "
            "cell, or tie it in a copy of the netlist: a force on the port reaches the whole net)",
}


# ENGINE MODEL
def instructions(function, pins):
    """A function as the engine's instructions over registers that start with the pins."""
    code = []

    def emit(node):
        kind = node[0]
        if kind == "pin":
            return pins.index(node[1])
        if kind == "const":
            code.append((5 if node[1] else 4, 0, 0))
        elif kind == "not":
            operand = emit(node[1])
            code.append((3, operand, operand))
        else:
            first = emit(node[1])
            second = emit(node[2])
            code.append((OPERATIONS[kind], first, second))
        return len(pins) + len(code) - 1

    result = emit(function)
    if not code or result != len(pins) + len(code) - 1:
        code.append((0, result, result))
    if len(pins) + len(code) > 64:
        raise ParseError(f"function with {len(pins)} pins and {len(code)} steps is too long for the engine")
    return code


class Engine:
    """The level as the engine reads it: comb cells and open latches in order, scanned flops as observers."""

    def __init__(self, model):
        self.model = model
        self.functions = []
        self.function_index = {}
        self.gates = []  # (instance, input nets, [(function, net)])
        self.gate_of = {}
        self.observers = []  # (flop, input nets, function, rank)
        self.observer_of = {}
        flat = model.flat
        low = model.capture_low
        for index in model.ordered:
            path, cell, pins = flat.instances[index]
            cell_model = model.models[cell]
            inputs = list(cell_model.inputs)
            outputs = []
            for pin, function in cell_model.outputs.items():
                if pin not in pins:
                    continue
                if cell_model.kind == "latch":
                    functions, state = cell_model.sequential[1], cell_model.sequential[2]
                    enable = model.compile_function(functions["enable"], sorted(function_pins(functions["enable"])))
                    open_ = enable(1, *[low[pins[name]] for name in sorted(function_pins(functions["enable"]))])
                    if open_ != (1, 0):
                        raise ParseError(f"latch {path} is not open before the capture pulse")
                    function = substitute(function, state[0], functions["data_in"])
                    if len(state) > 1:
                        function = substitute(function, state[1], ("not", functions["data_in"]))
                outputs.append((self.function(function, inputs), pins[pin]))
            self.gate_of[index] = len(self.gates)
            self.gates.append((index, [pins[pin] for pin in inputs], outputs))
        for flop in model.scan_flops:
            if flop.index not in model.clocked:
                continue
            function = capture_function(flop)
            inputs = list(flop.model.inputs)
            self.observer_of[flop.index] = len(self.observers)
            self.observers.append((flop, [flop.pins[pin] for pin in inputs],
                                   self.function(function, inputs), flop.position * 4096 + flop.chain))
        # Output ports are compared before the capture pulse.
        for number, (port, net) in enumerate(sorted(flat.outputs.items())):
            if net in model.drivers:
                self.observers.append((Port(port), [net], self.function(("pin", "A"), ["A"]), (1 << 30) + number))
        driven = {net for _, _, outputs in self.gates for _, net in outputs}
        self.sources = [net for net in range(len(flat.net_names)) if net not in driven]

    def function(self, function, pins):
        key = (repr(function), tuple(pins))
        if key not in self.function_index:
            self.function_index[key] = len(self.functions)
            self.functions.append((len(pins), instructions(function, pins)))
        return self.function_index[key]

    def write(self, path, words, faults):
        """words: (mask, values of every net) for each group of 64 patterns."""
        if getattr(self, "structure", None) is None or self.structure[0] != len(self.functions):
            chunks = [b"FSIM0001", struct.pack("<i", len(self.model.flat.net_names))]
            chunks.append(struct.pack("<i", len(self.functions)))
            for inputs, code in self.functions:
                chunks.append(struct.pack("<ii", inputs, len(code)))
                chunks.append(struct.pack(f"<{3 * len(code)}i", *[number for step in code for number in step]))
            chunks.append(struct.pack("<i", len(self.gates)))
            for _, inputs, outputs in self.gates:
                chunks.append(struct.pack(f"<ii{len(inputs)}i", len(inputs), len(outputs), *inputs))
                chunks.append(struct.pack(f"<{2 * len(outputs)}i", *[number for output in outputs for number in output]))
            chunks.append(struct.pack("<i", len(self.observers)))
            for _, inputs, function, rank in self.observers:
                chunks.append(struct.pack(f"<i{len(inputs)}iii", len(inputs), *inputs, function, rank))
            chunks.append(struct.pack(f"<i{len(self.sources)}i", len(self.sources), *self.sources))
            # The shift check adds functions, so the cached part is kept with their count.
            self.structure = (len(self.functions), b"".join(chunks))
        chunks = [self.structure[1], struct.pack("<i", len(words))]
        for mask, values in words:
            chunks.append(struct.pack("<Q", mask))
            flat = []
            for net in self.sources:
                flat += values[net]
            chunks.append(struct.pack(f"<{len(flat)}Q", *flat))
        chunks.append(struct.pack("<i", len(faults)))
        chunks.append(struct.pack(f"<{4 * len(faults)}i", *[number for fault in faults for number in fault]))
        chunks.append(struct.pack("<i", 0x600D))
        with open(path, "wb") as handle:
            handle.write(b"".join(chunks))


def source_words(model, patterns, randomize=(), seed=0):
    """Source values of each group of 64 capture patterns; randomized nets get random known values."""
    generator = random.Random(seed)
    words = []
    for start in range(0, len(patterns), WORD):
        batch = patterns[start:start + WORD]
        loads, free, mask = pack(batch, model)
        values = model.source_values(loads, free, mask)
        for net in randomize:
            ones = generator.getrandbits(WORD) & mask
            values[net] = (ones, mask & ~ones)
        words.append((mask, values))
    return words


def run_engine(engine, words, faults, folder, executable, name, threads):
    """Runs the engine; returns each fault's (detected pattern, observer, first differing pattern, observer)
    and the good captured values of every observer in each word."""
    model_path = os.path.join(folder, f"{name}.model")
    results_path = os.path.join(folder, f"{name}.results")
    good_path = os.path.join(folder, f"{name}.good")
    engine.write(model_path, words, faults)
    started = time.time()
    result = subprocess.run([executable, "capture", model_path, results_path, good_path, str(threads)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise ParseError(f"fault simulator failed ({result.returncode}): {result.stderr.strip()}")
    with open(results_path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != f"end {len(faults)}":
        raise ParseError(f"fault simulator results in {results_path} are incomplete")
    outcomes = [tuple(int(field) for field in line.split()) for line in lines[:-1]]
    with open(good_path, "rb") as handle:
        data = handle.read()
    count = len(engine.observers)
    if len(data) != 16 * count * len(words):
        raise ParseError(f"good values in {good_path} have {len(data)} bytes, expected {16 * count * len(words)}")
    numbers = struct.unpack(f"<{2 * count * len(words)}Q", data)
    good = [[(numbers[2 * (word * count + index)], numbers[2 * (word * count + index) + 1]) for index in range(count)]
            for word in range(len(words))]
    os.remove(model_path)
    return outcomes, good, time.time() - started


def shift_check(model, engine, enables, flush, executable, folder, threads):
    """Shifts the flush pattern with each fault's scan enables; returns (cycle, chain, bit) of the first
    differing bit of each, or None."""
    flops = [flop for chain in model.chains for flop in chain["flops"]]
    number_of = {flop.index: number for number, flop in enumerate(flops)}
    free = {port: constant(int(SHIFT_INPUTS), 1) for port in free_inputs(model)}
    values = model.base_values(1, "shift", free)
    for flop in model.other_flops:
        model.put_outputs(values, flop, model.forced_state(flop, 1), 1)
    longest = max(len(chain["flops"]) for chain in model.chains)
    chunks = [b"FSIM0002", struct.pack("<i", len(model.flat.net_names)), struct.pack("<i", len(engine.functions))]
    functions = list(engine.functions)
    for inputs, code in functions:
        chunks.append(struct.pack("<ii", inputs, len(code)))
        chunks.append(struct.pack(f"<{3 * len(code)}i", *[number for step in code for number in step]))
    chunks.append(struct.pack("<i", len(engine.gates)))
    for _, inputs, outputs in engine.gates:
        chunks.append(struct.pack(f"<ii{len(inputs)}i", len(inputs), len(outputs), *inputs))
        chunks.append(struct.pack(f"<{2 * len(outputs)}i", *[number for output in outputs for number in output]))
    chunks.append(struct.pack("<i", len(flops)))
    inversions = {}
    for flop in flops:
        inputs = list(flop.model.inputs)
        function = engine.function(capture_function(flop), inputs)
        if function >= len(functions):
            raise ParseError(f"flop {flop.path} has a function that the capture model lacks")
        chunks.append(struct.pack(f"<i{len(inputs)}iiiii", len(inputs), *[flop.pins[pin] for pin in inputs], function,
                                  inputs.index("SE"), inputs.index("SI"), flop.pins[CHAIN_OUTPUT]))
        if flop.model.name not in inversions:
            evaluate = model.compile_function(capture_function(flop), inputs)
            result = evaluate(1, *[constant(1, 1) if pin == "SE" else constant(0, 1) if pin == "SI" else UNKNOWN
                                   for pin in inputs])
            if not known(result, 1):
                raise ParseError(f"{flop.model.name} does not shift a known value")
            inversions[flop.model.name] = result[0] & 1
    driven = {net for _, _, outputs in engine.gates for _, net in outputs}
    sources = [net for net in range(len(model.flat.net_names)) if net not in driven]
    chunks.append(struct.pack(f"<i{len(sources)}i", len(sources), *sources))
    chunks.append(struct.pack(f"<{2 * len(sources)}Q", *[bit for net in sources for bit in values[net]]))
    chunks.append(struct.pack("<ii", longest, len(model.chains)))
    for chain in model.chains:
        chunks.append(struct.pack("<i", len(chain["flops"])))
        for flop in chain["flops"]:
            chunks.append(struct.pack("<iii", number_of[flop.index], flop.polarity,
                                      flop.polarity ^ inversions[flop.model.name]))
        load = flush["load"][chain["index"]]
        chunks.append(("0" * (longest - len(load)) + load).encode())
    chunks.append(struct.pack("<i", len(enables)))
    for entries in enables:
        chunks.append(struct.pack(f"<i{2 * len(entries)}i", len(entries),
                                  *[number for flop, value in entries for number in (number_of[flop], value)]))
    chunks.append(struct.pack("<i", 0x600D))
    model_path = os.path.join(folder, f"{model.level}_shift.model")
    results_path = os.path.join(folder, f"{model.level}_shift.results")
    with open(model_path, "wb") as handle:
        handle.write(b"".join(chunks))
    result = subprocess.run([executable, "shift", model_path, results_path, str(threads)], capture_output=True,
                            text=True)
    if result.returncode != 0:
        raise ParseError(f"fault simulator failed in shift mode ({result.returncode}): {result.stderr.strip()}")
    with open(results_path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != f"end {len(enables)}":
        raise ParseError(f"shift results in {results_path} are incomplete")
    os.remove(model_path)
    outcomes = []
    for line in lines[:-1]:
        cycle, chain, bit = (int(field) for field in line.split())
        outcomes.append((cycle, chain, bit) if cycle >= 0 else None)
    return outcomes


def feedback_proof(model, flop, patterns):
    """For a flop whose scan enable is stuck at 0: if its data input copies a flop further down its own
    chain, d places on, the flop never takes its scan input again, and every bit that leaves the chain
    then repeats, inverted or not, d + 1 bits later. A flush whose unload breaks that rule detects the
    fault from any state. Returns (flush pattern, chain, None) or None."""
    chain = model.chains[flop.chain]["flops"]
    data = flop.pins["D"]
    cells = fan_in(model, [data])
    sources = set()
    for index in cells:
        path, cell, pins = model.flat.instances[index]
        for pin in model.models[cell].inputs:
            driver = model.drivers[pins[pin]]
            if driver[0] not in ("comb", "latch"):
                sources.add(pins[pin])
    if not cells:
        sources.add(data)
    free = {port: constant(int(SHIFT_INPUTS), 1) for port in free_inputs(model)}
    base = model.base_values(1, "shift", free)
    for other in model.other_flops:
        model.put_outputs(base, other, model.forced_state(other, 1), 1)
    outputs = {flop.pins[CHAIN_OUTPUT]: flop for flop in chain}
    varying = [net for net in sources if net in outputs or not known(base[net], 1)]
    if len(varying) != 1 or varying[0] not in outputs:
        return None
    source = outputs[varying[0]]
    distance = chain.index(source) - chain.index(flop)
    if distance <= 0:
        return None
    capture = model.compile_function(capture_function(flop), list(flop.model.inputs))
    relation = set()
    for norm in (0, 1):
        values = _Overlay(base, {varying[0]: constant(norm ^ source.polarity, 1)})
        computed = {}
        view = _Overlay(values, computed)
        for step in model.steps:
            if step[0] == "comb" and model.drivers[step[2]][1] in cells:
                computed[step[2]] = step[1](1, *[view[net] for net in step[3]])
        inputs = [constant(0, 1) if pin == "SE" else view[flop.pins[pin]] if pin != "SI" else UNKNOWN
                  for pin in flop.model.inputs]
        result = capture(1, *inputs)
        if not known(result, 1):
            return None
        relation.add((result[0] & 1) ^ flop.polarity ^ norm)
    if len(relation) != 1:
        return None
    flip = relation.pop()
    for number, pattern in enumerate(patterns):
        if not pattern.get("flush"):
            continue
        bits = [int(bit) for bit in pattern["load"][flop.chain]]
        if any(bits[k + distance + 1] != bits[k] ^ flip for k in range(len(bits) - distance - 1)):
            return (number, flop.chain, None)
    return None


def capture_function(flop):
    """A scan flop's output after a clock edge, as a function of its input pins."""
    functions = flop.functions
    state = functions["next_state"]
    if "preset" in functions:
        state = ("or", functions["preset"], state)
    if "clear" in functions:
        state = ("and", ("not", functions["clear"]), state)
    output = flop.model.outputs[CHAIN_OUTPUT]
    if len(flop.state) > 1:
        output = substitute(output, flop.state[1], ("not", ("pin", flop.state[0])))
    return substitute(output, flop.state[0], state)


# FAULTS
class Faults:
    """Stuck-at faults on the pins of a level's own cells, collapsed by equivalence."""

    def __init__(self, model):
        self.model = model
        flat = model.flat
        self.scope = [index for index, (path, cell, pins) in enumerate(flat.instances)
                      if (model.level == TILE or SEPARATOR not in path) and model.cells[index] != "macro"]
        self.ids = {}
        self.sites = []
        for index in self.scope:
            path, cell, pins = flat.instances[index]
            cell_model = model.models[cell]
            for pin in list(cell_model.inputs) + list(cell_model.outputs):
                if pin in pins:
                    for value in (0, 1):
                        self.ids[(index, pin, value)] = len(self.sites)
                        self.sites.append((index, pin, value))
        self.parent = list(range(len(self.sites)))
        self.collapse()
        members = defaultdict(list)
        for number in range(len(self.sites)):
            members[self.find(number)].append(number)
        self.classes = list(members.values())

    def find(self, number):
        while self.parent[number] != number:
            self.parent[number] = self.parent[self.parent[number]]
            number = self.parent[number]
        return number

    def join(self, first, second):
        if first in self.ids and second in self.ids:
            a, b = self.find(self.ids[first]), self.find(self.ids[second])
            if a != b:
                self.parent[max(a, b)] = min(a, b)

    def collapse(self):
        model = self.model
        flat = model.flat
        outputs = set(flat.outputs.values())
        # A net with one reader: its driver's output and the reader's pin are one line.
        for net, readers in model.readers.items():
            driver = model.drivers.get(net)
            if len(readers) != 1 or net in outputs or driver is None or driver[0] not in ("comb", "latch", "ff"):
                continue
            reader, pin = readers[0]
            for value in (0, 1):
                self.join((driver[1], driver[2], value), (reader, pin, value))
        # A controlling value on an input fixes the output of a one-output cell.
        forcing = {}
        for index in self.scope:
            path, cell, pins = flat.instances[index]
            cell_model = model.models[cell]
            if cell_model.kind != "comb" or len(cell_model.outputs) != 1:
                continue
            (output, function), = cell_model.outputs.items()
            if output not in pins:
                continue
            if cell not in forcing:
                forcing[cell] = []
                used = sorted(function_pins(function))
                evaluate = model.compile_function(function, used)
                for pin in used:
                    for value in (0, 1):
                        result = evaluate(1, *[constant(value, 1) if name == pin else UNKNOWN for name in used])
                        if known(result, 1):
                            forcing[cell].append((pin, value, result[0] & 1))
            for pin, value, result in forcing[cell]:
                self.join((index, pin, value), (index, output, result))

    def name(self, number):
        index, pin, value = self.sites[number]
        return f"{self.model.flat.instances[index][0]}/{pin}", value


# STRUCTURE
def fan_in(model, nets):
    """Instances in the comb and latch fan-in of nets, stopping at flops, macros and ports."""
    found = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = model.drivers.get(net)
        if driver is None or driver[0] not in ("comb", "latch"):
            continue
        index = driver[1]
        if index in found:
            continue
        found.add(index)
        path, cell, pins = model.flat.instances[index]
        pending += [pins[pin] for pin in model.models[cell].inputs]
    return found


def structure(model):
    """Shift-path pins, clock-network cells and scan-enable cells of the level."""
    flat = model.flat
    index_of = {path: index for index, (path, _, _) in enumerate(flat.instances)}
    shift_path = {}  # (instance, pin): chain
    for chain in model.chains:
        for name in chain["path"]:
            index = index_of[name]
            for pin in flat.instances[index][2]:
                shift_path[(index, pin)] = chain["index"]
        for element in chain["elements"]:
            index = index_of[element.path]
            for pin in (("D", "Q") if element.kind == "latch" else ("SI", CHAIN_OUTPUT)):
                shift_path[(index, pin)] = chain["index"]
    clock_pins = set()
    clock_nets = []
    enable_nets = []
    for index, (path, cell, pins) in enumerate(flat.instances):
        cell_model = model.models.get(cell)
        if cell_model is None or not cell_model.sequential:
            continue
        functions = cell_model.sequential[1]
        for name in ("clocked_on", "enable"):
            if name in functions:
                for pin in function_pins(functions[name]):
                    clock_pins.add((index, pin))
                    clock_nets.append(pins[pin])
    for flop in model.scan_flops:
        enable_nets.append(flop.pins["SE"])
    return shift_path, clock_pins, fan_in(model, clock_nets), fan_in(model, enable_nets)


# CLOCK FAULTS
class ClockCheck:
    """Whether a fault in the clock network stops the shift clock of a chain flop."""

    def __init__(self, model):
        self.model = model
        self.steps = defaultdict(list)
        for step in model.steps:
            self.steps[step[1] if step[0] == "latch" else model.drivers[step[2]][1]].append(step)
        self.baselines = {}
        for mode in ("shift", "capture"):
            latches = {}
            phases = []
            for level in (0, 1):
                values = model.base_values(1, mode)
                for port in model.config["clocks"]:
                    values[model.flat.inputs[port]] = constant(level, 1)
                for flop in model.flops:
                    if flop.kind == "ff":
                        model.put_outputs(values, flop, model.forced_state(flop, 1), 1)
                model.evaluate(values, 1, latches)
                phases.append((values, dict(latches)))
            self.baselines[mode] = phases
        self.clock_readers = defaultdict(list)
        for flop in model.flops:
            clock = "clocked_on" if flop.kind == "ff" else "enable"
            for pin in function_pins(flop.functions[clock]):
                self.clock_readers[flop.pins[pin]].append(flop)

    def phase(self, mode, level, site, stuck, held_changes):
        """Changed net values and latch states of one phase under a fault."""
        model = self.model
        base, base_latches = self.baselines[mode][level]
        changed = {}
        latches = dict(base_latches)
        latches.update(held_changes)
        queue = []
        queued = set()

        def schedule(net):
            for reader, _ in model.readers.get(net, ()):
                if reader in model.rank and reader not in queued:
                    queued.add(reader)
                    heapq.heappush(queue, (model.rank[reader], reader))

        index, pin = site
        cell_model = model.models[model.flat.instances[index][1]]
        forced_net = None
        if pin in cell_model.outputs:
            forced_net = model.flat.instances[index][2][pin]
            if base[forced_net] != constant(stuck, 1):
                changed[forced_net] = constant(stuck, 1)
                schedule(forced_net)
        elif index in model.rank:
            queued.add(index)
            heapq.heappush(queue, (model.rank[index], index))
        for latch in held_changes:
            if latch not in queued:
                queued.add(latch)
                heapq.heappush(queue, (model.rank[latch], latch))
        values = _Overlay(base, changed)
        while queue:
            _, instance = heapq.heappop(queue)
            pins = model.flat.instances[instance][2]
            override = {pins[pin]: constant(stuck, 1)} if instance == index and pin not in cell_model.outputs else {}
            view = _Overlay(values, override) if override else values
            outputs = {}
            for step in self.steps[instance]:
                if step[0] == "comb":
                    outputs[step[2]] = step[1](1, *[view[net] for net in step[3]])
                else:
                    _, _, enable, enable_nets, data, data_nets, latch_outputs = step
                    open_ = enable(1, *[view[net] for net in enable_nets])
                    new = data(1, *[view[net] for net in data_nets])
                    held = latches.get(instance, UNKNOWN)
                    state = ((open_[0] & new[0]) | (open_[1] & held[0]) | (new[0] & held[0]),
                             (open_[0] & new[1]) | (open_[1] & held[1]) | (new[1] & held[1]))
                    latches[instance] = state
                    for net, function, nets in latch_outputs:
                        outputs[net] = function(1, state, *[view[other] for other in nets])
            for net, value in outputs.items():
                if net == forced_net:
                    continue
                if value != values[net]:
                    changed[net] = value
                    schedule(net)
        return changed, latches

    def edges(self, mode, site, stuck):
        """Flops whose clock edge changes under the fault: {flop index: (before, after)}."""
        model = self.model
        low_changed, low_latches = self.phase(mode, 0, site, stuck, {})
        base_low_latches = self.baselines[mode][0][1]
        held = {latch: state for latch, state in low_latches.items() if base_low_latches.get(latch) != state}
        high_changed, _ = self.phase(mode, 1, site, stuck, held)
        index, pin = site
        touched = set()
        for net in list(low_changed) + list(high_changed):
            touched.update(flop.index for flop in self.clock_readers.get(net, ()))
        if model.flat.instances[index][0] in model.flop_by_path:
            touched.add(model.flop_by_path[model.flat.instances[index][0]].index)
        result = {}
        for flop_index in touched:
            flop = model.flops[flop_index]
            clock = "clocked_on" if flop.kind == "ff" else "enable"
            phases = []
            for level, changed in ((0, low_changed), (1, high_changed)):
                base = self.baselines[mode][level][0]
                view = _Overlay(base, changed)
                if flop.path == model.flat.instances[index][0] and pin not in flop.model.outputs:
                    view = _Overlay(view, {flop.pins[pin]: constant(stuck, 1)})
                phases.append(model.flop_function(flop, clock, view, 1))
            result[flop_index] = tuple(phases)
        return result

    def classify(self, site, stuck):
        """"clock" if a chain flop surely loses its shift edge, "timing" if a lockup latch only stays open,
        "none" if no clock changes in either mode, else None."""
        model = self.model
        changed = False
        for mode in ("shift", "capture"):
            for flop_index, (before, after) in self.edges(mode, site, stuck).items():
                flop = model.flops[flop_index]
                base = model.captures[mode][flop_index]
                if (before, after) == (constant(base[0], 1), constant(base[1], 1)):
                    continue
                changed = True
                if mode != "shift" or flop.chain is None:
                    continue
                if flop.kind == "ff" and known(before, 1) and known(after, 1) and (before[0], after[0]) != (0, 1):
                    return "clock"
                if flop.kind == "latch" and before == (0, 1) and after == (0, 1):
                    return "clock"
                if flop.kind == "latch" and before == (1, 0) and after == (1, 0) and len(self.edges(mode, site, stuck)) == 1:
                    return "timing"
        return None if changed else "none"


class _Overlay:
    """A list of values with some entries replaced."""

    def __init__(self, base, changes):
        self.base = base
        self.changes = changes

    def __getitem__(self, net):
        return self.changes[net] if net in self.changes else self.base[net]


# UNDETECTED FAULTS
def exact_sensitivity(model, cell, pin, context, cache):
    """Whether some values of a cell's free inputs let pin change one of its outputs (or next state),
    with the other pins held at the known values in context."""
    key = (cell, pin, context)
    if key in cache:
        return cache[key]
    cell_model = model.models[cell]
    functions = list(cell_model.outputs.values())
    if cell_model.sequential:
        functions = [cell_model.sequential[1][name] for name in ("next_state", "data_in", "clear", "preset")
                     if name in cell_model.sequential[1]]
    fixed = dict(context)
    sensitive = False
    for function in functions:
        used = sorted(function_pins(function))
        if pin not in used:
            continue
        free = [name for name in used if name != pin and name not in fixed]
        evaluate = model.compile_function(function, used)
        mask = (1 << (1 << len(free))) - 1
        columns = {}
        for position, name in enumerate(free):
            ones = 0
            for row in range(1 << len(free)):
                if row >> position & 1:
                    ones |= 1 << row
            columns[name] = (ones, mask & ~ones)
        results = []
        for value in (0, 1):
            arguments = []
            for name in used:
                if name == pin:
                    arguments.append(constant(value, mask))
                elif name in fixed:
                    arguments.append(constant(fixed[name], mask))
                else:
                    arguments.append(columns[name])
            results.append(evaluate(mask, *arguments))
        if results[0] != results[1]:
            sensitive = True
            break
    cache[key] = sensitive
    return sensitive


def observability(model, engine, tied, macros=False):
    """Nets from which a change can reach a scanned flop's capture (or a macro input, if asked); with tied
    values, past the constants."""
    observed = set()
    if macros:
        observed.update(net for net, readers in model.readers.items()
                        if any(model.cells[reader] == "macro" for reader, _ in readers))
    cache = {}
    flat = model.flat

    def context(pins, cell):
        if tied is None:
            return ()
        return tuple(sorted((pin, tied[pins[pin]][0] & 1) for pin in model.models[cell].inputs
                            if known(tied[pins[pin]], 1)))

    sensitive_pins = set()
    for flop, inputs, _, _ in engine.observers:
        if isinstance(flop, Port):
            observed.add(inputs[0])
            continue
        path, cell, pins = flat.instances[model.flat_index[flop.path]]
        for pin in model.models[cell].inputs:
            if exact_sensitivity(model, cell, pin, context(pins, cell), cache):
                observed.add(pins[pin])
                sensitive_pins.add((model.flat_index[flop.path], pin))
    for index in reversed(model.ordered):
        path, cell, pins = flat.instances[index]
        cell_model = model.models[cell]
        if not any(pins.get(pin) in observed for pin in cell_model.outputs):
            continue
        for pin in cell_model.inputs:
            if exact_sensitivity(model, cell, pin, context(pins, cell), cache):
                observed.add(pins[pin])
                sensitive_pins.add((index, pin))
    return observed, sensitive_pins


def tied_values(model):
    """Net values that the held ports, tie cells and the state outside the chains fix in capture."""
    values = model.base_values(1, "capture")
    for flop in model.other_flops:
        model.put_outputs(values, flop, model.forced_state(flop, 1), 1)
    return model.evaluate(values, 1, {})


def decide_structure(model, faults, engine, patterns):
    """Faults decided before any capture: on the shift path, stopping a shift clock, or only into flops
    that capture never observes. Returns the status of each class, None where undecided."""
    flat = model.flat
    shift_path, clock_pins, clock_cone, _ = structure(model)
    status = [None] * len(faults.classes)
    clock_check = None
    flop_paths = model.flop_by_path
    observer_flops = {flop.index for flop, _, _, _ in engine.observers if not isinstance(flop, Port)}
    # A stuck shift path turns every bit that leaves its chain in a flush into
    # one value, which the flushes show if they hold both values there.
    both = {chain["index"] for chain in model.chains
            if {bit for pattern in patterns if pattern.get("flush") for bit in pattern["load"][chain["index"]]}
            == {"0", "1"}}
    for number, members in enumerate(faults.classes):
        sites = [faults.sites[member] for member in members]
        if any(shift_path.get((index, pin)) in both for index, pin, _ in sites):
            status[number] = "chain"
            continue
        clocked = [(index, pin, value) for index, pin, value in sites
                   if index in clock_cone or (index, pin) in clock_pins]
        if clocked:
            clock_check = clock_check or ClockCheck(model)
            index, pin, value = clocked[0]
            verdict = clock_check.classify((index, pin), value)
            if verdict in ("clock", "timing"):
                status[number] = verdict
                continue
        outside = False
        for index, pin, value in sites:
            flop = flop_paths.get(flat.instances[index][0])
            if flop is not None and flop.index not in observer_flops and pin in flop.model.inputs:
                outside = True
        if outside:
            status[number] = "outside"
    return status, clock_check


def engine_fault(model, engine, faults, members):
    """One member of a fault class in the engine's terms: (0, net), (1, gate, pin) or (2, observer, pin),
    with the stuck value; None if capture cannot see it."""
    flat = model.flat
    choices = []
    for member in members:
        index, pin, value = faults.sites[member]
        path, cell, pins = flat.instances[index]
        cell_model = model.models[cell]
        if pin in cell_model.outputs:
            choices.append((0, (0, pins[pin], 0, value)))
        elif index in engine.gate_of:
            choices.append((1, (1, engine.gate_of[index], cell_model.inputs.index(pin), value)))
        else:
            flop = model.flop_by_path.get(path)
            if flop is not None and flop.index in engine.observer_of:
                choices.append((2, (2, engine.observer_of[flop.index], cell_model.inputs.index(pin), value)))
    return min(choices)[1] if choices else None


def simulated_faults(model, faults, engine, status):
    """(class, engine fault) of every undecided class; a class that capture cannot see is marked outside."""
    simulated = []
    for number, members in enumerate(faults.classes):
        if status[number] is None:
            fault = engine_fault(model, engine, faults, members)
            if fault is None:
                status[number] = "outside"
            else:
                simulated.append((number, fault))
    return simulated


# PLACES
def clock_pins(flop):
    return function_pins(flop.functions["clocked_on" if flop.kind == "ff" else "enable"])


def asynchronous_pins(flop):
    found = set()
    for name in ("clear", "preset"):
        if name in flop.functions:
            function_pins(flop.functions[name], found)
    return found


def enclosing(path):
    """The instances around a cell in a flattened name such as u_tap.u_ack_sync.stage1_q$_DFF_P_."""
    return path.split(SEPARATOR)[-1].split("$")[0].split(".")[:-1]


def fan_in_nets(model, nets):
    """Nets in the comb and latch fan-in of nets, the nets themselves included."""
    found = list(nets)
    for index in fan_in(model, nets):
        path, cell, pins = model.flat.instances[index]
        found += [pins[pin] for pin in model.models[cell].inputs]
    return found


class Places:
    """What the fan-out of an unreachable fault reaches, and the place that this gives it."""

    def __init__(self, model):
        self.model = model
        flat = model.flat
        self.scanned = {flop.index for flop in model.scan_flops}
        self.outputs = set(flat.outputs.values())

        # Flops outside the chains on the TAP's clock
        self.tap = set()
        for flop in model.other_flops:
            nets = fan_in_nets(model, [flop.pins[pin] for pin in clock_pins(flop)])
            if any(model.drivers[net] == ("input", TAP_CLOCK) for net in nets):
                self.tap.add(flop.index)

        # Synchronizer stages, the first one without a flop of its own
        # synchronizer in its data fan-in
        self.synchronizer = {}
        members = defaultdict(set)
        for flop in model.flops:
            parts = enclosing(flop.path)
            for depth in range(len(parts), 0, -1):
                if parts[depth - 1].endswith(SYNCHRONIZER_SUFFIX):
                    self.synchronizer[flop.index] = ".".join(parts[:depth])
                    members[self.synchronizer[flop.index]].add(flop.index)
                    break
        self.first = set()
        for flop in model.other_flops:
            if flop.index not in self.synchronizer or flop.kind != "ff":
                continue
            control = clock_pins(flop) | asynchronous_pins(flop)
            nets = fan_in_nets(model, [flop.pins[pin] for pin in flop.model.inputs if pin not in control])
            sources = {model.flop_by_path[flat.instances[model.drivers[net][1]][0]].index for net in nets
                       if model.drivers[net][0] == "ff"}
            if not sources & members[self.synchronizer[flop.index]]:
                self.first.add(flop.index)

    def sink(self, flop, pin):
        """(category, clock pin or not, instance named) of a flop or latch pin that a fault reaches."""
        clock = pin in clock_pins(flop)
        if flop.kind != "ff":
            return ("latch", clock, None)
        if flop.index in self.scanned:
            return ("scanned", clock, None)
        if flop.index in self.first and not clock and pin not in asynchronous_pins(flop):
            return ("first_stage", clock, self.synchronizer[flop.index])
        if flop.index in self.tap:
            return ("tap", clock, ".".join(enclosing(flop.path)[:1]) or flop.path)
        if flop.index in self.synchronizer:
            return ("synchronizer", clock, self.synchronizer[flop.index])
        return ("outside", clock, ".".join(enclosing(flop.path)[:1]) or flop.path)

    def sinks(self, index, pin):
        """Flop, latch, register-file and output pins in the comb fan-out of one fault site."""
        model = self.model
        flat = model.flat
        path, cell, pins = flat.instances[index]
        cell_model = model.models[cell]
        flop = model.flop_by_path.get(path)
        if pin not in cell_model.outputs and flop is not None and (flop.kind == "ff" or pin in clock_pins(flop)):
            return {self.sink(flop, pin)}
        pending = [pins[pin]] if pin in cell_model.outputs else \
            [pins[name] for name in cell_model.outputs if name in pins]
        found = set()
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.add(("port", False, None))
            for reader, reader_pin in model.readers.get(net, ()):
                if model.cells[reader] == "macro":
                    found.add(("macro", False, None))
                    continue
                reader_path, reader_cell, reader_pins = flat.instances[reader]
                flop = model.flop_by_path.get(reader_path)
                if flop is not None and (flop.kind == "ff" or reader_pin in clock_pins(flop)):
                    found.add(self.sink(flop, reader_pin))
                    continue
                pending += [reader_pins[name] for name in model.models[reader_cell].outputs if name in reader_pins]
        return found

    def place(self, found):
        categories = {category for category, _, _ in found}
        if not found:
            return "nothing"
        for name in ("first_stage", "tap", "synchronizer", "outside"):
            if categories == {name}:
                return name
        if all(clock or category == "macro" for category, clock, _ in found):
            return "clock"
        return "other"


def unreached_places(model, faults, status):
    """The place of every unreachable fault class, and for each place the instances or cell pins that it
    names with their counts."""
    places = Places(model)
    result = {}
    named = defaultdict(Counter)
    for number, value in enumerate(status):
        if value not in UNREACHED:
            continue
        found = set()
        for member in faults.classes[number]:
            index, pin, _ = faults.sites[member]
            found |= places.sinks(index, pin)
        result[number] = places.place(found)
        if result[number] == "nothing":
            index, pin, _ = faults.sites[faults.classes[number][0]]
            named["nothing"][f"{model.flat.instances[index][1]}/{pin}"] += 1
        else:
            for name in {name for category, _, name in found if name and category == result[number]}:
                named[result[number]][name] += 1
    return result, named


# COVERAGE
def coverage(model, patterns, executable, folder, threads, log=print, solver=None):
    """Classifies every collapsed fault of the level for the capture patterns (flush first in patterns)."""
    started = time.time()
    faults = Faults(model)
    engine = Engine(model)
    flat = model.flat
    model.flat_index = {path: index for index, (path, _, _) in enumerate(flat.instances)}
    enable_cone = structure(model)[3]
    capture_patterns = [pattern for pattern in patterns if not pattern.get("flush")]
    capture_numbers = [number for number, pattern in enumerate(patterns) if not pattern.get("flush")]
    if not any(pattern.get("flush") for pattern in patterns):
        raise ParseError("the patterns have no flush pattern")
    log(f"NOTE {model.level}: {len(faults.sites)} stuck-at faults on {len(faults.scope)} cells, "
        f"{len(faults.classes)} after collapsing")

    status, clock_check = decide_structure(model, faults, engine, patterns)
    detail = [None] * len(faults.classes)
    log(f"NOTE {model.level}: {sum(1 for value in status if value is not None)} faults decided from the structure "
        f"in {time.time() - started:.0f} s")

    # Capture patterns in the engine
    simulated = simulated_faults(model, faults, engine, status)
    words = source_words(model, capture_patterns)
    outcomes, good, seconds = run_engine(engine, words, [fault for _, fault in simulated], folder, executable,
                                         model.level, threads)
    log(f"NOTE {model.level}: {len(simulated)} faults simulated over {len(capture_patterns)} capture patterns "
        f"in {seconds:.0f} s")
    check_good_machine(model, engine, capture_patterns, good)
    first = {}
    for (number, _), outcome in zip(simulated, outcomes):
        detected, observer, differed, differed_observer = outcome
        if detected >= 0:
            status[number] = "capture"
            detail[number] = (capture_numbers[detected], engine.observers[observer][0],
                              capture_numbers[differed], engine.observers[differed_observer][0])
        else:
            detail[number] = (None, None, capture_numbers[differed] if differed >= 0 else None,
                              engine.observers[differed_observer][0] if differed >= 0 else None)
        first[number] = detected
    model.first_detection = first

    # Scan enable faults in the flush pattern
    clock_check = clock_check or ClockCheck(model)
    enable_pins = {model.flat_index[flop.path]: flop for flop in model.scan_flops}
    enable_readers = defaultdict(list)
    for chain in model.chains:
        for flop in chain["flops"]:
            enable_readers[flop.pins["SE"]].append(flop)
    shifted = []
    for number, members in enumerate(faults.classes):
        if status[number] is not None:
            continue
        for member in members:
            index, pin, value = faults.sites[member]
            if index not in enable_cone and not (index in enable_pins and pin == "SE"):
                continue
            if index in enable_pins and pin == "SE":
                entries = [(enable_pins[index].index, 2 if value else 0)] if value == 0 else []
            else:
                changed, _ = clock_check.phase("shift", 0, (index, pin), value, {})
                entries = [(flop.index, 0 if changed[net] == (0, 1) else 2) for net in changed
                           if changed[net] != (1, 0) for flop in enable_readers.get(net, ())]
            if entries:
                shifted.append((number, entries))
                break
    for flush_number, flush in enumerate(patterns):
        shifted = [(number, entries) for number, entries in shifted if status[number] is None]
        if not flush.get("flush") or not shifted:
            continue
        started_shift = time.time()
        outcomes = shift_check(model, engine, [entries for _, entries in shifted], flush, executable, folder, threads)
        for (number, _), outcome in zip(shifted, outcomes):
            if outcome is not None:
                status[number] = "shift"
                detail[number] = (flush_number, outcome[1], outcome[2])
        log(f"NOTE {model.level}: {len(shifted)} scan enable faults shifted through flush pattern {flush_number} "
            f"in {time.time() - started_shift:.0f} s, {sum(1 for outcome in outcomes if outcome)} detected")
    enable_faults = {number for number, _ in shifted}
    looped = 0
    for number, entries in shifted:
        if status[number] is None and len(entries) == 1 and entries[0][1] == 0:
            found = feedback_proof(model, model.flops[entries[0][0]], patterns)
            if found is not None:
                status[number] = "shift"
                detail[number] = found
                looped += 1
    if looped:
        log(f"NOTE {model.level}: {looped} more scan enable faults close a loop through their own chain, "
            f"which the flush data cannot repeat")

    # Undetected faults by cause
    left = [number for number in range(len(faults.classes)) if status[number] is None]
    tied = tied_values(model)
    structural, _ = observability(model, engine, None)
    reaching_macros, _ = observability(model, engine, None, macros=True)
    constrained, sensitive = observability(model, engine, tied)

    def site_net(index, pin):
        return flat.instances[index][2][pin]

    observer_cells = {model.flat_index[flop.path] for flop, _, _, _ in engine.observers if not isinstance(flop, Port)}
    for number in left:
        sites = [faults.sites[member] for member in faults.classes[number]]
        index, pin, value = sites[0]
        path, cell, pins = flat.instances[index]
        outputs = model.models[cell].outputs
        nets_out = [pins[name] for name in outputs if name in pins]
        if pin in outputs:
            reach = site_net(index, pin) in structural
        else:
            reach = any(net in structural for net in nets_out) or index in observer_cells
        if not reach:
            if pin in outputs:
                into_macro = site_net(index, pin) in reaching_macros
            else:
                into_macro = any(net in reaching_macros for net in nets_out)
            status[number] = "macro_input" if into_macro else "unobserved"
            continue
        if number in enable_faults:
            continue
        if any(known(tied[site_net(site_index, site_pin)], 1) and tied[site_net(site_index, site_pin)][0] & 1 == value
               for site_index, site_pin, value in sites):
            status[number] = "tied"
            continue
        if pin in outputs:
            blocked = site_net(index, pin) not in constrained
        else:
            blocked = (index, pin) not in sensitive
        if blocked:
            status[number] = "blocked"

    # Faults that known macro outputs, and then known state outside the chains, would detect
    for name, nets in (("macro", model.macro_outputs),
                       ("state", model.macro_outputs + [net for flop in model.other_flops for net in flop.outputs.values()])):
        rerun = [(number, fault) for number, fault in simulated if status[number] is None]
        if not rerun or not nets:
            continue
        words = source_words(model, capture_patterns, randomize=nets, seed=len(nets))
        outcomes, _, seconds = run_engine(engine, words, [fault for _, fault in rerun], folder, executable,
                                          f"{model.level}_{name}", threads)
        for (number, _), outcome in zip(rerun, outcomes):
            if outcome[0] >= 0:
                status[number] = name
        log(f"NOTE {model.level}: {len(rerun)} undetected faults simulated again with "
            f"{'register-file outputs' if name == 'macro' else 'the state outside the chains'} known, "
            f"in {seconds:.0f} s")
    # What is left: proven untestable, aborted, or testable and missed
    if solver is not None:
        started_proof = time.time()
        miter = Miter(model, engine, solver, os.path.join(folder, f"{model.level}.miter"))
        left = [(number, fault) for number, fault in simulated if status[number] is None]
        for number, fault in left:
            verdict, _ = miter.solve(fault)
            status[number] = {"untestable": "proven", "aborted": "aborted"}.get(verdict)
        log(f"NOTE {model.level}: {len(left)} undetected faults given to the SAT solver in "
            f"{time.time() - started_proof:.0f} s, {sum(1 for number, _ in left if status[number] == 'proven')} "
            f"proven untestable")
    for number in range(len(status)):
        if status[number] is None:
            status[number] = "undetected"
    log(f"NOTE {model.level}: coverage run took {time.time() - started:.0f} s")
    return faults, status, detail, engine


def check_good_machine(model, engine, patterns, good):
    """The engine's good captured values must equal the evaluator's, pattern for pattern."""
    for word, start in enumerate(range(0, len(patterns), WORD)):
        loads, free, mask = pack(patterns[start:start + WORD], model)
        captured, _, _ = model.capture(loads, free, mask)
        for number, (flop, _, _, _) in enumerate(engine.observers):
            if isinstance(flop, Port):
                continue
            if captured[flop.index] != good[word][number]:
                raise ParseError(f"the engine and the evaluator disagree on {flop.path} in patterns "
                                 f"{start} to {start + WORD - 1}")


def report(model, faults, status, patterns, places=None):
    counts = Counter(status)
    total = len(status)
    detected = sum(counts[name] for name in DETECTED)
    captures = sum(1 for pattern in patterns if not pattern.get("flush"))
    name = "tile" if model.level == TILE else "spine (the top's own cells)"
    lines = [f"RESULT {model.level}: {name}, {captures} capture patterns and {len(patterns) - captures} flush "
             f"patterns, {len(faults.sites)} faults, {total} collapsed"]
    for key, text in CLASSES.items():
        lines.append(f"RESULT {model.level}: {counts[key]:7d} {100 * counts[key] / total:6.2f}%  {text}")
    if places is not None:
        place, named = places
        unreached = sum(counts[key] for key in UNREACHED)
        if len(place) != unreached:
            raise ParseError(f"{len(place)} unreachable faults placed, {unreached} counted")
        lines.append(f"PLACE {model.level}: the {unreached} unreachable faults by what their fan-out reaches")
        split = Counter(place.values())
        for key, text in PLACES.items():
            if key == "nothing":
                names = ", ".join(f"{item} {count}" for item, count in named[key].most_common(4))
            else:
                names = ", ".join(sorted(named[key]))
            lines.append(f"PLACE {model.level}: {split[key]:7d} {100 * split[key] / total:6.2f}%  {text}"
                         + (f" ({names})" if names else ""))
    untestable = counts["tied"] + counts["blocked"] + counts["timing"] + counts["proven"]
    lines.append(f"RESULT {model.level}: coverage {detected} of {total} = {100 * detected / total:.2f}% "
                 f"(all faults simulated); {100 * detected / (total - untestable):.2f}% of the "
                 f"{total - untestable} testable ones")
    return lines, detected / total


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def summary(model, faults, status, places, netlist):
    """The level's counts for the macro total."""
    counts = Counter(status)
    return {"level": model.level, "netlist": netlist, "netlist_sha256": file_hash(netlist),
            "instances": len(model.flat.instances), "faults": len(faults.sites), "collapsed": len(status),
            "detected": sum(counts[name] for name in DETECTED), "classes": {key: counts[key] for key in CLASSES},
            "places": {key: Counter(places[0].values())[key] for key in PLACES}}


def macro_total(model, spine, tile_path, tile_netlist):
    """The macro's faults: the spine's, and the tile's once for every tile instance in the top netlist.
    Every instance is the tile netlist that the tile's figures were measured on."""
    try:
        with open(tile_path) as handle:
            tile = json.load(handle)
    except (OSError, ValueError) as error:
        raise ParseError(f"no tile coverage to add: {error}")
    if tile.get("level") != TILE:
        raise ParseError(f"{tile_path} is the coverage of {tile.get('level')}, not of {TILE}")
    if tile.get("netlist_sha256") != file_hash(tile_netlist):
        raise ParseError(f"{tile_path} was measured on another tile netlist than {tile_netlist}")
    sizes = Counter(path.split(SEPARATOR)[0] for path, _, _ in model.flat.instances if SEPARATOR in path)
    if not sizes:
        raise ParseError("the top netlist has no tile instance")
    wrong = sorted(name for name, size in sizes.items() if size != tile["instances"])
    if wrong:
        raise ParseError(f"tile instance {wrong[0]} has {sizes[wrong[0]]} cells, the tile netlist {tile['instances']}")
    tiles = len(sizes)
    total = tiles * tile["collapsed"] + spine["collapsed"]
    detected = tiles * tile["detected"] + spine["detected"]
    line = (f"RESULT macro: {tiles} tiles of {tile['collapsed']} and the spine's {spine['collapsed']} collapsed "
            f"faults, {total} in all; detected {tiles} x {tile['detected']} + {spine['detected']} = {detected}, "
            f"coverage {100 * detected / total:.2f}%")
    return line, {"tiles": tiles, "collapsed": total, "detected": detected}


def place(pattern, observer):
    if isinstance(observer, Port):
        return {"pattern": pattern, "output": observer.path}
    return {"pattern": pattern, "chain": observer.chain, "bit": observer.position}


def samples(model, faults, status, detail, patterns, count, seed):
    """A seeded choice of faults, detected and not, with the pattern and chain bit where each first differs."""
    generator = random.Random(seed)
    flat = model.flat
    chosen = []
    by_class = defaultdict(list)
    for number, value in enumerate(status):
        by_class[value].append(number)
    quota = {"capture": count // 2, "chain": count // 8, "clock": count // 16}
    quota["undetected"] = count - sum(quota.values())
    def chain_site(number):
        for member in faults.classes[number]:
            site = faults.sites[member]
            flop = model.flop_by_path.get(flat.instances[site[0]][0])
            if flop is not None and flop.chain is not None and site[1] in ("SI", "D", "Q", CHAIN_OUTPUT):
                return site
        return None

    for key, wanted in quota.items():
        pool = by_class.get(key, [])
        if key == "chain":
            pool = [number for number in pool if chain_site(number)]
        if key == "undetected":
            pool = [number for number in range(len(status)) if status[number] not in DETECTED]
        chosen += generator.sample(pool, min(wanted, len(pool)))
    flushes = [number for number, pattern in enumerate(patterns) if pattern.get("flush")]
    entries = []
    for number in chosen:
        members = faults.classes[number]
        index, pin, value = faults.sites[members[0]]
        if status[number] == "chain":
            index, pin, value = chain_site(number)
        cell_model = model.models[flat.instances[index][1]]
        entry = {"pin": f"{flat.instances[index][0]}{SEPARATOR}{pin}", "stuck": value, "class": status[number],
                 "site": "whole net" if pin in cell_model.outputs else "this input alone",
                 "equivalent": len(members)}
        if status[number] == "capture":
            pattern, flop, differed, differed_flop = detail[number]
            entry.update(place(pattern, flop))
            if (differed, differed_flop) != (pattern, flop):
                entry["first_difference"] = dict(place(differed, differed_flop), faulty="X")
        elif status[number] == "chain":
            flop = model.flop_by_path.get(flat.instances[index][0])
            polarity = flop.polarity
            if pin in ("SI", "D") and flop.kind == "ff":
                polarity ^= 1
            # Every bit then leaves the chain as the same value.
            for flush in flushes:
                load = patterns[flush]["load"][flop.chain]
                bit = next((position for position, character in enumerate(load)
                            if int(character) != value ^ polarity), None)
                if bit is not None:
                    entry.update({"pattern": flush, "chain": flop.chain, "bit": bit})
                    break
        elif status[number] == "clock":
            entry.update({"pattern": flushes[0], "note": "a flop on the fault's clock never shifts, so its "
                                                         "chain unloads unknown or constant bits"})
        else:
            entry["pattern"] = "undetected"
            differed = detail[number][2] if detail[number] else None
            if differed is not None:
                entry["first_difference"] = dict(place(differed, detail[number][3]), faulty="X")
        entries.append(entry)
    return entries


def main():
    parser = argparse.ArgumentParser(description="Stuck-at coverage of a level's final netlist by its scan patterns.")
    parser.add_argument("patterns", help="pattern file of the level")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--engine", required=True, help="the compiled fault simulator")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--samples", type=int, default=48)
    parser.add_argument("--solver", default="z3", help="SAT solver that reads DIMACS, for the faults left")
    parser.add_argument("--target", type=float, default=95.0, help="coverage in percent below which the run fails")
    parser.add_argument("--tile-coverage", help="the tile's coverage summary, to add the tiles to the top's figure")
    parser.add_argument("--output", required=True, help="folder for the report and the fault samples")
    arguments = parser.parse_args()
    try:
        with open(arguments.patterns) as handle:
            data = json.load(handle)
        level = data["level"]
        # A report of an earlier run must not stand in for this one.
        os.makedirs(arguments.output, exist_ok=True)
        for suffix in ("coverage.txt", "coverage.json"):
            if os.path.exists(os.path.join(arguments.output, f"{level}.{suffix}")):
                os.remove(os.path.join(arguments.output, f"{level}.{suffix}"))
        if arguments.tile_coverage and level == TILE:
            raise ParseError("--tile-coverage adds the tiles to the top's figure, and this is the tile")
        model = TestModel(level, arguments.tile_netlist, arguments.top_netlist)
        if os.path.realpath(data["netlist"]) != os.path.realpath(model.netlist):
            print(f"NOTE {level}: the patterns name {data['netlist']}; their chains are checked against "
                  f"{model.netlist}")
        patterns = read_patterns(model, data)
        faults, status, detail, engine = coverage(model, patterns, arguments.engine, arguments.output,
                                                  arguments.threads, solver=arguments.solver)
        places = unreached_places(model, faults, status)
        lines, share = report(model, faults, status, patterns, places)
        counts = summary(model, faults, status, places, model.netlist)
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"FAIL coverage: {error}")
        print("fault_sim: could not run")
        return 2
    entries = samples(model, faults, status, detail, patterns, arguments.samples, data["seed"])
    with open(os.path.join(arguments.output, f"{level}.fault_samples.json"), "w") as handle:
        json.dump({"generated_by": "scripts/fault_sim.py " + " ".join(sys.argv[1:]), "level": level,
                   "patterns": arguments.patterns, "hierarchy_separator": SEPARATOR,
                   "legend": LEGEND, "faults": entries}, handle, indent=1)
    for line in lines:
        print(line)
    verdict = "PASS" if 100 * share >= arguments.target else "FAIL"
    status_line = f"{verdict} {level}: coverage {100 * share:.2f}% against {arguments.target:g}%"
    failed = None
    if arguments.tile_coverage:
        try:
            line, counts["macro"] = macro_total(model, counts, arguments.tile_coverage, arguments.tile_netlist)
            lines.append(line)
            print(line)
        except (ParseError, OSError) as error:
            failed = f"FAIL macro: {error}"
    with open(os.path.join(arguments.output, f"{level}.coverage.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.output, f"{level}.coverage.json"), "w") as handle:
        json.dump(dict(counts, generated_by="scripts/fault_sim.py " + " ".join(sys.argv[1:])), handle, indent=1)
    print(status_line)
    if failed:
        print(failed)
        print("fault_sim: could not run")
        return 2
    return 0 if verdict == "PASS" else 1


def read_patterns(model, data):
    """Patterns of a pattern file, checked against the model's chains."""
    chains = {chain["index"]: chain for chain in model.chains}
    if len(data["chains"]) != len(chains):
        raise ParseError(f"pattern file has {len(data['chains'])} chains, the netlist {len(chains)}")
    for entry in data["chains"]:
        chain = chains[entry["index"]]
        if entry["cells"] != [element.path for element in chain["elements"]]:
            raise ParseError(f"chain {entry['index']} of the pattern file does not match the netlist")
    patterns = []
    for pattern in data["patterns"]:
        loads = {int(index): bits for index, bits in pattern["load"].items()}
        for index, bits in loads.items():
            if len(bits) != len(chains[index]["flops"]) or set(bits) - {"0", "1"}:
                raise ParseError(f"pattern load of chain {index} is not {len(chains[index]['flops'])} bits of 0 and 1")
        patterns.append({"flush": pattern.get("flush", False), "load": loads, "inputs": pattern.get("inputs", {}),
                         "unload": pattern["unload"]})
    return patterns


if __name__ == "__main__":
    sys.exit(main())
