import os
import random
import shutil
import subprocess
import sys
import time
from collections import deque

from netlist import ParseError
from scan_patterns import CHAIN_OUTPUT, free_inputs

# Cones past these sizes are not solved, and their faults count as aborted.
CONE_LIMIT = 40000
VARIABLE_LIMIT = 60000
SOLVER_TIMEOUT = 20
NEAREST = 16
BATCH_CLAIMS = 400

sys.setrecursionlimit(20000)


# CLAUSES
class TooLarge(Exception):
    pass


def negate(literal):
    return (not literal) if isinstance(literal, bool) else -literal


class Clauses:
    """A CNF with constant folding. A literal is True, False or a signed variable number."""

    def __init__(self):
        self.variables = 0
        self.clauses = []
        self.gates = {}

    def variable(self):
        self.variables += 1
        if self.variables > VARIABLE_LIMIT:
            raise TooLarge()
        return self.variables

    def conjunction(self, first, second):
        if first is False or second is False:
            return False
        if first is True:
            return second
        if second is True or first == second:
            return first
        if first == -second:
            return False
        key = ("and", min(first, second), max(first, second))
        if key not in self.gates:
            result = self.variable()
            self.clauses += [(-result, first), (-result, second), (result, -first, -second)]
            self.gates[key] = result
        return self.gates[key]

    def disjunction(self, first, second):
        return negate(self.conjunction(negate(first), negate(second)))

    def exclusive(self, first, second):
        if isinstance(first, bool):
            return negate(second) if first else second
        if isinstance(second, bool):
            return negate(first) if second else first
        if first == second:
            return False
        if first == -second:
            return True
        key = ("xor", min(abs(first), abs(second)), max(abs(first), abs(second)))
        if key not in self.gates:
            result = self.variable()
            a, b = key[1], key[2]
            self.clauses += [(-result, a, b), (-result, -a, -b), (result, -a, b), (result, a, -b)]
            self.gates[key] = result
        # The stored gate is over the variables; each negated input flips it.
        flips = (first < 0) ^ (second < 0)
        return negate(self.gates[key]) if flips else self.gates[key]


# TERNARY SIGNALS
# A signal is a pair (one, zero) of literals, as in the simulators: unknown
# has both false. A known signal has zero = not one, so it costs one
# variable and no clauses beyond its gates.
UNKNOWN = (False, False)


def known_pair(bit):
    return (True, False) if bit else (False, True)


def binary(signal):
    return signal[1] == negate(signal[0])


def ternary(clauses, operation, first, second):
    if operation == 3:
        return (first[1], first[0])
    if operation == 4:
        return (False, True)
    if operation == 5:
        return (True, False)
    both = binary(first) and binary(second)
    if operation == 0:
        one = clauses.conjunction(first[0], second[0])
        return (one, negate(one)) if both else (one, clauses.disjunction(first[1], second[1]))
    if operation == 1:
        one = clauses.disjunction(first[0], second[0])
        return (one, negate(one)) if both else (one, clauses.conjunction(first[1], second[1]))
    if operation == 2:
        if both:
            one = clauses.exclusive(first[0], second[0])
            return (one, negate(one))
        one = clauses.disjunction(clauses.conjunction(first[0], second[1]), clauses.conjunction(first[1], second[0]))
        zero = clauses.disjunction(clauses.conjunction(first[0], second[0]), clauses.conjunction(first[1], second[1]))
        return (one, zero)
    raise ParseError(f"unknown engine instruction {operation}")


# MITER
class Miter:
    """Good and faulty copies of one capture cycle around a fault, as a CNF. The scan flops' outputs and
    the free inputs are the variables; held inputs, tie cells and the state outside the chains keep the
    values that the simulators give them, unknown included."""

    def __init__(self, model, engine, solver, folder):
        if shutil.which(solver) is None:
            raise ParseError(f"SAT solver {solver} not found")
        self.model = model
        self.engine = engine
        self.solver = solver
        self.folder = folder
        os.makedirs(folder, exist_ok=True)
        nets = len(model.flat.net_names)
        self.driver = [None] * nets
        self.gate_readers = [[] for _ in range(nets)]
        self.observer_readers = [[] for _ in range(nets)]
        for number, (_, inputs, outputs) in enumerate(engine.gates):
            for position, (_, net) in enumerate(outputs):
                self.driver[net] = (number, position)
            for net in set(inputs):
                self.gate_readers[net].append(number)
        for number, (_, inputs, _, _) in enumerate(engine.observers):
            for net in set(inputs):
                self.observer_readers[net].append(number)

        # Fixed source values, from the capture evaluation with any load
        loads = {flop.index: (0, 1) for flop in model.scan_flops}
        free = {port: (0, 1) for port in free_inputs(model)}
        values = model.source_values(loads, free, 1)
        self.free_nets = {model.flat.inputs[port]: port for port in free}
        self.flop_nets = {flop.pins[CHAIN_OUTPUT]: flop for flop in model.scan_flops}
        self.fixed = {}
        for net in engine.sources:
            if net in self.free_nets or net in self.flop_nets:
                continue
            value = values[net]
            self.fixed[net] = known_pair(value[0] & 1) if (value[0] | value[1]) & 1 else UNKNOWN
        self.solved = 0
        self.seconds = 0.0

    def cones(self, fault):
        """Gates and observers that the fault can change."""
        kind, site, pin, _ = fault
        gates = set()
        observers = {}
        pending = deque()
        if kind == 0:
            pending.append(site)
        elif kind == 1:
            gates.add(site)
            pending += [net for _, net in self.engine.gates[site][2]]
        else:
            observers[site] = True
        seen = set()
        while pending:
            net = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            observers.update((observer, True) for observer in self.observer_readers[net])
            for gate in self.gate_readers[net]:
                if gate not in gates:
                    gates.add(gate)
                    if len(gates) > CONE_LIMIT:
                        return None, None
                    pending += [output for _, output in self.engine.gates[gate][2]]
        return gates, list(observers)

    def solve(self, fault):
        """("detected", {source net: bit}), ("untestable", None) or ("aborted", reason). The nearest
        observers are tried alone first, since a wide fan-out makes a large miter and most such faults
        show at a few of them; only an unsatisfiable answer needs the whole fan-out."""
        gates, observers = self.cones(fault)
        if gates is None:
            return "aborted", "cone too large"
        try:
            if len(observers) > NEAREST:
                verdict, cube = self.solve_at(fault, gates, observers[:NEAREST])
                if verdict == "detected":
                    return verdict, cube
            return self.solve_at(fault, gates, observers)
        except TooLarge:
            return "aborted", "miter too large"

    def solve_at(self, fault, gates, observers):
        kind, site, pin, stuck_value = fault
        engine = self.engine
        clauses = Clauses()
        good = {}
        faulty = {}
        variables = {}
        stuck = known_pair(stuck_value)

        def source(net):
            if net in self.fixed:
                return self.fixed[net]
            if net not in variables:
                variables[net] = clauses.variable()
            return (variables[net], -variables[net])

        def evaluate(function, inputs):
            count, code = engine.functions[function]
            registers = list(inputs)
            for operation, first, second in code:
                if operation in (4, 5):
                    registers.append(known_pair(operation == 5))
                else:
                    registers.append(ternary(clauses, operation, registers[first], registers[second]))
            return registers[-1]

        def good_value(net):
            if net in good:
                return good[net]
            driver = self.driver[net]
            if driver is None:
                value = source(net)
            else:
                number, position = driver
                _, inputs, outputs = engine.gates[number]
                value = evaluate(outputs[position][0], [good_value(other) for other in inputs])
            good[net] = value
            return value

        def faulty_value(net):
            if kind == 0 and net == site:
                return stuck
            if net in faulty:
                return faulty[net]
            driver = self.driver[net]
            if driver is None or driver[0] not in gates:
                return good_value(net)
            number, position = driver
            _, inputs, outputs = engine.gates[number]
            arguments = [faulty_value(other) for other in inputs]
            if kind == 1 and number == site:
                arguments[pin] = stuck
            value = evaluate(outputs[position][0], arguments)
            faulty[net] = value
            return value

        differences = []
        try:
            for observer in observers:
                _, inputs, function, _ = engine.observers[observer]
                expected = evaluate(function, [good_value(net) for net in inputs])
                arguments = [faulty_value(net) for net in inputs]
                if kind == 2 and observer == site:
                    arguments[pin] = stuck
                seen = evaluate(function, arguments)
                difference = clauses.disjunction(clauses.conjunction(expected[0], seen[1]),
                                                 clauses.conjunction(expected[1], seen[0]))
                if difference is True:
                    return "detected", {}
                if difference is not False:
                    differences.append(difference)
        finally:
            # The recursive closures hold themselves, and such cycles wait for
            # the rare full collections while the netlist model is in memory.
            good_value = faulty_value = None
        if not differences:
            return "untestable", None
        clauses.clauses.append(tuple(differences))
        answer = self.run(clauses)
        if answer is None:
            return "aborted", "solver time-out"
        if answer is False:
            return "untestable", None
        return "detected", self.minimize(fault, gates, observers, self.cube(variables, answer))

    def detections(self, fault, gates, observers, sources, mask):
        """Lanes in which the fault shows at an observer with both values known, for source values given
        as mask pairs; a source missing from sources is unknown, unless it is fixed."""
        kind, site, pin, stuck_value = fault
        engine = self.engine
        stuck = (mask, 0) if stuck_value else (0, mask)
        good = {}
        faulty = {}

        def evaluate(function, inputs):
            registers = list(inputs)
            for operation, first, second in engine.functions[function][1]:
                if operation == 4:
                    registers.append((0, mask))
                    continue
                if operation == 5:
                    registers.append((mask, 0))
                    continue
                a, b = registers[first], registers[second]
                if operation == 0:
                    registers.append((a[0] & b[0], a[1] | b[1]))
                elif operation == 1:
                    registers.append((a[0] | b[0], a[1] & b[1]))
                elif operation == 2:
                    registers.append(((a[0] & b[1]) | (a[1] & b[0]), (a[0] & b[0]) | (a[1] & b[1])))
                else:
                    registers.append((a[1], a[0]))
            return registers[-1]

        def good_value(net):
            if net not in good:
                driver = self.driver[net]
                if driver is None:
                    fixed = self.fixed.get(net)
                    good[net] = sources.get(net, (0, 0)) if fixed is None else \
                        (fixed[0] is True and mask or 0, fixed[1] is True and mask or 0)
                else:
                    _, inputs, outputs = engine.gates[driver[0]]
                    good[net] = evaluate(outputs[driver[1]][0], [good_value(other) for other in inputs])
            return good[net]

        def faulty_value(net):
            if kind == 0 and net == site:
                return stuck
            if net not in faulty:
                driver = self.driver[net]
                if driver is None or driver[0] not in gates:
                    return good_value(net)
                _, inputs, outputs = engine.gates[driver[0]]
                arguments = [faulty_value(other) for other in inputs]
                if kind == 1 and driver[0] == site:
                    arguments[pin] = stuck
                faulty[net] = evaluate(outputs[driver[1]][0], arguments)
            return faulty[net]

        shown = 0
        try:
            for observer in observers:
                _, inputs, function, _ = engine.observers[observer]
                expected = evaluate(function, [good_value(net) for net in inputs])
                arguments = [faulty_value(net) for net in inputs]
                if kind == 2 and observer == site:
                    arguments[pin] = stuck
                seen = evaluate(function, arguments)
                shown |= (expected[0] & seen[1]) | (expected[1] & seen[0])
        finally:
            good_value = faulty_value = None
        return shown

    def minimize(self, fault, gates, observers, cube):
        """Drops cube bits that the detection does not need, greedily in order. Lane j of an evaluation
        leaves the next j + 1 candidates unknown; unknown values only spread, so the detecting lanes
        are a prefix, and the first lane that fails marks a bit to keep."""
        order = list(cube)
        kept = {}
        start = 0
        while start < len(order):
            candidates = order[start:]
            mask = (1 << len(candidates)) - 1
            sources = {net: (mask, 0) if bit else (0, mask) for net, bit in kept.items()}
            for position, net in enumerate(candidates):
                lanes = (1 << position) - 1
                sources[net] = (lanes, 0) if cube[net] else (0, lanes)
            shown = self.detections(fault, gates, observers, sources, mask)
            prefix = (~shown & (shown + 1)).bit_length() - 1
            if prefix >= len(candidates):
                break
            kept[candidates[prefix]] = cube[candidates[prefix]]
            start += prefix + 1
        full = {net: (1, 0) if bit else (0, 1) for net, bit in kept.items()}
        if not self.detections(fault, gates, observers, full, 1):
            raise ParseError("a minimized SAT cube no longer detects its fault in the ternary evaluation")
        return kept

    def cube(self, variables, answer):
        return {net: int(answer.get(variable, False)) for net, variable in variables.items()}

    def run(self, clauses):
        """The solver's model as {variable: bool}, False if unsatisfiable, None if it gave no answer."""
        path = os.path.join(self.folder, "miter.cnf")
        lines = [f"p cnf {max(clauses.variables, 1)} {len(clauses.clauses)}"]
        lines += [" ".join(map(str, clause)) + " 0" for clause in clauses.clauses]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        started = time.time()
        try:
            result = subprocess.run([self.solver, "-dimacs", f"-T:{SOLVER_TIMEOUT}", path], capture_output=True,
                                    text=True, timeout=SOLVER_TIMEOUT + 30)
        except subprocess.TimeoutExpired:
            return None
        finally:
            self.seconds += time.time() - started
            self.solved += 1
        lines = result.stdout.split("\n")
        status = lines[0].strip() if lines else ""
        if status == "s UNSATISFIABLE":
            return False
        if status != "s SATISFIABLE":
            if "timeout" in result.stdout or "unknown" in result.stdout:
                return None
            raise ParseError(f"SAT solver answered {result.stdout.strip()[:80]!r} {result.stderr.strip()[:80]!r}")
        answer = {}
        for line in lines[1:]:
            if not line.startswith("v"):
                continue
            for token in line.split()[1:]:
                number = int(token)
                if number:
                    answer[abs(number)] = number > 0
        return answer


# PATTERNS FROM CUBES
def merge(cubes):
    """Places each cube in the first pattern that it does not contradict. Returns the patterns as cubes
    and the pattern of each cube."""
    patterns = []
    placed = []
    for cube in cubes:
        for number, pattern in enumerate(patterns):
            if all(pattern.get(net, bit) == bit for net, bit in cube.items()):
                pattern.update(cube)
                placed.append(number)
                break
        else:
            patterns.append(dict(cube))
            placed.append(len(patterns) - 1)
    return patterns, placed


def as_pattern(model, cube, generator):
    """A capture pattern with the cube's bits and seeded random bits elsewhere."""
    loads = {}
    for chain in model.chains:
        bits = [str(generator.getrandbits(1)) for _ in chain["flops"]]
        for flop in chain["flops"]:
            net = flop.pins[CHAIN_OUTPUT]
            if net in cube:
                # The flop shows its load bit through the chain's polarity up to it.
                bits[flop.position] = str(cube[net] ^ flop.polarity)
        loads[chain["index"]] = "".join(bits)
    inputs = {}
    for port in free_inputs(model):
        net = model.flat.inputs[port]
        inputs[port] = str(cube[net]) if net in cube else str(generator.getrandbits(1))
    return {"load": loads, "inputs": inputs}


def top_up(model, targets, simulate, solver, seed, limit, output, log=print):
    """Deterministic patterns for the faults that the random patterns left. targets: [(class, engine
    fault)], nearest cones together; simulate(patterns, faults) gives each fault's first detecting pattern
    or -1. Returns at most limit patterns, and the classes proven untestable and those aborted."""
    started = time.time()
    miter = Miter(model, model.engine, solver, os.path.join(os.path.dirname(os.path.abspath(output)),
                                                            f"{model.level}.miter"))
    generator = random.Random(seed + 1)
    remaining = dict(targets)
    # Each batch takes faults from across the level, so that its cubes seldom
    # share a cone and merge into few patterns.
    stride = max(1, -(-len(targets) // BATCH_CLAIMS))
    order = [number for offset in range(stride) for number, _ in targets[offset::stride]]
    untestable = []
    aborted = []
    added = []
    position = 0
    while position < len(order) and len(added) < limit:
        cubes = []
        claims = []
        while position < len(order) and len(cubes) < BATCH_CLAIMS:
            number = order[position]
            position += 1
            if number not in remaining:
                continue
            verdict, cube = miter.solve(remaining[number])
            if verdict == "untestable":
                untestable.append(number)
                del remaining[number]
            elif verdict == "aborted":
                aborted.append(number)
                del remaining[number]
            else:
                cubes.append(cube)
                claims.append(number)
        if not cubes:
            break
        merged, placed = merge(cubes)
        merged = merged[:limit - len(added)]
        batch = [as_pattern(model, cube, generator) for cube in merged]
        numbers = list(remaining)
        first = simulate(batch, [remaining[number] for number in numbers])
        detected = {number: pattern for number, pattern in zip(numbers, first) if pattern >= 0}

        # Every claim is checked in the fault simulator before its fault is dropped.
        for number, pattern in zip(claims, placed):
            if pattern >= len(batch):
                continue
            found = detected.get(number, -1)
            if found < 0 or found > pattern:
                raise ParseError(f"fault class {number}: top-up pattern {len(added) + pattern} does not detect it "
                                 f"in the fault simulator, against the SAT solver's answer")
        for number in detected:
            del remaining[number]
        added += batch
        log(f"NOTE {model.level}: {len(cubes)} SAT patterns merged into {len(batch)}, {len(detected)} faults "
            f"dropped, {len(remaining)} left, {len(untestable)} proven untestable, {len(aborted)} aborted, "
            f"{miter.solved} solver calls in {miter.seconds:.0f} s")
    log(f"NOTE {model.level}: {len(added)} top-up patterns in {time.time() - started:.0f} s")
    return added, untestable, aborted
