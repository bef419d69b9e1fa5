#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

from netlist import PHYSICAL, ParseError, liberty_files, read_liberty

TOP = "efpga_top"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INVERTER = "INVx1_ASAP7_75t_R"
IDENTIFICATION = "u_jtag_tap.identification"
SHIFT_IN = "tdi"
IDCODE_BITS = 32
MOST_CONTROLS = 16

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"1'b([01])$")


class EditError(Exception):
    pass


def net_name(spelling):
    spelling = spelling.strip()
    return spelling[1:].strip() if spelling.startswith("\\") else spelling


def spelled(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


# NETLIST TEXT
# The copy keeps the netlist's own text and changes only the connections
# named, so every other instance stays exactly as written.
class Design:
    def __init__(self, path, module=TOP):
        try:
            with open(path) as handle:
                self.text = handle.read()
        except OSError as error:
            raise EditError(f"cannot read {path}: {error}")
        self.path = path
        header = re.search(rf"^\s*module\s+{re.escape(module)}\b.*?\);", self.text, re.M | re.S)
        if not header:
            raise EditError(f"{path} has no module {module}")
        end = self.text.find("endmodule", header.end())
        if end < 0:
            raise EditError(f"{path}: module {module} has no end")
        self.module = module
        self.end = end
        self.instances = {}
        self.drivers = {}
        for found in INSTANCE.finditer(self.text, header.end(), end):
            cell, name = found.group(1), net_name(found.group(2))
            if cell in ("wire", "input", "output", "inout", "assign"):
                continue
            pins = {pin: (value.strip(), found.start(3) + match.start(2), found.start(3) + match.end(2))
                    for match in CONNECTION.finditer(found.group(3)) for pin, value in [match.groups()]}
            self.instances[name] = (cell, pins)
            for pin, (value, _, _) in pins.items():
                if pin in OUTPUT_PINS and value:
                    self.drivers[net_name(value)] = (name, pin)
        if not self.instances:
            raise EditError(f"{path}: module {module} has no instances")
        self.models = None
        self.edits = []
        self.added = []

    def load_models(self):
        cells = sorted({cell for cell, _ in self.instances.values() if "_ASAP7_" in cell and not PHYSICAL.match(cell)}
                       | {INVERTER})
        try:
            self.models, _ = read_liberty(liberty_files(cells), cells)
        except ParseError as error:
            raise EditError(str(error))

    def model(self, instance):
        cell = self.instances[instance][0]
        return self.models.get(cell)

    def find(self, pattern):
        return {name: found for name in self.instances if (found := re.fullmatch(pattern, name))}

    def cone(self, net):
        """Combinational cells that drive a net, in evaluation order, and the nets at its edge."""
        cells = []
        leaves = set()
        done = set()

        def visit(current):
            if current in done or CONSTANT.match(current):
                return
            done.add(current)
            driver = self.drivers.get(current)
            model = self.model(driver[0]) if driver else None
            if model is None or model.kind != "comb":
                leaves.add(current)
                return
            instance = driver[0]
            _, pins = self.instances[instance]
            for pin in model.inputs:
                if pin not in pins or not pins[pin][0]:
                    raise EditError(f"{instance} has no net on its input {pin}")
                visit(net_name(pins[pin][0]))
            cells.append(instance)

        visit(net)
        return cells, leaves

    def evaluator(self, cells):
        steps = []
        for instance in cells:
            model = self.model(instance)
            _, pins = self.instances[instance]
            inputs = {pin: net_name(pins[pin][0]) for pin in model.inputs}
            outputs = {net_name(pins[pin][0]): function for pin, function in model.outputs.items()
                       if pin in pins and pins[pin][0]}
            steps.append((inputs, outputs))

        def run(values):
            values = dict(values)
            for inputs, outputs in steps:
                pins = {pin: values[net] if not CONSTANT.match(net) else int(net[-1]) for pin, net in inputs.items()}
                for net, function in outputs.items():
                    values[net] = evaluate(function, pins)
            return values

        return run

    def replace(self, instance, pin, net):
        _, pins = self.instances[instance]
        if pin not in pins:
            raise EditError(f"{instance} has no pin {pin}")
        _, start, end = pins[pin]
        self.edits.append((start, end, spelled(net)))

    def add(self, cell, name, pins):
        self.added.append((cell, name, pins))

    def prefix(self, base):
        """A name prefix that no net or instance of the netlist uses, so that a copy can be edited again."""
        number = 1
        name = base
        while re.search(rf"\b{name}_", self.text):
            number += 1
            name = f"{base}{number}"
        return name

    def write(self, path, note):
        text = self.text
        for start, end, value in sorted(self.edits, reverse=True):
            text = text[:start] + value + text[end:]
        shift = sum(len(value) - (end - start) for start, end, value in self.edits)
        nets = sorted({net for _, _, pins in self.added for pin, net in pins.items()
                       if pin in OUTPUT_PINS})
        lines = [f" // {note}"]
        lines += [f" wire {spelled(net)};" for net in nets]
        for cell, name, pins in self.added:
            connections = ", ".join(f".{pin}({spelled(net)})" for pin, net in pins.items())
            lines.append(f" {cell} {spelled(name)} ({connections});")
        end = self.end + shift
        text = text[:end] + "\n".join(lines) + "\n" + text[end:]
        os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)


# IDCODE
def flop_variables(design, leaves):
    """One variable a flop or port at the cone's edge: a flop's Q and QN nets share it."""
    variables = {}
    for net in sorted(leaves):
        driver = design.drivers.get(net)
        owner = driver[0] if driver and driver[1] in ("Q", "QN") else net
        variables.setdefault(owner, []).append((net, driver[1] == "QN" if driver and owner != net else False))
    return variables


def identification_flops(design):
    found = design.find(rf"{re.escape(IDENTIFICATION)}\[(\d+)\](\$.*)?")
    flops = {}
    for name, match in found.items():
        if design.model(name) is None or design.model(name).kind != "ff":
            continue
        bit = int(match.group(1))
        if bit in flops:
            raise EditError(f"two flops of identification bit {bit}: {flops[bit]} and {name}")
        flops[bit] = name
    missing = [bit for bit in range(IDCODE_BITS) if bit not in flops]
    if missing:
        raise EditError(f"no flop of {IDENTIFICATION} bit {missing[0]} in {design.path}"
                        f"{'' if found else ' (no identification register at all)'}")
    return flops


def captured_bit(design, flop, data_nets):
    """The value that a flop's input logic gives whatever its data, and the cone it comes from."""
    _, pins = design.instances[flop]
    if "D" not in pins or not pins["D"][0]:
        raise EditError(f"{flop} has no D input")
    root = net_name(pins["D"][0])
    cells, leaves = design.cone(root)
    data = sorted(leaves & data_nets)
    controls = flop_variables(design, leaves - data_nets)
    if len(controls) > MOST_CONTROLS:
        raise EditError(f"{flop}: {len(controls)} control inputs in its input logic, at most {MOST_CONTROLS} "
                        f"are enumerated")
    run = design.evaluator(cells)
    constants = set()
    for control in itertools.product((0, 1), repeat=len(controls)):
        values = {net: bit ^ inverted for (_, nets), bit in zip(controls.items(), control) for net, inverted in nets}
        seen = {run(dict(values, **dict(zip(data, word))))[root] if cells else None
                for word in itertools.product((0, 1), repeat=len(data))}
        if len(seen) == 1 and None not in seen:
            constants |= seen
    if len(constants) != 1:
        raise EditError(f"{flop}: its input logic loads {'no constant' if not constants else 'both 0 and 1'} "
                        f"over {len(controls)} control and {len(data)} data inputs")
    return constants.pop(), root, cells, data, len(controls)


def read_idcode(design):
    """The IDCODE that the identification register captures, read from each bit's input logic."""
    flops = identification_flops(design)
    data_nets = {net_name(value) for flop in flops.values()
                 for pin, (value, _, _) in design.instances[flop][1].items() if pin in ("Q", "QN") and value}
    data_nets.add(SHIFT_IN)
    bits = {}
    for bit, flop in flops.items():
        bits[bit] = captured_bit(design, flop, data_nets) + (data_nets,)
    value = sum(bits[bit][0] << bit for bit in range(IDCODE_BITS))
    return value, flops, bits


def edit_idcode(design, answer):
    """Inverts the captured value of each bit that differs from the answer.

    The bit's input logic is copied with its data inputs inverted and its
    output inverted. That keeps the shift and hold, where the flop takes one
    of its data inputs, and turns the constant of the capture into its
    complement. A set/reset pair on the flop is swapped so that the reset
    value changes with it.
    """
    value, flops, bits = read_idcode(design)
    changed = [bit for bit in range(IDCODE_BITS) if (value ^ answer) >> bit & 1]
    if not changed:
        raise EditError(f"the netlist already answers 0x{value:08X}; nothing to change")
    inverted = {}
    base = design.prefix("idcode_edit")
    for bit in changed:
        _, root, cells, data, _, _ = bits[bit]
        flop = flops[bit]
        prefix = f"{base}_{bit}"
        for net in data:
            if net not in inverted:
                inverted[net] = f"{base}_data_{len(inverted)}"
                design.add(INVERTER, f"{inverted[net]}_inverter", {"A": net, "Y": inverted[net]})
        dependent = {}
        for number, instance in enumerate(cells):
            cell, pins = design.instances[instance]
            model = design.model(instance)
            inputs = {pin: net_name(pins[pin][0]) for pin in model.inputs}
            if not any(net in inverted or net in dependent for net in inputs.values()):
                continue
            copy = {pin: inverted.get(net, dependent.get(net, net)) for pin, net in inputs.items()}
            for pin in model.outputs:
                if pin in pins and pins[pin][0]:
                    dependent[net_name(pins[pin][0])] = f"{prefix}_{number}_{pin}"
                    copy[pin] = dependent[net_name(pins[pin][0])]
            design.add(cell, f"{prefix}_{number}", copy)
        if root not in dependent:
            raise EditError(f"{flop}: its input logic does not depend on its data")
        design.add(INVERTER, f"{prefix}_output", {"A": dependent[root], "Y": f"{prefix}_d"})
        design.replace(flop, "D", f"{prefix}_d")
        pins = design.instances[flop][1]
        if "SETN" in pins and "RESETN" in pins:
            design.replace(flop, "SETN", net_name(pins["RESETN"][0]))
            design.replace(flop, "RESETN", net_name(pins["SETN"][0]))
    return value, changed


# HOLD
def edit_hold(design, register):
    """Makes every flop of a register take its own output as its data, as with its load enable tied off."""
    found = design.find(rf"{re.escape(register)}(\[\d+\])?(\$.*)?")
    flops = sorted(name for name in found if "D" in design.instances[name][1]
                   and design.model(name) is not None and design.model(name).kind == "ff")
    if not flops:
        raise EditError(f"no flop of {register} in {design.path}")
    base = design.prefix("hold_edit")
    for number, flop in enumerate(flops):
        pins = design.instances[flop][1]
        if pins.get("Q", ("",))[0]:
            design.replace(flop, "D", net_name(pins["Q"][0]))
        elif pins.get("QN", ("",))[0]:
            net = f"{base}_{number}"
            design.add(INVERTER, f"{net}_inverter", {"A": net_name(pins["QN"][0]), "Y": net})
            design.replace(flop, "D", net)
        else:
            raise EditError(f"{flop} has no output to hold from")
    return flops


def main():
    parser = argparse.ArgumentParser(description="Netlist copies with one known change, for the replays' "
                                                 "negative cases.")
    commands = parser.add_subparsers(dest="command", required=True)
    idcode = commands.add_parser("idcode", help="the identification register captures another IDCODE")
    idcode.add_argument("netlist")
    idcode.add_argument("--answer", required=True, help="the IDCODE that the copy must answer, e.g. 0x1CE51001")
    idcode.add_argument("--output", required=True)
    hold = commands.add_parser("hold", help="a register's flops hold their value")
    hold.add_argument("netlist")
    hold.add_argument("--register", required=True, help="register name, e.g. g_bram[4].u_bram.observe_q")
    hold.add_argument("--output", required=True)
    for command in (idcode, hold):
        command.add_argument("--module", default=TOP)
    arguments = parser.parse_args()

    try:
        design = Design(arguments.netlist, arguments.module)
        design.load_models()
        if arguments.command == "idcode":
            answer = int(arguments.answer, 16)
            value, changed = edit_idcode(design, answer)
            note = f"IDCODE 0x{value:08X} changed to 0x{answer:08X} for a replay case"
            design.write(arguments.output, note)
            copy = Design(arguments.output, arguments.module)
            copy.load_models()
            result, _, _ = read_idcode(copy)
            if result != answer:
                raise EditError(f"the copy answers 0x{result:08X}, not 0x{answer:08X}")
            print(f"PASS netlist_edit: {arguments.netlist} answers IDCODE 0x{value:08X}; the copy answers "
                  f"0x{result:08X}, bits {', '.join(str(bit) for bit in sorted(changed, reverse=True))} changed, "
                  f"written to {arguments.output}")
        else:
            flops = edit_hold(design, arguments.register)
            design.write(arguments.output, f"{arguments.register} holds, for a replay case")
            print(f"PASS netlist_edit: {len(flops)} flops of {arguments.register} take their own output as "
                  f"their data, written to {arguments.output}")
    except (EditError, ValueError) as error:
        print(f"FAIL netlist_edit: {error}")
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
