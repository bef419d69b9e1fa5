#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
TILE_UTILIZATION = 0.52
PLACED_UTILIZATION_WINDOW = (TILE_UTILIZATION / 1.25, TILE_UTILIZATION)  # no clock trees or hold buffers yet
ROUTED_UTILIZATION_WINDOW = (TILE_UTILIZATION - 0.03, TILE_UTILIZATION + 0.03)  # outline on a 2.16 um grid
TOP_LAYER = {"efpga_tile": "M6", "efpga_top": "M7"}
TILE_SUPPLY_LAYER = "M6"
CHAINS = {"efpga_tile": 16, "efpga_top": 32}
TILE_CHAINS = 16
TILES_PER_ROW = 4
TOP_BALANCE = 0.02
CHANNEL_UM = 12.0
PIN_CENTER_SHARE = 0.05  # of the spine height
TILE_MASTER = "efpga_tile"
SRAM_MASTER = "fakeregfile_128x64"
CLOCK_PORTS = ("fabric_clk", "cfg_clk", "tck")

TILE_SIDES = {
    "south": ("up_link", "down_link", "fabric_clk", "cfg_clk", "fabric_rst_n", "cfg_shift",
              "cfg_capture", "scan_en", "test_mode"),
    "west": ("ring_in", "scan_in"),
    "east": ("ring_out", "scan_out"),
}


class ParseError(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths, macros, layers, sites):
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error}")
        lines = [line.split("#")[0].strip() for line in text.splitlines()]
        macro = None
        pin = None
        layer = None
        site = None
        port_layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if macro is None and words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[0] == "END" and len(words) == 2 and words[1] == site:
                site = None
            elif macro is None and pin is None and words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif layer and words[0] == "TYPE" and words[1] == "ROUTING":
                if layer not in layers:
                    layers.append(layer)
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro.pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                port_layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((port_layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] in macro.pins:
                    pin = None
                elif words[1] == macro.name:
                    macro = None


# DEF
class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.routed = False
        self.routed_layers = set()
        self.blockages = []


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def points(words):
    found = []
    for index, word in enumerate(words):
        if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
            found.append((words[index + 1], words[index + 2]))
    return found


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")
    design = Design()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ParseError(f"{path} has no UNITS or rectangular DIEAREA")
    design.units = float(units.group(1))
    scale = design.units
    design.die = tuple(int(value) / scale for value in die.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, columns, rows, step_x, step_y = match.groups()
        design.rows.append((site, int(x) / scale, int(y) / scale, int(columns), int(rows), int(step_x) / scale, int(step_y) / scale))

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        entry = {"master": master, "status": None, "x": 0.0, "y": 0.0, "orient": "N", "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["x"] = int(words[index + 2]) / scale
                entry["y"] = int(words[index + 3]) / scale
                entry["orient"] = words[index + 5]
            elif word == "HALO":
                offset = index + 1 + (words[index + 1] == "SOFT")
                entry["halo"] = tuple(int(value) / scale for value in words[offset:offset + 4])
        design.components[name] = entry

    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        name = words[1]
        entry = {"net": None, "direction": "INPUT", "use": "SIGNAL", "shapes": [], "placed": False}
        pending = []
        for index, word in enumerate(words):
            if word == "NET":
                entry["net"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "USE":
                entry["use"] = words[index + 1]
            elif word == "LAYER":
                corners = points(words[index:index + 12])[:2]
                pending.append((words[index + 1], corners))
            elif word in ("PLACED", "FIXED", "COVER"):
                x = int(words[index + 2])
                y = int(words[index + 3])
                orient = words[index + 5]
                for layer, corners in pending:
                    (x1, y1), (x2, y2) = corners
                    ax, ay = orient_point(int(x1), int(y1), orient)
                    bx, by = orient_point(int(x2), int(y2), orient)
                    entry["shapes"].append((layer, (min(ax, bx) + x) / scale, (min(ay, by) + y) / scale,
                                            (max(ax, bx) + x) / scale, (max(ay, by) + y) / scale))
                pending = []
                entry["placed"] = True
        design.pins[name] = entry

    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        for layer, segment in wire_segments(words[index:]):
            design.routed = True
            if wire_points(segment) >= 2:
                design.routed_layers.add(layer)
        design.nets[name] = connections

    for words in statements(text, "BLOCKAGES"):
        if len(words) < 2 or words[0] != "-" or words[1] != "PLACEMENT":
            continue
        if "SOFT" in words or "PARTIAL" in words:
            continue
        for first, second in zip(points(words)[0::2], points(words)[1::2]):
            design.blockages.append(tuple(int(value) / scale for value in (*first, *second)))
    return design


# A routed segment names its layer and then points. A segment of one point
# places a via, whose layer is the bottom of the cut, and draws no wire.
def wire_segments(words):
    layer = None
    segment = []
    for position, word in enumerate(words):
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
            if layer is not None:
                yield layer, segment
            layer = words[position + 1]
            segment = []
        elif word == "+" and layer is not None:
            yield layer, segment
            layer = None
        elif layer is not None:
            segment.append(word)
    if layer is not None:
        yield layer, segment


def wire_points(segment):
    count = 0
    group = None
    for word in segment[1:]:
        if word == "(":
            group = []
        elif word == ")" and group is not None:
            count += len(group) in (2, 3)
            group = None
        elif group is not None:
            group.append(word)
    return count


def orient_point(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def macro_point(macro, x, y, orient):
    width, height = macro.width, macro.height
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def footprint(component, macro):
    width, height = macro.width, macro.height
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second, tolerance=0.001):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def pin_center(pin):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    return (x1 + x2) / 2, (y1 + y2) / 2


def pin_edge(pin, die):
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    tolerance = 0.001
    if x1 <= die[0] + tolerance:
        return "west"
    if x2 >= die[2] - tolerance:
        return "east"
    if y1 <= die[1] + tolerance:
        return "south"
    if y2 >= die[3] - tolerance:
        return "north"
    return "inside"


def port_base(name):
    return name.split("[")[0]


def read_settings(paths):
    settings = {}
    for path in paths:
        try:
            with open(path) as handle:
                for line in handle:
                    match = re.match(r"\s*set\s+(?:::env\()?(\w+)\)?\s+(\S+)", line)
                    if match:
                        settings[match.group(1)] = match.group(2).strip('"{}')
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error}")
    return settings


# NETLIST
class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for net, connections in design.nets.items():
            for component, pin in connections:
                if component == "PIN":
                    port = design.pins.get(pin)
                    if port is None:
                        raise ParseError(f"net {net} names an unknown port {pin}")
                    if port["direction"] == "INPUT":
                        self.drivers[net].append(("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(component, pin)] = net
                if self.direction(component, pin) == "OUTPUT":
                    self.drivers[net].append((component, pin))
                else:
                    self.loads[net].append((component, pin))
        self.clock_cache = {}
        self.root_cache = {}

    def macro(self, component):
        master = self.design.components[component]["master"]
        if master not in self.macros:
            raise ParseError(f"no LEF for {master}")
        return self.macros[master]

    def direction(self, component, pin):
        if component not in self.design.components:
            raise ParseError(f"a net names an unknown component {component}")
        macro = self.macro(component)
        if pin not in macro.pins:
            raise ParseError(f"{macro.name} has no pin {pin}")
        return macro.pins[pin]["direction"]

    def signal_pins(self, component, direction):
        macro = self.macro(component)
        return [name for name, pin in macro.pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def kind(self, component):
        macro = self.macro(component)
        name = macro.name
        if macro.kind.startswith("BLOCK"):
            return "block"
        if "SI" in macro.pins and "SE" in macro.pins:
            return "scan_flop"
        if name.startswith(("DLL", "DHL")):
            return "latch"
        if name.startswith("ICG"):
            return "clock_gate"
        if name.startswith("DFF"):
            return "flop"
        if len(self.signal_pins(component, "INPUT")) == 1 and len(self.signal_pins(component, "OUTPUT")) == 1:
            return "buffer"
        return "logic"

    def clock_pin(self, component):
        for name, pin in self.macro(component).pins.items():
            if name == "CLK" and pin["direction"] == "INPUT":
                return name
        return None

    def trace_clock(self, net):
        if net in self.clock_cache:
            return self.clock_cache[net]
        self.clock_cache[net] = (frozenset(), frozenset())
        ports = set()
        gates = set()
        for component, pin in self.drivers[net]:
            if component == "PIN":
                ports.add(pin)
                continue
            kind = self.kind(component)
            if kind == "clock_gate":
                gates.add(component)
                inputs = [self.clock_pin(component)]
            elif kind in ("buffer", "logic"):
                inputs = self.signal_pins(component, "INPUT")
            else:
                continue
            for input_pin in inputs:
                upstream = self.net_of.get((component, input_pin))
                if upstream:
                    upstream_ports, upstream_gates = self.trace_clock(upstream)
                    ports |= upstream_ports
                    gates |= upstream_gates
        self.clock_cache[net] = (frozenset(ports), frozenset(gates))
        return self.clock_cache[net]

    def feeds_block(self, gate):
        if gate in self.root_cache:
            return self.root_cache[gate]
        pending = [self.net_of.get((gate, pin)) for pin in self.signal_pins(gate, "OUTPUT")]
        seen = set()
        found = False
        while pending and not found:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in self.loads[net]:
                if component == "PIN":
                    continue
                kind = self.kind(component)
                if kind == "block":
                    found = True
                    break
                if kind in ("buffer", "logic", "clock_gate"):
                    pending.extend(self.net_of.get((component, output)) for output in self.signal_pins(component, "OUTPUT"))
        self.root_cache[gate] = found
        return found

    def tree(self, component):
        pin = self.clock_pin(component)
        net = self.net_of.get((component, pin)) if pin else None
        if net is None:
            return None, None
        ports, gates = self.trace_clock(net)
        ports = sorted(port for port in ports if port in CLOCK_PORTS) or sorted(ports)
        domain = "+".join(ports)
        name = domain + (" gated" if any(self.feeds_block(gate) for gate in gates) else "")
        return name, domain

    def first_stage(self, component):
        net = self.net_of.get((component, "D"))
        for _ in range(8):
            if net is None or not self.drivers[net]:
                return False
            source, pin = self.drivers[net][0]
            if source == "PIN":
                return False
            kind = self.kind(source)
            if kind == "buffer":
                net = self.net_of.get((source, self.signal_pins(source, "INPUT")[0]))
                continue
            if kind in ("scan_flop", "flop", "latch"):
                return self.tree(source)[1] != self.tree(component)[1]
            return False
        return False

    def chain_steps(self, net):
        pending = [net]
        seen = set()
        found = []
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for component, pin in self.loads[net]:
                if component == "PIN":
                    if port_base(pin) == "scan_out":
                        found.append(("port", pin))
                    continue
                kind = self.kind(component)
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", component))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", component))
                elif kind == "block" and pin.startswith("scan_in["):
                    found.append(("block", component, pin))
                elif kind == "buffer":
                    output = self.signal_pins(component, "OUTPUT")[0]
                    pending.append(self.net_of.get((component, output)))
        return found

    def output_net(self, component):
        for pin in self.signal_pins(component, "OUTPUT"):
            net = self.net_of.get((component, pin))
            if net:
                return net
        return None


def walk_chain(netlist, start_net, limit):
    elements = []
    net = start_net
    while len(elements) <= limit:
        steps = netlist.chain_steps(net)
        if len(steps) != 1:
            problem = "is open" if not steps else "branches"
            return elements, None, f"{problem} after {len(elements)} elements"
        step = steps[0]
        if step[0] == "port":
            return elements, step[1], None
        elements.append(step)
        if step[0] == "block":
            component, pin = step[1], step[2]
            net = netlist.net_of.get((component, pin.replace("scan_in", "scan_out")))
        else:
            net = netlist.output_net(step[1])
    return elements, None, "loops"


def chain_runs(netlist, elements):
    changes = 0
    missing = []
    previous_tree = None
    latch_since = False
    for element in elements:
        kind, component = element[0], element[1]
        if kind == "latch":
            latch_since = True
            continue
        tree = netlist.tree(component)[0]
        if previous_tree is not None and tree != previous_tree:
            changes += 1
            if not latch_since:
                missing.append(component)
        previous_tree = tree
        latch_since = False
    return changes, missing


# CHECKS
class Report:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def line(self, passed, name, detail):
        self.count += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def core_area(design, sites):
    area = 0.0
    for site, x, y, columns, rows, step_x, step_y in design.rows:
        if site not in sites:
            raise ParseError(f"no LEF for site {site}")
        width, height = sites[site]
        area += columns * rows * width * height
    return area


def core_box(design, sites):
    boxes = []
    for site, x, y, columns, rows, step_x, step_y in design.rows:
        width, height = sites[site]
        boxes.append((x, y, x + (columns - 1) * step_x + width, y + (rows - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_utilization(report, level, design, macros, sites, stage):
    core = core_area(design, sites)
    if core <= 0:
        report.line(False, "utilization", "the DEF has no rows")
        return
    area = 0.0
    for component in design.components.values():
        macro = macros.get(component["master"])
        if macro is None:
            raise ParseError(f"no LEF for {component['master']}")
        if macro.kind.startswith("CORE") and "SPACER" not in macro.kind:
            area += macro.width * macro.height
    utilization = area / core
    if level == "efpga_top":
        report.line(True, "utilization", f"{utilization:.1%} of the free rows ({stage}), which have no target at the top")
        return
    low, high = ROUTED_UTILIZATION_WINDOW if stage == "routed" else PLACED_UTILIZATION_WINDOW
    report.line(low <= utilization <= high, "utilization",
                f"{utilization:.1%} of the core ({area:.0f} of {core:.0f} um2, {stage}), window {low:.1%} to {high:.1%}")


def check_settings(report, level, settings):
    if level == "efpga_tile":
        value = settings.get("CORE_UTILIZATION")
        if value is None:
            report.line(False, "utilization setting", "no CORE_UTILIZATION in the settings")
        else:
            report.line(abs(float(value) - TILE_UTILIZATION) < 1e-6, "utilization setting",
                        f"CORE_UTILIZATION {value}, target {TILE_UTILIZATION}")


def check_pins(report, level, design):
    die = design.die
    signals = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signals.items() if not pin["placed"] or not pin["shapes"])
    if unplaced:
        report.line(False, "pin sides", f"{len(unplaced)} pins unplaced, such as {unplaced[0]}")
        return
    wrong = []
    if level == "efpga_tile":
        expected = {base: side for side, bases in TILE_SIDES.items() for base in bases}
        for name, pin in sorted(signals.items()):
            side = expected.get(port_base(name))
            edge = pin_edge(pin, die)
            if side is None or edge != side:
                wrong.append(f"{name} on {edge}, expected {side or 'no port of this name'}")
        uneven = []
        for west, east in (("ring_in", "ring_out"), ("scan_in", "scan_out")):
            for name, pin in signals.items():
                if port_base(name) != west:
                    continue
                partner = signals.get(name.replace(west, east))
                if partner is None or abs(pin_center(pin)[1] - pin_center(partner)[1]) > 0.001:
                    uneven.append(name)
        report.line(not wrong, "pin sides",
                    f"{len(signals)} pins, {len(wrong)} on a wrong edge" + (f": {'; '.join(wrong[:4])}" if wrong else ""))
        report.line(not uneven, "pin heights",
                    "ring and scan inputs and outputs at equal heights" if not uneven
                    else f"{len(uneven)} inputs not level with their outputs, such as {uneven[0]}")
        supply_layers = sorted({shape[0] for pin in design.pins.values() if pin["use"] in ("POWER", "GROUND")
                                for shape in pin["shapes"]})
        report.line(supply_layers == [TILE_SUPPLY_LAYER], "supply pins",
                    f"on {', '.join(supply_layers) or 'no layer'}, expected {TILE_SUPPLY_LAYER}")
        return
    for name, pin in sorted(signals.items()):
        edge = pin_edge(pin, die)
        if edge != "west":
            wrong.append(f"{name} on {edge}")
    report.line(not wrong, "pin sides",
                f"{len(signals)} pins, {len(wrong)} off the west edge" + (f": {'; '.join(wrong[:4])}" if wrong else ""))


def tile_rows(design, macros):
    tiles = {name: component for name, component in design.components.items() if component["master"] == TILE_MASTER}
    if not tiles:
        return None
    centers = sorted((footprint(component, macros[TILE_MASTER])[1] + footprint(component, macros[TILE_MASTER])[3]) / 2
                     for component in tiles.values())
    middle = (centers[0] + centers[-1]) / 2
    lower = {name: component for name, component in tiles.items()
             if (footprint(component, macros[TILE_MASTER])[1] + footprint(component, macros[TILE_MASTER])[3]) / 2 < middle}
    upper = {name: component for name, component in tiles.items() if name not in lower}
    return upper, lower


def check_top_floorplan(report, design, macros):
    if TILE_MASTER not in macros:
        raise ParseError(f"no LEF for {TILE_MASTER}")
    rows = tile_rows(design, macros)
    if rows is None:
        report.line(False, "macro orientation", "no tiles in the DEF")
        return
    upper, lower = rows
    wrong = [f"{name} {component['orient']}" for name, component in upper.items() if component["orient"] != "N"]
    wrong += [f"{name} {component['orient']}" for name, component in lower.items() if component["orient"] != "FS"]
    if len(upper) != TILES_PER_ROW or len(lower) != TILES_PER_ROW:
        wrong.append(f"rows of {len(upper)} and {len(lower)} tiles")

    srams = {name: component for name, component in design.components.items() if component["master"] == SRAM_MASTER}
    if SRAM_MASTER in macros:
        sram = macros[SRAM_MASTER]
        for name, component in srams.items():
            box = footprint(component, sram)
            center_x = (box[0] + box[2]) / 2
            pin_x = []
            for pin in sram.pins.values():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                for layer, x1, y1, x2, y2 in pin["rects"]:
                    x, y = macro_point(sram, (x1 + x2) / 2, (y1 + y2) / 2, component["orient"])
                    pin_x.append(component["x"] + x)
            partners = [other for other in srams if other != name]
            if not partners or not pin_x:
                continue
            partner = min(partners, key=lambda other: abs(srams[other]["x"] - component["x"]) + abs(srams[other]["y"] - component["y"]))
            partner_x = sum(footprint(srams[partner], sram)[0::2]) / 2
            pins_west = sum(pin_x) / len(pin_x) < center_x
            if pins_west != (partner_x > center_x):
                wrong.append(f"{name} pins face its partner")
    report.line(not wrong, "macro orientation",
                f"{len(upper) + len(lower)} tiles (upper N, lower FS) and {len(srams)} SRAMs with pins outward"
                if not wrong else "; ".join(wrong[:4]))

    gaps = []
    for row in (upper, lower):
        boxes = sorted(footprint(component, macros[TILE_MASTER]) for component in row.values())
        gaps += [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    worst = max(gaps) if gaps else 0.0
    report.line(bool(gaps) and all(0 <= gap <= CHANNEL_UM for gap in gaps), "channels",
                f"widest channel between tiles {worst:.2f} um, limit {CHANNEL_UM} um")

    spine_low = max(footprint(component, macros[TILE_MASTER])[3] for component in lower.values())
    spine_high = min(footprint(component, macros[TILE_MASTER])[1] for component in upper.values())
    heights = [pin_center(pin)[1] for pin in design.pins.values()
               if pin["use"] not in ("POWER", "GROUND") and pin["shapes"]]
    outside = [height for height in heights if not spine_low <= height <= spine_high]
    offset = (min(heights) + max(heights)) / 2 - (spine_low + spine_high) / 2 if heights else 0.0
    limit = PIN_CENTER_SHARE * (spine_high - spine_low)
    report.line(not outside and abs(offset) <= limit, "pins on the spine",
                f"{len(outside)} pins outside the spine ({spine_low:.1f} to {spine_high:.1f} um), "
                f"span centered {offset:+.1f} um off, limit {limit:.1f} um")


def check_keepouts(report, design, macros, sites, settings):
    core = core_box(design, sites)
    keepouts = list(design.blockages)
    macro_count = 0
    setting_halo = float(settings.get("MACRO_HALO", 0.0))
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if not macro.kind.startswith("BLOCK"):
            continue
        macro_count += 1
        box = footprint(component, macro)
        left, bottom, right, top = component["halo"] or (setting_halo,) * 4
        keepouts.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    outside = 0
    inside = 0
    for name, component in design.components.items():
        macro = macros[component["master"]]
        if not macro.kind.startswith("CORE") or component["status"] is None:
            continue
        box = footprint(component, macro)
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            outside += 1
        if any(overlap(box, keepout) for keepout in keepouts):
            inside += 1
    report.line(outside == 0 and inside == 0, "keep-outs",
                f"{outside} cells outside the core rows, {inside} cells in the {len(keepouts)} keep-outs "
                f"({macro_count} macros with their halos of {setting_halo} um unless the DEF gives one, "
                f"{len(design.blockages)} placement blockages)")


def check_layers(report, level, design, settings, stage, tech_layers):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low not in tech_layers or high not in tech_layers:
        report.line(False, "routing layers", f"settings give {low} to {high}, not layers of the kit")
        return
    allowed = tech_layers[tech_layers.index(low):tech_layers.index(high) + 1]
    problems = []
    if high != TOP_LAYER[level]:
        problems.append(f"top layer {high}, expected {TOP_LAYER[level]}")
    pin_layers = {shape[0] for pin in design.pins.values() if pin["use"] not in ("POWER", "GROUND") for shape in pin["shapes"]}
    problems += [f"pins on {layer}" for layer in sorted(pin_layers - set(allowed))]
    if stage == "routed":
        used = {layer for layer in design.routed_layers if layer in tech_layers}
        problems += [f"wires on {layer}" for layer in sorted(used - set(allowed))]
    report.line(not problems, "routing layers",
                f"{low} to {high}" + (f" ({stage} wires checked)" if stage == "routed" else "")
                + (": " + "; ".join(problems) if problems else ""))


def tile_chain_lengths(path, macros):
    design = read_def(path)
    netlist = Netlist(design, macros)
    lengths = {}
    for chain in range(TILE_CHAINS):
        net = design.pins.get(f"scan_in[{chain}]", {}).get("net")
        elements, port, problem = walk_chain(netlist, net, 100000)
        if problem or port != f"scan_out[{chain}]":
            raise ParseError(f"tile chain {chain} in {path} does not run from scan_in to scan_out")
        lengths[chain] = sum(1 for element in elements if element[0] == "flop")
    return lengths


def check_chains(report, level, design, macros, tile_lengths):
    netlist = Netlist(design, macros)
    count = CHAINS[level]
    scan_flops = {name for name in design.components if netlist.kind(name) == "scan_flop"}
    limit = len(design.components)
    lengths = {}
    seen = set()
    structure = []
    ends = []
    for chain in range(count):
        port = design.pins.get(f"scan_in[{chain}]")
        if port is None or port["net"] is None:
            structure.append(f"chain {chain} has no scan_in net")
            continue
        elements, end, problem = walk_chain(netlist, port["net"], limit)
        if problem:
            structure.append(f"chain {chain} {problem}")
            continue
        if end != f"scan_out[{chain}]":
            structure.append(f"chain {chain} ends on {end}")
        flops = [element[1] for element in elements if element[0] == "flop"]
        seen.update(flops)

        if level == "efpga_tile":
            stretch = elements
        else:
            blocks = [element for element in elements if element[0] == "block"]
            pins = {element[2] for element in blocks}
            names = [element[1] for element in blocks]
            row = 0 if chain < TILE_CHAINS else 1
            rows = tile_rows(design, macros)
            members = rows[row] if rows else {}
            order = [design.components[name]["x"] for name in names]
            if (len(blocks) != TILES_PER_ROW or pins != {f"scan_in[{chain % TILE_CHAINS}]"}
                    or any(name not in members for name in names) or order != sorted(order)):
                structure.append(f"chain {chain} does not pass tile chain {chain % TILE_CHAINS} of row {row} west to east")
            last_block = max(index for index, element in enumerate(elements) if element[0] == "block") if blocks else -1
            stretch = elements[last_block + 1:]
            if not stretch or stretch[0][0] != "latch":
                structure.append(f"chain {chain} has no latch after the partition crossing")
        changes, missing = chain_runs(netlist, stretch)
        if level == "efpga_tile":
            if changes != 1:
                structure.append(f"chain {chain} changes tree {changes} times")
            if not stretch or stretch[-1][0] != "latch":
                structure.append(f"chain {chain} has no latch at its end")
        if missing:
            structure.append(f"chain {chain} changes tree without a latch before {missing[0]}")
        for index, element in enumerate(stretch):
            if element[0] != "latch" or index == 0:
                continue
            before = [item for item in stretch[:index] if item[0] == "flop"]
            if before and netlist.tree(element[1])[0] != netlist.tree(before[-1][1])[0]:
                structure.append(f"latch {element[1]} is not clocked by the tree before it")
        if flops and netlist.first_stage(flops[-1]):
            ends.append(f"chain {chain} ends on {flops[-1]}")

        length = len(flops)
        if level == "efpga_top":
            length += sum(tile_lengths[chain % TILE_CHAINS] for element in elements if element[0] == "block")
        lengths[chain] = length

    unchained = len(scan_flops - seen)
    report.line(len(lengths) == count and unchained == 0 and not structure, "chains",
                f"{len(lengths)} of {count} chains traced, {unchained} scan flops outside them"
                + (": " + "; ".join(structure[:4]) if structure else ", one run per tree with latches at every change"))
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        if level == "efpga_tile":
            balanced = longest - shortest <= 1
            limit_text = "within one flop"
        else:
            balanced = longest - shortest <= TOP_BALANCE * longest
            limit_text = f"within {TOP_BALANCE:.0%} of the longest"
        report.line(balanced, "chain balance", f"{shortest} to {longest} flops, {limit_text}")
    else:
        report.line(False, "chain balance", "no chain traced")
    report.line(not ends, "chain ends", "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends[:4]))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed DEF and the flow settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append", default=[], help="flow settings (Tcl set lines)")
    parser.add_argument("--lef", action="append", default=[], help="LEF beyond the kit's technology and cells")
    parser.add_argument("--tile-def", help="the tile's DEF, for the tile chain lengths at the top")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    kit = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if arguments.level == "efpga_top":
        kit.append(os.path.join(platform, f"{SRAM_MASTER}.lef"))
    try:
        macros = {}
        layers = []
        sites = {}
        read_lef(kit + arguments.lef, macros, layers, sites)
        settings = read_settings(arguments.settings)
        design = read_def(arguments.def_file)
        stage = "routed" if design.routed else "placed"
        tile_lengths = None
        if arguments.level == "efpga_top":
            if not arguments.tile_def:
                raise ParseError("the top needs --tile-def for the tile chain lengths")
            tile_lengths = tile_chain_lengths(arguments.tile_def, macros)

        report = Report()
        check_utilization(report, arguments.level, design, macros, sites, stage)
        check_settings(report, arguments.level, settings)
        check_pins(report, arguments.level, design)
        if arguments.level == "efpga_top":
            check_top_floorplan(report, design, macros)
        check_keepouts(report, design, macros, sites, settings)
        check_layers(report, arguments.level, design, settings, stage, layers)
        check_chains(report, arguments.level, design, macros, tile_lengths)
    except (ParseError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 2
    print(f"check_floorplan {arguments.level}: {report.count} checks, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
