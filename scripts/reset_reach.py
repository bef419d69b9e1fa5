#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from collections import defaultdict

from netlist import (PHYSICAL, ParseError, flatten, function_pins, liberty_files, read_liberty, read_netlist,
                     resolve_pins)
from netlist_edit import evaluate

PORTS = ("fabric_rst_n", "cfg_rst_n")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
EXAMPLES = 3
SCAN_IN = re.compile(r"scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"scan_out\[\d+\]$")


# PIN ROLES
def depends(function, pin, pins, fixed=None):
    """The rise or fall that the function makes when the pin rises, over every value of the other pins."""
    others = sorted(set(pins) - {pin} - set(fixed or {}))
    changes = set()
    for values in itertools.product((0, 1), repeat=len(others)):
        assignment = {**(fixed or {}), **dict(zip(others, values))}
        changes.add(evaluate(function, {**assignment, pin: 1}) - evaluate(function, {**assignment, pin: 0}))
    return changes - {0}


class CellRoles:
    """What each pin of a cell does, as far as a forward walk needs it."""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind  # comb, ff, latch, clock gate or macro
        self.inputs = {}  # pin: role, None when it cannot be classified
        self.outputs = set()
        self.arcs = {}  # input pin: outputs it reaches
        self.through = None  # buffer or inverter

    @classmethod
    def from_model(cls, model):
        if model.kind == "comb":
            roles = cls(model.name, "comb")
            roles.outputs = set(model.outputs)
            for pin in model.inputs:
                reached = {output for output, function in model.outputs.items() if pin in function_pins(function)}
                roles.inputs[pin] = "logic" if reached else None
                roles.arcs[pin] = reached
            if len(model.inputs) == 1 and len(model.outputs) == 1:
                function = next(iter(model.outputs.values()))
                pin = ("pin", model.inputs[0])
                roles.through = {pin: "buffer", ("not", pin): "inverter"}.get(function)
            return roles

        kind, functions, _ = model.sequential
        roles = cls(model.name, "clock gate" if model.clock_gate else ("ff" if kind == "ff" else "latch"))
        roles.outputs = set(model.outputs)
        found = defaultdict(set)
        for key in ("clear", "preset"):
            if key in functions:
                for pin in function_pins(functions[key]):
                    found[pin].add("asynchronous")
        for pin in function_pins(functions.get("clocked_on") or functions.get("enable") or ("const", 0)):
            found[pin].add("clock")

        # A data pin that the state follows only while the binate (select)
        # pins are high is a scan data pin, and the one it follows while they
        # are low is the flop's own data pin.
        data = functions.get("next_state") or functions.get("data_in")
        data_pins = function_pins(data) if data else set()
        selects = {pin for pin in data_pins if len(depends(data, pin, data_pins)) > 1}
        for pin in data_pins:
            if pin in selects:
                found[pin].add("select")
            elif depends(data, pin, data_pins, {select: 0 for select in selects}):
                found[pin].add("data")
            else:
                found[pin].add("scan data")

        for pin in model.inputs:
            roles.inputs[pin] = next(iter(found[pin])) if len(found[pin]) == 1 else None
            roles.arcs[pin] = set(roles.outputs) if roles.inputs[pin] == "asynchronous" else set()
        return roles

    @classmethod
    def from_directions(cls, name, directions):
        roles = cls(name, "macro")
        for pin, direction in directions.items():
            if direction == "output":
                roles.outputs.add(pin)
            else:
                roles.inputs[pin] = "input" if direction == "input" else None
                roles.arcs[pin] = set()
        return roles

    def pin(self, bit):
        """A netlist pin, a bus bit of a macro taking its bus's direction."""
        if bit in self.inputs or bit in self.outputs or self.kind != "macro":
            return bit
        return bit.split("[")[0]

    def label(self, pin):
        role = self.inputs.get(self.pin(pin))
        if role is None:
            return "unclassified pin"
        if self.kind == "macro":
            return "macro input"
        if self.kind == "comb":
            return "logic input"
        return f"{'flop' if self.kind == 'ff' else self.kind} {role}"


# NETLIST
class Design:
    def __init__(self, path, top, macro_libraries):
        modules = read_netlist(path)
        if top not in modules:
            raise ParseError(f"{path} has no module {top}")
        for module in modules.values():
            resolve_pins(module, modules)
        self.flat = flatten(modules[top], modules)
        self.instances = [(name, cell, pins) for name, cell, pins in self.flat.instances
                          if pins or not PHYSICAL.match(cell)]

        cells = {cell for _, cell, _ in self.instances}
        standard = {cell for cell in cells if STANDARD_CELL.search(cell)}
        models, directions = read_liberty(liberty_files(standard) + macro_libraries, standard)
        self.cells = {cell: CellRoles.from_model(model) for cell, model in models.items()}
        for cell in sorted(cells - standard):
            if not directions.get(cell):
                raise ParseError(f"no Liberty for cell {cell} (give a macro's with --liberty)")
            self.cells[cell] = CellRoles.from_directions(cell, directions[cell])

        self.loads = defaultdict(list)  # net: [(instance index, pin)]
        for index, (name, cell, pins) in enumerate(self.instances):
            roles = self.cells[cell]
            for pin, net in pins.items():
                if roles.pin(pin) in roles.outputs:
                    continue
                if roles.pin(pin) not in roles.inputs:
                    raise ParseError(f"{name}: {cell} has no pin {pin} in its Liberty")
                self.loads[net].append((index, pin))
        self.output_ports = defaultdict(list)
        for bit, net in self.flat.outputs.items():
            self.output_ports[net].append(bit)
        self.macros = sum(self.cells[cell].kind == "macro" for _, cell, _ in self.instances)
        self.names = set(self.flat.net_names)
        self.bit_bases = {name.split("[")[0] for name in self.names if "[" in name}

    def name(self, net):
        return self.flat.net_names[net]

    def check_names(self, nets):
        """Fails on a net used both whole and by bit, since its loads would be split."""
        for net in nets:
            name = self.name(net)
            base = name.split("[")[0]
            if (base != name and base in self.names) or (base == name and name in self.bit_bases):
                raise ParseError(f"net {base} is connected both whole and by bit")


# WALK
class Reach:
    def __init__(self):
        self.nets = set()
        self.cells = set()  # instances passed through
        self.asynchronous = []  # (instance, pin)
        self.endpoints = []  # (label, instance or None, pin or port)


def walk(design, start):
    """Everything that a net reaches through logic and through asynchronous pins."""
    reach = Reach()
    pending = [start]
    while pending:
        net = pending.pop()
        if net in reach.nets:
            continue
        reach.nets.add(net)
        for port in design.output_ports.get(net, []):
            reach.endpoints.append(("output port", None, port))
        for index, pin in design.loads.get(net, []):
            name, cell, pins = design.instances[index]
            roles = design.cells[cell]
            if roles.arcs.get(roles.pin(pin)):
                if roles.inputs[roles.pin(pin)] == "asynchronous":
                    reach.asynchronous.append((index, pin))
                else:
                    reach.cells.add(index)
                pending += [pins[output] for output in roles.arcs[roles.pin(pin)] if output in pins]
            else:
                reach.endpoints.append((roles.label(pin), index, pin))
    design.check_names(reach.nets)
    return reach


def through_buffers(design, net):
    """Loads of a net, looking through buffers and inverters, with the number of each passed."""
    loads = []
    passed = {"buffer": 0, "inverter": 0}
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in design.output_ports.get(current, []):
            loads.append(("output port", None, port))
        for index, pin in design.loads.get(current, []):
            _, cell, pins = design.instances[index]
            roles = design.cells[cell]
            if roles.through:
                passed[roles.through] += 1
                pending += [pins[output] for output in roles.outputs if output in pins]
            else:
                loads.append((roles.label(pin), index, pin))
    design.check_names(seen)
    return loads, passed


def on_chain(design, load, depth=0):
    """A scan data pin, a scan port or a block's scan input, or a lockup latch that feeds only these."""
    label, index, pin = load
    if label == "flop scan data":
        return True
    if label == "output port":
        return bool(SCAN_OUT.match(pin))
    if label == "macro input":
        return bool(SCAN_IN.match(pin))
    if label != "latch data" or depth > 2:
        return False
    _, cell, pins = design.instances[index]
    loads = []
    for output in design.cells[cell].outputs & set(pins):
        loads += through_buffers(design, pins[output])[0]
    return bool(loads) and all(on_chain(design, found, depth + 1) for found in loads)


# REPORT
def pin_name(design, index, pin):
    return pin if index is None else f"{design.instances[index][0]}/{pin}"


def summary(design, items):
    """One line for each kind of pin or cell: its count and a few names."""
    groups = defaultdict(list)
    for label, index, pin in items:
        groups[label].append(pin_name(design, index, pin) if pin else "{} ({})".format(*design.instances[index][:2]))
    lines = []
    for label in sorted(groups, key=lambda label: (-len(groups[label]), label)):
        names = sorted(groups[label])
        more = f" and {len(names) - EXAMPLES} more" if len(names) > EXAMPLES else ""
        lines.append(f"  {label}: {len(names)}, such as {', '.join(names[:EXAMPLES])}{more}")
    return lines


def counted(number, noun):
    return f"{number} {noun}{'s' if number != 1 else ''}"


def path_text(passed):
    parts = [counted(count, kind) for kind, count in passed.items() if count]
    return f"through {' and '.join(parts)}" if parts else "directly"


def check_port(design, port):
    """The verdict line and its detail lines for one reset port."""
    net = design.flat.inputs.get(port)
    if net is None:
        return False, [f"FAIL {port}: no scalar input port of this name"]

    # PORT TO FIRST STAGE
    reach = walk(design, net)
    logic = sorted(index for index in reach.cells if not design.cells[design.instances[index][1]].through)
    if reach.asynchronous or logic or len(reach.endpoints) != 1 or reach.endpoints[0][0] != "flop data":
        lines = [f"FAIL {port}: reaches {counted(len(reach.endpoints), 'endpoint')}, "
                 f"{counted(len(reach.asynchronous), 'asynchronous pin')} and {counted(len(logic), 'logic cell')}, "
                 f"where a single flop data pin is expected"]
        lines += summary(design, [("asynchronous pin", index, pin) for index, pin in reach.asynchronous])
        lines += summary(design, [("logic cell", index, None) for index in logic])
        lines += summary(design, reach.endpoints)
        return False, lines
    _, first, first_pin = reach.endpoints[0]
    passed = {"buffer": 0, "inverter": 0}
    for index in reach.cells:
        passed[design.cells[design.instances[index][1]].through] += 1
    first_text = f"{pin_name(design, first, first_pin)} {path_text(passed)}"

    # FIRST STAGE TO SECOND
    # The scan chain may run on from the first stage, since the chain is
    # taken only while scan shifts.
    _, cell, pins = design.instances[first]
    loads = []
    passed = {"buffer": 0, "inverter": 0}
    for output in sorted(design.cells[cell].outputs & set(pins)):
        found, counts = through_buffers(design, pins[output])
        loads += found
        passed = {kind: passed[kind] + counts[kind] for kind in passed}
    second = [load for load in loads if load[0] == "flop data"]
    chain = [load for load in loads if on_chain(design, load)]
    other = [load for load in loads if load not in second and load not in chain]
    if len(second) != 1 or other:
        lines = [f"FAIL {port}: reaches only {first_text}, but that flop drives "
                 f"{counted(len(second), 'flop data pin')} and {counted(len(other), 'other load')}, "
                 f"where a single flop data pin is expected"]
        return False, lines + summary(design, second + other)
    _, second_index, second_pin = second[0]
    chain_text = f", and {counted(len(chain), 'scan chain load')}" if chain else ""
    return True, [f"PASS {port}: reaches only {first_text}, which drives only "
                  f"{pin_name(design, second_index, second_pin)} {path_text(passed)}{chain_text}"]


def main():
    parser = argparse.ArgumentParser(description="Each reset port must reach the data pin of its synchronizer's first "
                                                 "stage and nothing else, and that stage only its second stage.")
    parser.add_argument("netlist", help="gate-level netlist of the level")
    parser.add_argument("--top", default="efpga_top", help="module of the level")
    parser.add_argument("--port", action="append", help=f"reset input port (default {' and '.join(PORTS)})")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of a macro, for its pin directions")
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.top, arguments.liberty)
        results = [check_port(design, port) for port in arguments.port or PORTS]
    except ParseError as error:
        print(f"FAIL input: {error}")
        print("reset_reach: could not run")
        return 2

    print(f"NOTE {arguments.top}: {len(design.instances)} cells, {design.macros} of them macros, which are not entered")
    for _, lines in results:
        print("\n".join(lines))
    failed = sum(not passed for passed, _ in results)
    print(f"reset_reach: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
