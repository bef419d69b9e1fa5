#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

try:
    from netlist import ParseError, read_netlist
except ImportError:
    from scan_shift import ParseError, read_netlist
from idcode import hex_word
from simulation import ROOT

TILE = "efpga_tile"
TOP = "efpga_top"
PLAYER = os.path.join(ROOT, "tests", "scan_replay", "vector_player.sv")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "fakeregfile_128x64.sv")
REPORT_LIMIT = 20
IDCODE_BITS = 32
IDCODE_NOTE = re.compile(r"IDCODE (0x[0-9A-Fa-f]{8})\b")


class StilError(Exception):
    pass


# STIL READER
TOKEN = re.compile(r'"[^"]*"|\'[^\']*\'|\{\*.*?\*\}|[{};=]|\\r\d+|[^\s{};="\']+', re.S)


class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise StilError(f"unexpected end of file{f', expected {expected}' if expected else ''}")
        if expected is not None and token != expected:
            raise StilError(f"expected '{expected}', found '{token[:40]}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if not token.startswith('"'):
            raise StilError(f"expected a quoted name, found '{token[:40]}'")
        return token[1:-1]

    def block(self):
        """Skips one balanced block."""
        self.take("{")
        depth = 1
        while depth:
            token = self.take()
            depth += (token == "{") - (token == "}")


def picoseconds(token):
    found = re.fullmatch(r"'\s*([0-9.]+)\s*(ns|ps)\s*'", token)
    if not found:
        raise StilError(f"time {token} is not a plain number of ns or ps")
    value = float(found.group(1)) * (1000 if found.group(2) == "ns" else 1)
    return int(round(value))


class Stil:
    """The STIL subset that the tester file uses, read into signals, timing, procedures and patterns."""

    def __init__(self, text):
        self.signals = {}
        self.order = []
        self.groups = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        tokens = Tokens(text)
        tokens.take("STIL")
        tokens.take()
        tokens.take(";")
        while tokens.peek() is not None:
            keyword = tokens.take()
            if keyword in ("Header", "ScanStructures"):
                tokens.block()
            elif keyword == "Signals":
                self.read_signals(tokens)
            elif keyword == "SignalGroups":
                self.read_groups(tokens)
            elif keyword == "Timing":
                self.read_timing(tokens)
            elif keyword in ("PatternBurst", "PatternExec"):
                if tokens.peek().startswith('"'):
                    tokens.take()
                tokens.block()
            elif keyword in ("Procedures", "MacroDefs"):
                target = self.procedures if keyword == "Procedures" else self.macros
                tokens.take("{")
                while tokens.peek() != "}":
                    name = tokens.name()
                    target[name] = self.read_statements(tokens)
                tokens.take("}")
            elif keyword == "Pattern":
                name = tokens.name()
                self.patterns[name] = self.read_statements(tokens)
            else:
                raise StilError(f"'{keyword[:40]}' is outside the subset the replay reads")

    def read_signals(self, tokens):
        tokens.take("{")
        while tokens.peek() != "}":
            name = tokens.name()
            direction = tokens.take()
            if direction not in ("In", "Out"):
                raise StilError(f"signal {name} has direction {direction}, not In or Out")
            tokens.take(";")
            self.signals[name] = direction
            self.order.append(name)
        tokens.take("}")

    def read_groups(self, tokens):
        tokens.take("{")
        while tokens.peek() != "}":
            name = tokens.name()
            tokens.take("=")
            expression = tokens.take()
            tokens.take(";")
            members = re.findall(r'"([^"]*)"', expression)
            if not members or re.sub(r'"[^"]*"|\+|\s', "", expression.strip("'")):
                raise StilError(f"group {name} is not a plain sum of signals")
            for member in members:
                if member not in self.signals:
                    raise StilError(f"group {name} names the unknown signal {member}")
            self.groups[name] = members
        tokens.take("}")

    def members(self, name):
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"unknown signal or group {name}")

    def read_timing(self, tokens):
        tokens.take("{")
        while tokens.peek() != "}":
            tokens.take("WaveformTable")
            name = tokens.name()
            tokens.take("{")
            tokens.take("Period")
            period = picoseconds(tokens.take())
            tokens.take(";")
            tokens.take("Waveforms")
            tokens.take("{")
            waveforms = {}
            while tokens.peek() != "}":
                members = self.members(tokens.name())
                tokens.take("{")
                while tokens.peek() != "}":
                    characters = tokens.take()
                    tokens.take("{")
                    events = []
                    while tokens.peek() != "}":
                        when = picoseconds(tokens.take())
                        kinds = tokens.take().split("/")
                        tokens.take(";")
                        if len(kinds) not in (1, len(characters)):
                            raise StilError(f"table {name}: {len(kinds)} events for the characters {characters}")
                        events.append((when, kinds))
                    tokens.take("}")
                    for position, character in enumerate(characters):
                        edges = tuple((when, kinds[position if len(kinds) > 1 else 0]) for when, kinds in events)
                        for member in members:
                            waveforms.setdefault(member, {})[character] = edges
                tokens.take("}")
            tokens.take("}")
            tokens.take("}")
            self.tables[name] = (period, waveforms)
        tokens.take("}")

    def read_assignments(self, tokens):
        assignments = []
        tokens.take("{")
        while tokens.peek() != "}":
            name = tokens.name()
            tokens.take("=")
            data = []
            while tokens.peek() != ";":
                token = tokens.take()
                if token.startswith("\\r"):
                    data.append(tokens.take() * int(token[2:]))
                elif re.fullmatch(r"[01PLHX#]+", token):
                    data.append(token)
                else:
                    raise StilError(f"'{token[:40]}' in the data of {name} is outside the subset")
            tokens.take(";")
            assignments.append((name, "".join(data)))
        tokens.take("}")
        return assignments

    def read_statements(self, tokens):
        statements = []
        tokens.take("{")
        while tokens.peek() != "}":
            token = tokens.take()
            if token == "W":
                statements.append(("W", tokens.name()))
                tokens.take(";")
            elif token in ("V", "C"):
                statements.append((token, self.read_assignments(tokens)))
            elif token == "Shift":
                tokens.take("{")
                tokens.take("V")
                statements.append(("Shift", self.read_assignments(tokens)))
                tokens.take("}")
            elif token in ("Call", "Macro"):
                name = tokens.name()
                assignments = []
                if tokens.peek() == "{":
                    assignments = self.read_assignments(tokens)
                else:
                    tokens.take(";")
                statements.append((token, (name, assignments)))
            elif token.startswith("Ann"):
                note = tokens.take() if token == "Ann" else token[3:]
                statements.append(("Ann", note.strip("{}* \n")))
            else:
                raise StilError(f"statement '{token[:40]}' is outside the subset the replay reads")
        tokens.take("}")
        return statements


# CYCLES
class Compiler:
    """Expands the pattern into tester cycles as the bench applies them."""

    def __init__(self, stil, handle):
        self.stil = stil
        self.handle = handle
        self.inputs = [name for name in stil.order if stil.signals[name] == "In"]
        self.outputs = [name for name in stil.order if stil.signals[name] == "Out"]
        self.input_index = {name: index for index, name in enumerate(self.inputs)}
        self.output_index = {name: index for index, name in enumerate(self.outputs)}
        self.state = {}
        self.table = None
        self.cycles = 0
        self.compared = 0
        self.segments = []  # (first cycle, count, pattern unloaded)
        self.regions = []  # (first cycle, end, procedure or macro)
        self.timing = {}
        self.label = "pattern block"
        self.current = None
        self.unloaded = None
        self.idcode = None  # the IDCODE read: expected value, macro, its tdo cycles, and the cycle it ends
        self.first_call = None
        for index, (name, (period, waveforms)) in enumerate(stil.tables.items()):
            self.timing[name] = (index, self.table_timing(name, period, waveforms))

    def table_timing(self, name, period, waveforms):
        """The bench's five times of a table, checked to fit every waveform in it."""
        times = {}

        def agree(key, value):
            if times.setdefault(key, value) != value:
                raise StilError(f"table {name}: {key} at {value} ps and at {times[key]} ps; the bench has one time each")

        for signal, characters in waveforms.items():
            for character, edges in characters.items():
                kinds = [kind for _, kind in edges]
                if self.stil.signals.get(signal) == "In":
                    if character in "01" and kinds == ["D" if character == "0" else "U"]:
                        agree("input", edges[0][0])
                    elif character == "P" and kinds == ["D", "U", "D"]:
                        agree("input", edges[0][0])
                        agree("rise", edges[1][0])
                        agree("fall", edges[2][0])
                    else:
                        raise StilError(f"table {name}: waveform {character} of {signal} is outside the subset")
                elif character in "LHX" and kinds == [character]:
                    agree("strobe", edges[0][0])
                else:
                    raise StilError(f"table {name}: waveform {character} of {signal} is outside the subset")
        times.setdefault("input", 0)
        times.setdefault("strobe", times["input"])
        times.setdefault("rise", max(times["strobe"], times["input"]))
        times.setdefault("fall", times["rise"])
        if not times["input"] <= times["strobe"] <= times["rise"] <= times["fall"] <= period:
            raise StilError(f"table {name}: the bench needs input <= strobe <= rise <= fall <= period, found {times}")
        return (period, times["input"], times["strobe"], times["rise"], times["fall"], waveforms)

    def assign(self, assignments, parameters=None, step=0):
        for name, data in assignments:
            members = self.stil.members(name)
            if len(data) != len(members):
                raise StilError(f"{self.label}: {len(data)} characters for the {len(members)} signals of {name}")
            if "#" in data:
                values = []
                for member, character in zip(members, data):
                    if character == "#":
                        if parameters is None or member not in parameters:
                            raise StilError(f"{self.label}: no data for {member}")
                        source = parameters[member]
                        if step >= len(source):
                            raise StilError(f"{self.label}: data for {member} runs out at cycle {step}")
                        values.append(source[step])
                    else:
                        values.append(character)
                data = "".join(values)
            for member, character in zip(members, data):
                self.state[member] = character

    def cycle(self):
        if self.table is None:
            raise StilError(f"{self.label}: a vector before any W statement")
        index, (period, _, _, _, _, waveforms) = self.timing[self.table]
        inputs = []
        for name in self.inputs:
            character = self.state.get(name)
            if character is None or character not in waveforms.get(name, {}):
                raise StilError(f"{self.label}: {name} is '{character}', which table {self.table} does not define")
            inputs.append(character)
        outputs = []
        for name in self.outputs:
            character = self.state.get(name, "X")
            if character not in waveforms.get(name, {}):
                raise StilError(f"{self.label}: {name} is '{character}', which table {self.table} does not define")
            outputs.append(character)
            self.compared += character in "LH"
        read = self.idcode
        if read and read["end"] is None and len(read["cycles"]) < IDCODE_BITS and self.state.get("tdo", "X") in "LH":
            read["cycles"].append((self.cycles, self.state["tdo"]))
        self.handle.write(f"{index} {''.join(inputs)} {''.join(outputs)}\n")
        self.cycles += 1

    def run(self, statements, parameters=None):
        for kind, value in statements:
            if kind == "W":
                if value not in self.timing:
                    raise StilError(f"unknown table {value}")
                self.table = value
            elif kind == "C":
                self.assign(value, parameters)
            elif kind == "V":
                self.assign(value, parameters)
                self.cycle()
            elif kind == "Shift":
                if parameters is None:
                    raise StilError(f"{self.label}: a Shift outside a procedure")
                lengths = {len(parameters.get(member, "")) for name, data in value
                           for member, character in zip(self.stil.members(name), data) if character == "#"}
                if len(lengths) != 1 or 0 in lengths:
                    raise StilError(f"{self.label}: shift data of unequal or no length ({sorted(lengths)})")
                count = lengths.pop()
                self.segments.append((self.cycles, count, self.unloaded))
                for step in range(count):
                    self.assign(value, parameters, step)
                    self.cycle()
            elif kind == "Call":
                name, assignments = value
                if name not in self.stil.procedures:
                    raise StilError(f"unknown procedure {name}")
                if self.first_call is None:
                    self.first_call = self.cycles
                arguments = {}
                for signal, data in assignments:
                    members = self.stil.members(signal)
                    if len(members) == 1:
                        arguments[members[0]] = data
                    else:
                        if len(data) != len(members):
                            raise StilError(f"{self.label}: {len(data)} characters for group {signal}")
                        arguments.update(zip(members, data))
                start = self.cycles
                self.run(self.stil.procedures[name], arguments)
                self.regions.append((start, self.cycles, f"{name} of pattern {self.current}"))
            elif kind == "Macro":
                name, assignments = value
                if name not in self.stil.macros or assignments:
                    raise StilError(f"unknown macro {name} or macro data, outside the subset")
                saved = self.label
                self.label = name
                start = self.cycles
                self.run(self.stil.macros[name])
                self.regions.append((start, self.cycles, name))
                self.label = saved
                if self.idcode and self.idcode["macro"] == name and self.idcode["end"] is None:
                    self.close_idcode()
            elif kind == "Ann":
                read = IDCODE_NOTE.match(value)
                if read:
                    if self.idcode is not None:
                        raise StilError(f"{self.label}: a second IDCODE read")
                    if "tdo" not in self.output_index:
                        raise StilError(f"{self.label}: an IDCODE read without a tdo signal")
                    self.idcode = {"expected": int(read.group(1), 16), "macro": self.label, "cycles": [],
                                   "end": None}
                found = re.match(r"pattern (\S+)", value)
                if found:
                    # The load_unload after this note loads the pattern and unloads the one before.
                    self.unloaded = self.current
                    self.current = found.group(1)
                    self.label = f"pattern {self.current}"

    def close_idcode(self):
        """Ends the IDCODE read with its macro. The bench stops there if any bit so far mismatched."""
        read = self.idcode
        bits = "".join("1" if character == "H" else "0" for _, character in read["cycles"])
        if len(bits) != IDCODE_BITS or int(bits[::-1], 2) != read["expected"]:
            raise StilError(f"{read['macro']}: the IDCODE read strobes {len(bits)} tdo bits spelling "
                            f"{hex_word(bits) if len(bits) == IDCODE_BITS else 'no word'}, where its note says "
                            f"0x{read['expected']:08X}")
        read["end"] = self.cycles
        read["compared"] = self.compared
        self.handle.write("stop\n")

    def place(self, cycle):
        """Pattern, output and bit of a cycle, or the procedure it lies in."""
        if self.idcode:
            for bit, (first, _) in enumerate(self.idcode["cycles"]):
                if cycle == first:
                    return "IDCODE read", bit
        for first, count, unloaded in self.segments:
            if first <= cycle < first + count:
                return f"unload of pattern {unloaded}" if unloaded else "first load", cycle - first
        for first, end, name in self.regions:
            if first <= cycle < end:
                return name, None
        return None, None


def compile_stil(path, vectors):
    with open(path) as handle:
        stil = Stil(handle.read())
    if len(stil.patterns) != 1:
        raise StilError(f"{len(stil.patterns)} Pattern blocks; the replay reads exactly one")
    with open(vectors, "w") as handle:
        compiler = Compiler(stil, handle)
        for name, (index, (period, input_time, strobe, rise, fall, _)) in compiler.timing.items():
            handle.write(f"timing {index} {period} {input_time} {strobe} {rise} {fall}\n")
        compiler.run(next(iter(stil.patterns.values())))
    read = compiler.idcode
    if read and read["end"] is None:
        raise StilError(f"the IDCODE read in {read['macro']} is not inside a macro")
    if read and compiler.first_call is not None and compiler.first_call < read["end"]:
        raise StilError("a procedure is called before the IDCODE read ends")
    return compiler


# BENCH
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def write_bench(path, level, ports, compiler, forces):
    """A testbench that connects the player's drive and observe vectors to the design's port bits."""
    lines = [f"// Replay of the scan tester file on the {level} netlist.", "`timescale 1ps/1ps",
             "module scan_replay_tb;", "",
             f"    logic [{len(compiler.inputs) - 1}:0] drive;",
             f"    wire  [{len(compiler.outputs) - 1}:0] observed;"]
    connections = []
    assigns = []
    for name, (direction, width) in ports.items():
        wire = f"port_{name}"
        lines.append(f"    wire  [{(width or 1) - 1}:0] {wire};")
        connections.append(f"        .{name} ({wire})")
        for bit in range(width or 1):
            signal = name if width is None else f"{name}[{bit}]"
            if direction == "input":
                if signal not in compiler.input_index:
                    raise StilError(f"the design input {signal} is not a signal of the tester file")
                assigns.append(f"    assign {wire}[{bit}] = drive[{compiler.input_index[signal]}];")
            elif signal in compiler.output_index:
                assigns.append(f"    assign observed[{compiler.output_index[signal]}] = {wire}[{bit}];")
    known = {name if width is None else f"{name}[{bit}]" for name, (_, width) in ports.items()
             for bit in range(width or 1)}
    strangers = [name for name in compiler.inputs + compiler.outputs if name not in known]
    if strangers:
        raise StilError(f"signals {', '.join(strangers[:4])} are not ports of {level}")
    lines += ["", f"    {level} dut (", ",\n".join(connections), "    );", ""] + assigns
    lines += ["", "    vector_player #(", f"        .INPUTS  ({len(compiler.inputs)}),",
              f"        .OUTPUTS ({len(compiler.outputs)}),", f"        .TIMINGS ({len(compiler.timing)})",
              "    ) u_player (", "        .drive    (drive),", "        .observed (observed)", "    );", ""]
    lines += ["    string  vectors;", "    int     report_limit;",
              "    longint cycles;", "    longint compared;", "    longint mismatches;", "    int     failures;", ""]
    if forces:
        lines.append("    // FAULTS")
        lines.append("    initial begin")
        for reference, value in forces:
            lines.append(f"        force {reference} = 1'b{value};")
        lines += ["    end", ""]
    lines += ["    initial begin",
              '        if (!$value$plusargs("vectors=%s", vectors)) begin',
              '            $fatal(1, "FAIL bench: no +vectors file");',
              "        end",
              '        report_limit = 20;',
              '        void\'($value$plusargs("report_limit=%d", report_limit));',
              "        u_player.run(vectors, report_limit, cycles, compared, mismatches, failures);",
              '        $display("REPLAY DONE: %0d cycles, %0d bits compared, %0d mismatches, %0d failures",',
              "                 cycles, compared, mismatches, failures);",
              "        $finish;",
              "    end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def hierarchical(path, pin):
    """A bench reference to an instance pin, from a path with / between levels."""
    return ".".join(["dut"] + [escaped(part) for part in path.split("/")] + [pin])


def replay(level, stil_path, tile_netlist, top_netlist, models, simulate, output, timeout,
           forces=(), name=None, report_limit=REPORT_LIMIT, extra_files=(), compiled=None):
    """Runs one replay and returns a summary with its result lines.

    compiled is a compiler and its cycle file from an earlier replay of the
    same tester file, which saves expanding it again.
    """
    name = name or level
    summary = {"level": level, "name": name, "lines": [], "mismatches": [], "passed": False}
    lines = summary["lines"]
    os.makedirs(output, exist_ok=True)
    try:
        if compiled:
            compiler, vectors = compiled
        else:
            if not os.path.isfile(stil_path):
                raise StilError(f"no tester file {stil_path}")
            vectors = os.path.join(output, f"{name}.cycles")
            compiler = compile_stil(stil_path, vectors)
        if level == TOP and compiler.idcode is None:
            raise StilError("no IDCODE read ahead of the patterns")
        netlist = tile_netlist if level == TILE else top_netlist
        if not netlist or not os.path.isfile(netlist):
            raise StilError(f"no netlist for {level}")
        modules = read_netlist(netlist)
        if level not in modules:
            raise StilError(f"{netlist} has no module {level}")
        bench = os.path.join(output, f"{name}_tb.sv")
        write_bench(bench, level, modules[level].ports, compiler, forces)
    except (StilError, ParseError, OSError) as error:
        lines.append(f"FAIL {name} tester file: {error}")
        return summary
    summary.update(cycles=compiler.cycles, expected_bits=compiler.compared, compiled=(compiler, vectors))

    with open(models) as handle:
        files = [line.strip() for line in handle if line.strip()]
    netlists = [tile_netlist, top_netlist] if level == TOP else [tile_netlist]
    files += ([SRAM_MODEL] if level == TOP else []) + [os.path.abspath(path) for path in netlists + list(extra_files)]
    files += [PLAYER, os.path.abspath(bench)]
    file_list = os.path.join(output, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("".join(f"{path}\n" for path in files))
    command = shlex.split(simulate.format(top="scan_replay_tb", files=file_list))
    # Every bit up to the IDCODE read is reported, so that a failing read can be shown whole.
    limit = max(report_limit, compiler.idcode["compared"]) if compiler.idcode else report_limit
    command += [f"+vectors={os.path.abspath(vectors)}", f"+report_limit={limit}"]

    log = os.path.join(output, f"{name}.log")
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=output, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
            status = f"exit status {result.returncode}"
            code = result.returncode
        except subprocess.TimeoutExpired:
            status = f"time-out after {timeout} s"
            code = None
        except OSError as error:
            status = f"cannot start the simulator: {error}"
            code = None
    summary["seconds"] = round(time.monotonic() - start, 1)

    done = None
    stopped = None
    with open(log, errors="replace") as handle:
        for text in handle:
            found = re.match(r"STOPPED at cycle (\d+)", text)
            if found:
                stopped = int(found.group(1))
            found = re.match(r"REPLAY DONE: (\d+) cycles, (\d+) bits compared, (\d+) mismatches, (\d+) failures", text)
            if found:
                done = [int(number) for number in found.groups()]
            found = re.match(r"MISMATCH cycle (\d+) output (\d+) expected (\d) observed (\S)", text)
            if found:
                cycle, output_index = int(found.group(1)), int(found.group(2))
                place, bit = compiler.place(cycle)
                summary["mismatches"].append({"cycle": cycle, "signal": compiler.outputs[output_index],
                                              "place": place, "bit": bit, "expected": found.group(3),
                                              "observed": found.group(4)})
            elif text.startswith("FAIL"):
                lines.append(f"FAIL {name} {text.strip()}")

    if code != 0 or done is None:
        lines.append(f"FAIL {name} simulation: {status}, {'finished' if done else 'did not finish'}, see {log}")
        return summary
    cycles, compared, mismatches, failures = done
    summary.update(compared=compared, mismatch_count=mismatches)
    for mismatch in summary["mismatches"][:REPORT_LIMIT]:
        where = mismatch["place"] or "outside every procedure"
        bit = f" bit {mismatch['bit']}" if mismatch["bit"] is not None else ""
        lines.append(f"NOTE {name} mismatch at cycle {mismatch['cycle']}, {where}, {mismatch['signal']}{bit}: "
                     f"expected {mismatch['expected']}, observed {mismatch['observed']}")
    read = compiler.idcode
    if stopped is not None and read and stopped == read["end"] == cycles and not failures:
        return idcode_failure(summary, compiler, cycles, compared, mismatches)
    complete = cycles == compiler.cycles and compared == compiler.compared and stopped is None
    if failures or not complete:
        lines.append(f"FAIL {name} bench: {cycles} of {compiler.cycles} cycles applied, {compared} of "
                     f"{compiler.compared} bits compared, {failures} bench failures")
        return summary
    verdict = "PASS" if mismatches == 0 else "FAIL"
    lines.append(f"{verdict} {name} replay: {cycles} cycles, {compared} bits compared, {mismatches} mismatches, "
                 f"{summary['seconds']} s")
    summary["passed"] = verdict == "PASS"
    return summary


def idcode_failure(summary, compiler, cycles, compared, mismatches):
    """The verdict of a replay that stopped after the IDCODE read, with the word that the part answered."""
    read = compiler.idcode
    observed = {mismatch["cycle"]: mismatch["observed"] for mismatch in summary["mismatches"]
                if mismatch["signal"] == "tdo"}
    bits = "".join(observed.get(cycle, "1" if character == "H" else "0") for cycle, character in read["cycles"])
    answered = hex_word(bits)
    expected = f"0x{read['expected']:08X}"
    summary.update(stopped="IDCODE read", idcode_read=answered, idcode_expected=expected)
    stop = (f"the replay stops there, after {cycles} of {compiler.cycles} cycles, {compared} bits compared, "
            f"{mismatches} mismatches")
    if answered != expected:
        summary["lines"].append(f"FAIL {summary['name']} replay: IDCODE read {answered}, expected {expected}; {stop}")
    else:
        summary["lines"].append(f"FAIL {summary['name']} replay: IDCODE read {answered} as expected, but the TAP "
                                f"reset before it mismatched; {stop}")
    return summary


def flipped_copy(stil_path, signal, copy):
    """A copy of a tester file with the first compared bit of a signal's last unload inverted."""
    with open(stil_path) as handle:
        lines = handle.read().split("\n")
    calls = [number for number, line in enumerate(lines) if line.strip() == 'Call "load_unload" {']
    prefix = f'"{signal}" = '
    for start in reversed(calls):
        for number in range(start + 1, len(lines)):
            line = lines[number].strip()
            if line == "}":
                break
            if line.startswith(prefix):
                column = lines[number].index(prefix) + len(prefix)
                found = re.search(r"[LH]", lines[number][column:])
                if found is None:
                    break
                position = column + found.start()
                bit = len(re.sub(r"\\r(\d+) (\S)", lambda match: match.group(2) * int(match.group(1)),
                                 lines[number][column:position]).replace(" ", ""))
                character = "H" if lines[number][position] == "L" else "L"
                lines[number] = lines[number][:position] + character + lines[number][position + 1:]
                with open(copy, "w") as handle:
                    handle.write("\n".join(lines))
                return bit
    raise StilError(f"no compared bit of {signal} in any unload of {stil_path}")


def flip_check(level, stil_path, signal, arguments):
    """Replays a copy with one flipped bit and requires exactly that mismatch."""
    output = os.path.abspath(arguments.output)
    os.makedirs(output, exist_ok=True)
    copy = os.path.join(output, f"{level}.flipped.stil")
    try:
        bit = flipped_copy(stil_path, signal, copy)
    except (StilError, OSError) as error:
        return [f"FAIL {level} flip: {error}"]
    summary = replay(level, copy, arguments.tile_netlist, arguments.top_netlist, arguments.models,
                     arguments.simulate, output, arguments.timeout, extra_files=arguments.extra)
    found = [(mismatch["signal"], mismatch["bit"]) for mismatch in summary["mismatches"]]
    lines = [line for line in summary["lines"] if line.startswith("NOTE")]
    if summary.get("mismatch_count") == 1 and found == [(signal, bit)]:
        return lines + [f"PASS {level} flip: bit {bit} of {signal} flipped in the last unload, "
                        f"reported as the one mismatch"]
    return summary["lines"] + [f"FAIL {level} flip: bit {bit} of {signal} flipped, but the replay reported "
                               f"{summary.get('mismatch_count', 'no count')} mismatches"]


def expected_failure(summary, expect):
    """The verdict of a negative case: the replay must fail in the one way that the case names."""
    name = summary["name"]
    lines = summary["lines"]
    verdicts = [line for line in lines if re.match(rf"(PASS|FAIL) {re.escape(name)} replay: ", line)]
    if any(line.startswith("FAIL") and line not in verdicts for line in lines) or not verdicts:
        return lines + [f"FAIL {name} case {expect}: the replay did not run to a verdict"]
    notes = [line for line in lines if line.startswith("NOTE")] + [f"NOTE {line[5:]}" for line in verdicts]
    stopped = summary.get("stopped")
    if summary.get("passed"):
        found = "passes"
    elif stopped and summary["idcode_read"] == summary["idcode_expected"]:
        found = "stops at the TAP reset, whose IDCODE read matched"
    elif stopped:
        found = f"fails at the IDCODE read ({summary['idcode_read']} where {summary['idcode_expected']} is expected)"
    else:
        found = f"reports {summary.get('mismatch_count')} mismatches over the whole file"
    if expect == "idcode" and stopped and summary["idcode_read"] != summary["idcode_expected"]:
        return notes + [f"PASS {name} case idcode: the replay {found} and applies nothing after it"]
    if expect == "mismatches" and not stopped and summary.get("mismatch_count", 0) > 0:
        return notes + [f"PASS {name} case mismatches: the replay {found}"]
    wanted = {"idcode": "fail at the IDCODE read and nowhere else",
              "mismatches": "run the whole file and report mismatches"}[expect]
    return notes + [f"FAIL {name} case {expect}: the replay {found}, where it must {wanted}"]


def main():
    parser = argparse.ArgumentParser(description="Replay of the scan tester files on the final netlists.")
    parser.add_argument("--level", action="append", nargs=2, metavar=("LEVEL", "STIL"), required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each replay")
    parser.add_argument("--summary", help="JSON file of the results")
    parser.add_argument("--flip", metavar="SIGNAL", help="replay copies with one bit of SIGNAL flipped instead")
    parser.add_argument("--expect", choices=("idcode", "mismatches"),
                        help="a negative case: pass only if the replay fails at the IDCODE read, or only if it runs "
                             "the whole file and reports mismatches")
    parser.add_argument("--extra", action="append", default=[],
                        help="another design source, such as an RTL module that a small netlist instantiates")
    arguments = parser.parse_args()

    results = []
    summaries = []
    for level, stil_path in arguments.level:
        if level not in (TILE, TOP):
            results.append(f"FAIL {level}: unknown level")
            continue
        if arguments.flip:
            results += flip_check(level, stil_path, arguments.flip, arguments)
            continue
        summary = replay(level, stil_path, arguments.tile_netlist, arguments.top_netlist, arguments.models,
                         arguments.simulate, os.path.abspath(arguments.output), arguments.timeout,
                         extra_files=arguments.extra)
        summaries.append(summary)
        results += expected_failure(summary, arguments.expect) if arguments.expect else summary["lines"]
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            json.dump([{key: value for key, value in summary.items() if key not in ("lines", "compiled")}
                       for summary in summaries],
                      handle, indent=1)
    failed = sum(line.startswith("FAIL") for line in results)
    for line in results:
        print(line)
    print(f"scan_replay: {sum(not line.startswith('NOTE') for line in results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
