#!/usr/bin/env python3
"""Hand-off timing views of efpga_top against the routed top's own timing of the same ports."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 2.0      # about twice the error of interpolating the views' tables at the port slew and load
TIMER_SECONDS = 900
VIEW_NAME = re.compile(r"efpga_top(?:_(test))?_(slow|typical|fast)\.lib$")
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# A few ports of each interface, with the clock that their budget names
SAMPLES = {
    "func": [
        ("soc_in[0]", "fabric_clk"), ("soc_in[127]", "fabric_clk"),
        ("soc_out[0]", "fabric_clk"), ("soc_out[127]", "fabric_clk"), ("soc_out_advance", "fabric_clk"),
        ("ring_in[0]", "cfg_clk"), ("ring_in_valid", "cfg_clk"),
        ("ring_out[7]", "cfg_clk"), ("ring_out_valid", "cfg_clk"),
        ("tdi", "tck"), ("tms", "tck"), ("tdo", "tck"),
    ],
    "test": [
        ("scan_in[0]", "cfg_clk"), ("scan_in[31]", "cfg_clk"),
        ("scan_out[0]", "cfg_clk"), ("scan_out[31]", "cfg_clk"), ("scan_en", "cfg_clk"),
        ("soc_in[0]", "cfg_clk"), ("soc_out[0]", "cfg_clk"),
        ("ring_in[0]", "cfg_clk"), ("ring_out[0]", "cfg_clk"),
        ("tdi", "tck"), ("tdo", "tck"),
    ],
}


class CheckError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text):
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise CheckError(f"unreadable Liberty at line {line}: {text[position:position + 40]!r}")
            return
        position = match.end()
        token = match.group(3) or match.group(4) or match.group(5)
        if token:
            yield token


def read_liberty(path):
    try:
        tokens = list(liberty_tokens(Path(path).read_text()))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif token == ";":
                index += 1
            elif tokens[index + 1] == ":":
                stack[-1].attributes[token] = tokens[index + 2].strip('"')
                index += 3
            elif tokens[index + 1] == "(":
                close = tokens.index(")", index)
                arguments = [word.strip('"') for word in tokens[index + 2:close] if word != ","]
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = close + 2
                else:
                    stack[-1].attributes[token] = arguments
                    index = close + 1
            else:
                raise CheckError(f"unexpected {token!r} in {path}")
    except (IndexError, ValueError):
        raise CheckError(f"{path} ends inside a statement")
    if len(stack) != 1 or len(root.groups) != 1 or root.groups[0].kind != "library":
        raise CheckError(f"{path} is not one complete library")
    return root.groups[0]


def numbers(text):
    try:
        return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]
    except ValueError:
        raise CheckError(f"not a list of numbers: {text[:40]!r}")


def bracket(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(index) - 2 and value > index[low + 1]:
        low += 1
    return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])


def table_value(table, template, point):
    """The table interpolated (and extrapolated linearly) at point, a dict of variable values."""
    rows = [numbers(row) for row in table.attributes.get("values", [])]
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        if not index or variable not in point:
            raise CheckError(f"table {table.kind} has no index or no value for {variable}")
        axes.append((numbers(index[0]), point[variable]))
    if not rows or not axes:
        raise CheckError(f"table {table.kind} has no values")
    first, second, share = bracket(*axes[0])
    if len(axes) == 1:
        row = rows[0]
        return row[first] + (row[second] - row[first]) * share
    left, right, across = bracket(*axes[1])
    low = rows[first][left] + (rows[first][right] - rows[first][left]) * across
    high = rows[second][left] + (rows[second][right] - rows[second][left]) * across
    return low + (high - low) * share


class View:
    def __init__(self, path):
        self.path = path
        self.library = read_liberty(path)
        if self.library.attributes.get("time_unit") != "1ps":
            raise CheckError(f"{path} has time unit {self.library.attributes.get('time_unit')}, not 1ps")
        self.templates = {group.names[0]: group for group in self.library.find("lu_table_template")}
        self.templates["scalar"] = Group("lu_table_template", ["scalar"])
        cells = [cell for cell in self.library.find("cell") if cell.names == ["efpga_top"]]
        if len(cells) != 1:
            raise CheckError(f"{path} has no cell efpga_top")
        self.pins = {}
        for group in cells[0].groups:
            for pin in [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []:
                self.pins[pin.names[0]] = pin

    def arc(self, port, clock, kind, slew, load):
        """The view's setup or hold constraint, or its late or early clock-to-output, in ps."""
        if port not in self.pins:
            raise CheckError(f"the view has no pin {port}")
        pin = self.pins[port]
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew,
                 "input_net_transition": slew,
                 "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0))}
        groups = [timing for timing in pin.find("timing") if timing.attributes.get("related_pin") == clock]
        if kind in ("setup", "hold"):
            wanted = [timing for timing in groups if timing.attributes.get("timing_type") == f"{kind}_rising"]
            tables = ("rise_constraint", "fall_constraint")
        else:
            wanted = [timing for timing in groups if timing.attributes.get("timing_type") == "rising_edge"]
            early = [timing for timing in wanted if "sdf_cond" in timing.attributes]
            if kind == "early" and early:
                wanted = early
            else:
                wanted = [timing for timing in wanted if "sdf_cond" not in timing.attributes]
            tables = ("cell_rise", "cell_fall")
        values = []
        for timing in wanted:
            for table in timing.groups:
                if table.kind in tables:
                    if table.names[0] not in self.templates:
                        raise CheckError(f"{port} uses the undefined template {table.names[0]}")
                    values.append(table_value(table, self.templates[table.names[0]], point))
        if not values:
            raise CheckError(f"the view has no {kind} arc from {clock} at {port}")
        return min(values) if kind == "early" else max(values)


# LEF
def lef_pins(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", match.group(2))
        layers = set(re.findall(r"\bLAYER\s+(\w+)", match.group(2)))
        pins[match.group(1)] = (use.group(1) if use else "SIGNAL", layers)
    if not pins:
        raise CheckError(f"{path} has no pins")
    return pins


# CONSTRAINTS
def port_electrical(path):
    """The slew of every input and the load of every output, from the view's constraints."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    slew = re.findall(r"^set_input_transition\s+([\d.]+)\s+\[all_inputs\]", text, re.M)
    load = re.findall(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if len(slew) != 1 or len(load) != 1 or re.search(r"^set_driving_cell", text, re.M):
        raise CheckError(f"{path} must set one input transition and one load for all ports, and no driving cell")
    return float(slew[0]), float(load[0])


# TOP TIMING
REPORT_HEADER = re.compile(r"^PORT (\S+) (max|min)$")
PATH_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+(?:[\^v] )?\s*(.*?)\s*$")
FRAME_LINE = re.compile(r"^(?:Startpoint:|Endpoint:|Path Group:|Path Type:|\s+\(.*\)$|\s*Delay\s+Time\s+Description$|-+$)")


class WorstPath:
    """One worst path of the timer's full report: its ends, clocks and time lines."""

    def __init__(self, lines):
        text = "\n".join(lines)
        start = re.search(r"Startpoint: (\S+)\s*\(([^)]*)\)", text)
        end = re.search(r"Endpoint: (\S+)\s*\(([^)]*)\)", text)
        kind = re.search(r"^Path Type: (max|min)$", text, re.M)
        if not start or not end or not kind:
            raise CheckError("a path without its start, end or type")
        self.start, self.start_kind = start.groups()
        self.end, self.end_kind = end.groups()
        self.delay = kind.group(1)
        self.launch = []
        self.capture = []
        section = self.launch
        for line in lines:
            if not line.strip() or FRAME_LINE.match(line):
                continue
            match = PATH_LINE.match(line)
            if not match:
                raise CheckError(f"unparsed line {line.strip()[:80]!r}")
            delay, time, label = match.groups()
            section.append((float(delay) if delay else None, float(time), label))
            if label == "data arrival time" and section is self.launch:
                section = self.capture
            elif label == "slack (MET)" or label == "slack (VIOLATED)":
                break

    def line(self, section, label):
        found = [(delay, time) for delay, time, text in section if text == label]
        if not found:
            raise CheckError(f"the {self.delay} path of {self.start} to {self.end} has no line '{label}'")
        return found[0]


def read_report(path, samples):
    """{(port, max or min): worst path or None} from the timer's report."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    blocks = {}
    current = None
    for line in lines:
        match = REPORT_HEADER.match(line)
        if match:
            current = blocks.setdefault(match.groups(), [])
        elif current is None:
            if line.strip() and not line.startswith("#"):
                raise CheckError(f"unparsed line in {path}: {line[:80]!r}")
        else:
            current.append(line)
    paths = {}
    for (port, delay), block in blocks.items():
        text = [line for line in block if line.strip()]
        if text == ["No paths found."]:
            paths[(port, delay)] = None
            continue
        try:
            paths[(port, delay)] = WorstPath(block)
        except CheckError as error:
            raise CheckError(f"{path}, {port} {delay}: {error}")
    missing = [f"{port} {delay}" for port, _ in samples for delay in ("max", "min") if (port, delay) not in paths]
    if missing:
        raise CheckError(f"{path} has no report of {', '.join(missing)}")
    return paths


def top_arc(path, port, clock, delay, direction):
    """The arc that the worst path from or to the port gives, in ps."""
    if path is None:
        raise CheckError(f"the top has no {delay} path {'from' if direction == 'input' else 'to'} {port}")
    if path.delay != delay:
        raise CheckError(f"the report of {port} {delay} holds a {path.delay} path")
    if direction == "input":
        if path.start != port or path.start_kind != f"input port clocked by {clock}" \
                or not path.end_kind.endswith(f"clocked by {clock}"):
            raise CheckError(f"the worst {delay} path from {port} runs from {path.start} ({path.start_kind}) "
                             f"to {path.end} ({path.end_kind})")
        launch = path.line(path.launch, "input external delay")[1]
        arrival = path.line(path.launch, "data arrival time")[1]
        latency = path.line(path.capture, "clock network delay (propagated)")[0]
        # The check's line adds to the required time, so it is the hold time
        # and the setup time negated.
        check = path.line(path.capture, f"library {'setup' if delay == 'max' else 'hold'} time")[0]
        data = arrival - launch
        return data - latency - check if delay == "max" else latency + check - data
    if path.end != port or path.end_kind != f"output port clocked by {clock}" \
            or not path.start_kind.endswith(f"clocked by {clock}"):
        raise CheckError(f"the worst {delay} path to {port} runs from {path.start} ({path.start_kind}) "
                         f"to {path.end} ({path.end_kind})")
    path.line(path.launch, "clock network delay (propagated)")
    edge = path.launch[0]
    if not edge[2].startswith(f"clock {clock} "):
        raise CheckError(f"the {delay} path to {port} does not start at an edge of {clock}")
    return path.line(path.launch, "data arrival time")[1] - edge[1]


def run_timer(timer, mode, corner, samples, report, layout, tile):
    environment = dict(os.environ, DESIGN_NAME="efpga_top", RESULTS_DIR=layout, TILE_DIR=tile,
                       CORNER=corner, MODE=mode, REPORT=str(report),
                       PORTS=" ".join(f"{{{port}}} {clock}" for port, clock in samples))
    command = shlex.split(timer) + [str(Path("scripts") / "check_views.tcl")]
    log = report.with_suffix(".log")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMER_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the timer ran over {TIMER_SECONDS} s (log {log})")
    except OSError as error:
        raise CheckError(f"cannot run the timer: {error}")
    if result.returncode != 0:
        raise CheckError(f"the timer exited with {result.returncode} (log {log})")


# CHECKS
class Tally:
    def __init__(self):
        self.checks = 0
        self.failed = 0

    def record(self, passed, text):
        self.checks += 1
        self.failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")


def check_lef(path, tally):
    try:
        pins = lef_pins(path)
    except CheckError as error:
        tally.record(False, f"{path}: {error}")
        return set()
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        found = pins.get(supply)
        tally.record(found is not None and found == (use, {"M9"}),
                     f"{path}: {supply} is a {use} pin on M9" if found == (use, {"M9"}) else
                     f"{path}: {supply} should be a {use} pin on M9 alone, found {found}")
    return {name for name, (use, _) in pins.items() if use == "SIGNAL"}


def check_view(path, lef_signals, arguments, tally):
    match = VIEW_NAME.search(Path(path).name)
    if not match:
        tally.record(False, f"{path}: not named efpga_top[_test]_CORNER.lib, so its mode and corner are unknown")
        return
    mode = match.group(1) or "func"
    corner = CORNERS[match.group(2)]
    name = Path(path).stem
    samples = arguments.ports or SAMPLES[mode]
    try:
        view = View(path)
        slew, load = port_electrical(Path(arguments.constraints) / f"handoff_{mode}.sdc")
        report = Path(arguments.reports) / f"{name}.txt"
        if arguments.timer:
            report.parent.mkdir(parents=True, exist_ok=True)
            run_timer(arguments.timer, mode, corner, samples, report, arguments.layout, arguments.tile)
        paths = read_report(report, samples)
    except CheckError as error:
        tally.record(False, f"{name}: {error}")
        return

    if lef_signals:
        extra = sorted(set(view.pins) - lef_signals)
        missing = sorted(lef_signals - set(view.pins))
        tally.record(not extra and not missing,
                     f"{name}: its {len(view.pins)} pins are the abstract's signal pins" if not extra and not missing else
                     f"{name}: pins not in the abstract {extra[:5]}, abstract pins not in the view {missing[:5]}")

    for port, clock in samples:
        direction = view.pins[port].attributes.get("direction") if port in view.pins else None
        kinds = (("max", "setup"), ("min", "hold")) if direction == "input" else (("max", "late"), ("min", "early"))
        for delay, kind in kinds:
            label = f"{name} {port} {kind} {'to' if direction == 'input' else 'from'} {clock}"
            try:
                if direction not in ("input", "output"):
                    raise CheckError(f"the view has no input or output pin {port}")
                expected = top_arc(paths[(port, delay)], port, clock, delay, direction)
                found = view.arc(port, clock, kind, slew, load)
            except CheckError as error:
                tally.record(False, f"{label}: {error}")
                continue
            tally.record(abs(found - expected) <= TOLERANCE_PS,
                         f"{label}: view {found:.2f} ps, top {expected:.2f} ps (tolerance {TOLERANCE_PS} ps)")


def port_list(text):
    pairs = [item.split(":") for item in text.split(",") if item]
    if not pairs or any(len(pair) != 2 or not all(pair) for pair in pairs):
        raise argparse.ArgumentTypeError(f"not a list of PORT:CLOCK: {text}")
    return [tuple(pair) for pair in pairs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", nargs="+", help="Liberty views named efpga_top[_test]_{slow,typical,fast}.lib")
    parser.add_argument("--lef", required=True, help="the abstract whose pins the views must carry")
    parser.add_argument("--reports", required=True, help="folder of the timer's reports, one a view")
    parser.add_argument("--timer", help="command that runs a timing script; without it the reports are read as they are")
    parser.add_argument("--layout", default="build/efpga_top", help="the top's final layout and parasitics")
    parser.add_argument("--tile", default="build/efpga_tile", help="the tile's timing views")
    parser.add_argument("--constraints", default="constraints/efpga_top", help="folder of the views' constraints")
    parser.add_argument("--ports", type=port_list, help="PORT:CLOCK,... in place of the samples of each mode")
    arguments = parser.parse_args()

    tally = Tally()
    lef_signals = check_lef(arguments.lef, tally)
    for path in arguments.views:
        check_view(path, lef_signals, arguments, tally)
    print(f"check_views: {tally.checks} checks, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
