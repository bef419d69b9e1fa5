import glob
import gzip
import os
import re
from collections import defaultdict

TILE = "efpga_tile"
TOP = "efpga_top"
SEPARATOR = "/"
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
LIBRARY_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
THRESHOLD_LIBRARIES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


class ParseError(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],.;:]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name: (direction, width)
        self.instances = {}  # name: (cell, {pin bit: net})
        self.loads = defaultdict(list)  # net: [(instance, pin bit)]

    def port_bits(self, name):
        direction, width = self.ports[name]
        return [name] if width is None else [f"{name}[{bit}]" for bit in range(width)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: unexpected end")
        token = tokens[position]
        if expected is not None and token != expected:
            raise ParseError(f"{path}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def net_name(token):
        return token[1:] if token.startswith("\\") else token

    def read_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def read_reference(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(read_reference(module))
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if not re.match(r"\\|[A-Za-z_]", token):
            raise ParseError(f"{path}: module {module.name}: unexpected '{token}' in a connection")
        name = net_name(token)
        if position < len(tokens) and tokens[position] == "[" and not token.startswith("\\"):
            take("[")
            bit = take()
            take("]")
            return [f"{name}[{bit}]"]
        if name in module.ports and module.ports[name][1] is not None:
            return list(reversed(module.port_bits(name)))
        return [name]

    def constant_bits(token):
        width, value = token.split("'")
        if value[0] not in "bB" or re.search(r"[^01_]", value[1:]):
            raise ParseError(f"{path}: constant {token} is not a plain binary constant")
        bits = value[1:].replace("_", "").rjust(int(width), "0")
        return [f"constant 1'b{bit}" for bit in bits[-int(width):]]

    while position < len(tokens):
        keyword = take()
        if keyword != "module":
            raise ParseError(f"{path}: expected 'module', found '{keyword}'")
        module = Module(net_name(take()))
        while take() != ";":
            pass
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if tokens[position] == "[":
                    high, low = read_range()
                    if keyword != "wire" and low != 0:
                        raise ParseError(f"{path}: port bus [{high}:{low}] does not end at 0")
                    width = high - low + 1
                while True:
                    name = net_name(take())
                    if keyword != "wire":
                        module.ports[name] = (keyword, width)
                    if take() == ";":
                        break
                continue
            if keyword == "assign":
                raise ParseError(f"{path}: assign statements are not read")
            if not re.match(r"\\|[A-Za-z_]", keyword):
                raise ParseError(f"{path}: module {module.name}: unexpected '{keyword}'")
            cell = keyword
            instance = net_name(take())
            take("(")
            connections = {}
            while tokens[position] != ")":
                take(".")
                pin = take()
                take("(")
                connections[pin] = [] if tokens[position] == ")" else read_reference(module)
                take(")")
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[instance] = (cell, connections)
        modules[module.name] = module
    return modules


def resolve_pins(module, modules, bus_pins=None):
    """Splits the bus pins of a module's instances into bits, and lists the loads of every net."""
    bus_pins = bus_pins or {}
    for instance, (cell, connections) in module.instances.items():
        bits = {}
        for pin, nets in connections.items():
            is_bus = (cell in modules and modules[cell].ports.get(pin, (None, None))[1]) or pin in bus_pins.get(cell, ())
            if len(nets) == 1 and not is_bus:
                bits[pin] = nets[0]
                continue
            for index, net in enumerate(reversed(nets)):
                bits[f"{pin}[{index}]"] = net
        module.instances[instance] = (cell, bits)
        for pin, net in bits.items():
            module.loads[net].append((instance, pin))


def read_level(path, name, block=None):
    """One level's module with its pins resolved; a block module, if given, is instantiated inside it."""
    modules = read_netlist(path)
    if name not in modules:
        raise ParseError(f"{path} has no module {name}")
    both = {name: modules[name]}
    if block is not None:
        both[block.name] = block
    resolve_pins(both[name], both)
    return modules[name]


# CHAIN TRACE
def cell_kind(cell, modules):
    if cell in modules:
        return "block"
    if re.match(r"SDF[HL]x\d+_ASAP7", cell):
        return "scan_flop"
    if re.match(r"DLLx\d+_ASAP7|DHLx\d+_ASAP7", cell):
        return "latch"
    if re.match(r"(BUF|HB\d)x\w+_ASAP7", cell):
        return "buffer"
    if re.match(r"INVx\w+_ASAP7", cell):
        return "inverter"
    return "other"


def next_stop(module, modules, net):
    """The one chain element that a net feeds, looking through buffers and inverters."""
    stops = []
    pending = [(net, 0, ())]
    seen = set()
    while pending:
        current, inversions, path = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"scan_out\[\d+\]$", current) and module.ports.get(current.split("[")[0], ("",))[0] == "output":
            stops.append(("port", current, inversions, path))
        for instance, pin in module.loads.get(current, []):
            cell, bits = module.instances[instance]
            kind = cell_kind(cell, modules)
            if kind == "scan_flop" and pin == "SI":
                stops.append(("scan_flop", instance, inversions, path))
            elif kind == "latch" and pin == "D":
                stops.append(("latch", instance, inversions, path))
            elif kind == "block" and re.match(r"scan_in\[\d+\]$", pin):
                stops.append(("block", (instance, pin), inversions, path))
            elif kind in ("buffer", "inverter") and pin == "A" and "Y" in bits:
                pending.append((bits["Y"], inversions + (kind == "inverter"), path + (instance,)))
    if len(stops) != 1:
        found = ", ".join(str(stop[1]) for stop in stops) or "nothing"
        raise ParseError(f"{module.name}: net {net} feeds {len(stops)} chain elements ({found}), expected one")
    return stops[0]


def trace_chain(module, modules, start, traces):
    """Flops, latches, inversions and blocks on the chain from an input port bit to its output port.

    Every element in "cells" is (instance path, kind, polarity at its output relative to scan_in).
    "path" lists the buffers and inverters that carry the chain between elements."""
    flops = 0
    latches = 0
    inversions = 0
    blocks = []
    cells = []
    path_cells = []
    net = start
    for _ in range(100000):
        kind, element, path_inversions, path = next_stop(module, modules, net)
        inversions += path_inversions
        path_cells += path
        if kind == "port":
            return {"end": element, "flops": flops, "latches": latches, "inverted": inversions % 2, "blocks": blocks,
                    "cells": cells, "path": path_cells}
        if kind == "block":
            instance, pin = element
            cell, bits = module.instances[instance]
            if cell not in traces:
                raise ParseError(f"{module.name}: chain from {start} enters {instance}, a {cell} without traced chains")
            inner = traces[cell][pin.replace("scan_in", "scan_out")]
            flops += inner["flops"]
            latches += inner["latches"]
            cells += [(instance + SEPARATOR + name, inner_kind, (polarity + inversions) % 2)
                      for name, inner_kind, polarity in inner["cells"]]
            path_cells += [instance + SEPARATOR + name for name in inner["path"]]
            inversions += inner["inverted"]
            blocks.append(instance)
            net = bits.get(pin.replace("scan_in", "scan_out"))
        else:
            cell, bits = module.instances[element]
            if kind == "scan_flop":
                flops += 1
                inversions += 1
                net = bits.get("QN")
            else:
                latches += 1
                net = bits.get("Q")
            cells.append((element, kind, inversions % 2))
        if net is None:
            raise ParseError(f"{module.name}: chain from {start} stops at an unconnected output of {element}")
    raise ParseError(f"{module.name}: chain from {start} does not end")


def trace_level(module, modules, traces, count=None):
    """Chains of a module keyed by their output port, checked to run scan_in[i] to scan_out[i]."""
    chains = {}
    if count is None:
        count = module.ports.get("scan_in", (None, 0))[1] or 0
    for index in range(count):
        start = f"scan_in[{index}]"
        chain = trace_chain(module, modules, start, traces)
        if chain["end"] != f"scan_out[{index}]":
            raise ParseError(f"{module.name}: chain from {start} ends at {chain['end']}")
        chains[chain["end"]] = chain
    return chains


# LIBERTY
def parse_function(text):
    """A Liberty function as nested tuples: ("pin", name), ("const", 0|1), ("not", x), ("and"|"or"|"xor", x, y)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def product():
        node = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        token = take() if peek() is not None else None
        if token == "(":
            node = expression()
            if take() != ")":
                raise ParseError(f"unbalanced parentheses in function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ParseError(f"cannot read function '{text}' at '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = expression()
    if position != len(tokens):
        raise ParseError(f"cannot read function '{text}': '{tokens[position]}' left over")
    return node


def function_pins(node, found=None):
    found = set() if found is None else found
    if node[0] == "pin":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            function_pins(child, found)
    return found


class CellModel:
    """A standard cell's logic: combinational outputs, or a flop or latch with its state variables."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}  # pin: function of inputs and state variables
        self.sequential = None  # ("ff"|"latch", {attribute: function or name})
        self.clock_gate = None
        self.gate_pins = {}

    @property
    def kind(self):
        if self.sequential:
            return self.sequential[0]
        return "comb"


def liberty_files(cells):
    """The kit's typical-corner Liberty files for the threshold voltages that the cells use."""
    thresholds = {match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", cell))}
    files = []
    for threshold in sorted(thresholds):
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(LIBRARY_FOLDER,
                                                  f"asap7sc7p5t_{family}_{THRESHOLD_LIBRARIES[threshold]}_TT_nldm_*.lib*")))
            found = [path for path in found if "FAKE" not in path]
            if not found:
                raise ParseError(f"no {family} {THRESHOLD_LIBRARIES[threshold]} Liberty in {LIBRARY_FOLDER}")
            files.append(found[0])
    return files


def read_liberty(paths, wanted):
    """Cell models for the wanted cell names; bus and pin directions of other cells (macros) as well."""
    models = {}
    directions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error}")
        depth = 0
        cell = None
        group = None
        group_name = None
        pin = None
        for number, line in enumerate(lines, 1):
            text = line.split("/*")[0].strip()
            opened = line.count("{")
            closed = line.count("}")
            if depth == 1 and opened:
                found = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                cell = found.group(1) if found else None
                if cell is not None:
                    directions.setdefault(cell, {})
                    if cell in wanted:
                        models[cell] = CellModel(cell)
                        models[cell].source = path
            elif depth == 2 and cell and opened:
                found = re.match(r"(pin|bus|ff|latch|statetable)\s*\(\s*(.*?)\s*\)", text)
                group = found.group(1) if found else None
                group_name = found.group(2).replace('"', "") if found else None
                pin = {"name": group_name} if group in ("pin", "bus") else {}
                if group in ("ff", "latch"):
                    pin["state"] = [name.strip() for name in group_name.split(",")]
            elif depth == 3 and cell and group and ":" in text:
                key, value = [part.strip() for part in text.split(":", 1)]
                value = value.rstrip(";").strip().strip('"')
                pin[key] = value
            depth += opened - closed
            if depth == 2 and closed and cell and group:
                finish_group(models.get(cell), directions[cell], group, pin, path, number)
                group = None
            if depth == 1 and closed and cell:
                if cell in models:
                    finish_cell(models[cell], path)
                cell = None
    missing = sorted(set(wanted) - set(models))
    if missing:
        raise ParseError(f"unknown cell {missing[0]}: not in {', '.join(os.path.basename(path) for path in paths)}")
    return models, directions


def finish_group(model, directions, group, attributes, path, number):
    if group in ("pin", "bus"):
        direction = attributes.get("direction")
        directions[attributes["name"]] = direction
        if model is None or direction is None or direction == "internal":
            return
        if direction == "input":
            model.inputs.append(attributes["name"])
            for flag in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin"):
                if attributes.get(flag) == "true":
                    model.gate_pins[flag] = attributes["name"]
        elif direction == "output":
            text = attributes.get("function") or attributes.get("state_function")
            if text is None:
                raise ParseError(f"{path}:{number}: output {model.name}/{attributes['name']} has no function")
            model.outputs[attributes["name"]] = parse_function(text)
        else:
            raise ParseError(f"{path}:{number}: {model.name}/{attributes['name']} is {direction}")
    elif model is not None and group in ("ff", "latch"):
        functions = {key: parse_function(value) for key, value in attributes.items()
                     if key in ("next_state", "clocked_on", "clear", "preset", "data_in", "enable")}
        if attributes.get("clear") and attributes.get("preset"):
            if (attributes.get("clear_preset_var1"), attributes.get("clear_preset_var2")) not in (("L", "L"), ("L", "H")):
                raise ParseError(f"{path}:{number}: {model.name}: clear and preset together are not modelled")
            functions["clear_preset"] = attributes["clear_preset_var1"]
        model.sequential = (group, functions, attributes["state"])
    elif model is not None and group == "statetable":
        model.statetable = True


def finish_cell(model, path):
    """Checks a cell's model and turns an integrated clock gate into a latch that feeds its output."""
    if getattr(model, "statetable", False):
        pins = model.gate_pins
        if model.clock_gate is None and not {"clock_gate_enable_pin", "clock_gate_test_pin",
                                             "clock_gate_clock_pin"} <= set(pins):
            raise ParseError(f"{path}: {model.name} has a state table that is not a clock gate's")
        # Latch-based gate with its test enable ahead of the latch: the latch
        # passes ENA or SE while the clock is low.
        enable = ("or", ("pin", pins["clock_gate_enable_pin"]), ("pin", pins["clock_gate_test_pin"]))
        model.sequential = ("latch", {"data_in": enable, "enable": ("not", ("pin", pins["clock_gate_clock_pin"]))},
                            ["IQ"])
        model.clock_gate = pins
    state = model.sequential[2] if model.sequential else []
    for pin, function in model.outputs.items():
        unknown = function_pins(function) - set(model.inputs) - set(state)
        if unknown:
            raise ParseError(f"{path}: {model.name}/{pin} uses {', '.join(sorted(unknown))}")
    if model.sequential:
        for key, function in model.sequential[1].items():
            if isinstance(function, tuple) and function_pins(function) - set(model.inputs):
                raise ParseError(f"{path}: {model.name} {key} uses pins it does not have")


# FLATTENING
class FlatNetlist:
    """Every leaf cell of a level with its pins on numbered nets; blocks are expanded with their path."""

    def __init__(self):
        self.net_names = []
        self.net_index = {}
        self.instances = []  # (path, cell, {pin: net})
        self.inputs = {}  # port bit: net
        self.outputs = {}  # port bit: net
        self.constants = {}  # net: 0 or 1

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
            found = re.match(r"constant 1'b([01])$", name)
            if found:
                self.constants[self.net_index[name]] = int(found.group(1))
        return self.net_index[name]


def flatten(module, modules):
    flat = FlatNetlist()
    for name, (direction, width) in module.ports.items():
        for bit in module.port_bits(name):
            if direction == "input":
                flat.inputs[bit] = flat.net(bit)
            elif direction == "output":
                flat.outputs[bit] = flat.net(bit)
            else:
                raise ParseError(f"{module.name}: port {name} is {direction}")
    expand(flat, module, modules, "", lambda net: flat.net(net))
    return flat


def expand(flat, module, modules, prefix, outer):
    for instance, (cell, bits) in module.instances.items():
        path = prefix + instance
        if cell in modules:
            block = modules[cell]
            ports = {}
            for pin, net in bits.items():
                ports[pin] = outer(net)
            for name in block.ports:
                for bit in block.port_bits(name):
                    ports.setdefault(bit, flat.net(path + SEPARATOR + bit))

            def inner(net, path=path, ports=ports):
                if net in ports:
                    return ports[net]
                if net.startswith("constant "):
                    return flat.net(net)
                return flat.net(path + SEPARATOR + net)

            expand(flat, block, modules, path + SEPARATOR, inner)
            continue
        if not bits and PHYSICAL.match(cell):
            continue
        flat.instances.append((path, cell, {pin: outer(net) if not net.startswith("constant ") else flat.net(net)
                                            for pin, net in bits.items()}))
