#!/usr/bin/env python3
import argparse
import math
import os
import sys

from idcode import design_idcode

INSTRUCTION_BIST = 0b1000
INSTRUCTION_CAPTURE = 0b0001
BIST_BITS = 25
MACROS = 8

PERIOD_NS = 20.0
INPUT_NS = 0.0
TCK_RISE_NS = 12.0
TCK_FALL_NS = 18.0
TDO_STROBE_NS = 8.0
FREE_CLOCKS = {"fabric_clk": 1.176, "cfg_clk": 5.0}
STATIC_PINS = {"scan_en": 0, "scan_in": 0, "ring_in": 0, "ring_in_valid": 0, "soc_in": 0}

RESET_ROWS = 2          # 40 ns, 8 cfg_clk and 34 fabric_clk cycles
CHECK_DELAY_ROWS = 10   # from the start to the read that shows it running
CROSSING_ROWS = 6       # start and done synchronizers and the TAP's result register

COLUMNS = ["row", "tck", "tms", "tdi", "tdo", "trst_n", "fabric_rst_n", "cfg_rst_n", "state", "note"]
SETTINGS = ["period_ns", "input_ns", "tck_rise_ns", "tck_fall_ns", "tdo_strobe_ns", "bist_wait_fabric_cycles",
            "crossing_rows"]

# IEEE 1149.1 state diagram: state -> (next with tms 0, next with tms 1)
TAP_NEXT = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-DR-Scan": ("Capture-DR", "Select-IR-Scan"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR-Scan"),
    "Select-IR-Scan": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR-Scan"),
}


def bist_field(bit):
    if bit < 8:
        return f"done[{bit}]"
    if bit < 16:
        return f"pass[{bit - 8}]"
    if bit < 24:
        return f"fail[{bit - 16}]"
    return "refused"


def bist_register(done=0, passed=0, failed=0, refused=0):
    return done | passed << 8 | failed << 16 | refused << 24


class Procedure:
    """TAP rows in order. A row's state is the one the TAP is in before the row's rising edge."""

    def __init__(self):
        self.rows = []
        self.state = "Test-Logic-Reset"
        self.resets = 0

    def add(self, tms, tdi=0, tdo="X", note="-", pulse=True):
        self.rows.append({"tck": "P" if pulse else "0", "tms": tms, "tdi": tdi, "tdo": tdo,
                          "trst_n": self.resets, "fabric_rst_n": self.resets, "cfg_rst_n": self.resets,
                          "state": self.state, "note": note})
        if pulse and self.resets:
            self.state = TAP_NEXT[self.state][tms]

    def expect(self, state):
        if self.state != state:
            raise RuntimeError(f"procedure reaches {self.state} where {state} was meant")

    def idle(self, count):
        self.expect("Run-Test/Idle")
        for _ in range(count):
            self.add(0)

    # One scan from Run-Test/Idle back to it. Each bit shows on tdo in the
    # row whose state is the Shift state, and is compared where the captured
    # value is known.
    def scan(self, name, register, width, data_in, captured, field=lambda bit: f"bit{bit}"):
        self.expect("Run-Test/Idle")
        self.add(1)
        if register == "IR":
            self.add(1)
        self.add(0)
        self.expect(f"Capture-{register}")
        self.add(0, note=f"{name}.capture")
        for bit in range(width):
            self.expect(f"Shift-{register}")
            expected = "X" if captured is None else str(captured >> bit & 1)
            self.add(1 if bit == width - 1 else 0, data_in >> bit & 1, expected, f"{name}.{field(bit)}")
        self.add(1)
        self.expect(f"Update-{register}")
        self.add(0, note=f"{name}.update")
        self.expect("Run-Test/Idle")


def build(bist_cycles, idcode):
    procedure = Procedure()

    # POWER-UP RESET
    # All three resets fall together with the free-running clocks on, and
    # rise with tck idle. One more idle row passes before the first edge.
    for _ in range(RESET_ROWS):
        procedure.add(1, pulse=False, note="reset")
    procedure.resets = 1
    procedure.add(1, pulse=False, note="release")
    for _ in range(5):
        procedure.add(1)
    procedure.add(0)
    procedure.idle(2)

    # IDENTIFICATION
    # A part of another revision fails here, ahead of anything that depends on the revision.
    procedure.scan("idcode", "DR", 32, 0, idcode)
    procedure.idle(1)

    # START
    # After cfg_rst_n the ring controller holds the fabric until a load, so
    # the start is accepted without any command on the ring.
    procedure.scan("instruction", "IR", 4, INSTRUCTION_BIST, INSTRUCTION_CAPTURE)
    procedure.idle(1)
    procedure.scan("start", "DR", BIST_BITS, 1, bist_register(), bist_field)
    start_row = len(procedure.rows) - 1
    procedure.idle(CHECK_DELAY_ROWS)
    procedure.scan("check", "DR", BIST_BITS, 0, bist_register(), bist_field)

    # WAIT AND RESULT
    # The result is captured no earlier than the BIST bound in fabric_clk
    # cycles plus the crossings, counted from the start's Update-DR edge.
    wait_rows = math.ceil(bist_cycles * FREE_CLOCKS["fabric_clk"] / PERIOD_NS) + CROSSING_ROWS
    capture_offset = 2
    idle_rows = max(1, start_row + wait_rows - capture_offset - len(procedure.rows))
    procedure.idle(idle_rows)
    all_passed = bist_register(done=0xFF, passed=0xFF)
    procedure.scan("result", "DR", BIST_BITS, 0, all_passed, bist_field)
    procedure.idle(2)
    for _ in range(5):
        procedure.add(1)
    procedure.expect("Test-Logic-Reset")
    return procedure.rows


def write_vectors(path, rows, bist_cycles, idcode):
    idcode_rows = [row for row, values in enumerate(rows) if values["note"].startswith("idcode.bit")]
    lines = [
        "# Memory BIST of efpga_top through its TAP, from power-up to the result read.",
        "# Generated by scripts/bist_vectors.py; regenerate it rather than edit it.",
        f"# IDCODE 0x{idcode:08X} is read first, in rows {idcode_rows[0]} to {idcode_rows[-1]}; a part that answers "
        f"another value is of another revision, and the test stops there.",
        f"period_ns {PERIOD_NS:g}",
        f"input_ns {INPUT_NS:g}",
        f"tck_rise_ns {TCK_RISE_NS:g}",
        f"tck_fall_ns {TCK_FALL_NS:g}",
        f"tdo_strobe_ns {TDO_STROBE_NS:g}",
        f"bist_wait_fabric_cycles {bist_cycles}",
        f"crossing_rows {CROSSING_ROWS}",
    ]
    lines += [f"free_clock {name} {period:g}" for name, period in FREE_CLOCKS.items()]
    lines += [f"static {name} {value}" for name, value in STATIC_PINS.items()]
    lines.append("columns " + " ".join(COLUMNS))
    for index, row in enumerate(rows):
        lines.append(" ".join([str(index)] + [str(row[column]) for column in COLUMNS[1:]]))
    lines.append(f"end {len(rows)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# READING
# Every line must parse, and the table must end with its own row count, so a
# cut or hand-edited file fails here rather than replaying part of a test.
def read_vectors(path):
    settings = {}
    clocks = {}
    static = {}
    rows = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            if ended:
                raise ValueError(f"{where}: text after the end line")
            key = words[0]
            if key in SETTINGS and len(words) == 2:
                settings[key] = float(words[1])
            elif key == "free_clock" and len(words) == 3:
                clocks[words[1]] = float(words[2])
            elif key == "static" and len(words) == 3:
                static[words[1]] = int(words[2])
            elif key == "columns":
                if words[1:] != COLUMNS:
                    raise ValueError(f"{where}: columns {' '.join(words[1:])}, expected {' '.join(COLUMNS)}")
            elif key == "end" and len(words) == 2:
                if int(words[1]) != len(rows):
                    raise ValueError(f"{where}: end line counts {words[1]} rows, the table has {len(rows)}")
                ended = True
            elif key.isdigit() and len(words) == len(COLUMNS):
                rows.append(parse_row(words, len(rows), where))
            else:
                raise ValueError(f"{where}: cannot read '{line.strip()}'")
    if not ended:
        raise ValueError(f"{path}: no end line")
    missing = [key for key in SETTINGS if key not in settings]
    if missing:
        raise ValueError(f"{path}: missing settings {', '.join(missing)}")
    return {"settings": settings, "clocks": clocks, "static": static, "rows": rows}


def parse_row(words, index, where):
    row = dict(zip(COLUMNS, words))
    if int(row["row"]) != index:
        raise ValueError(f"{where}: row {row['row']} where row {index} was due")
    allowed = {"tck": "P0", "tms": "01", "tdi": "01", "tdo": "01X", "trst_n": "01", "fabric_rst_n": "01",
               "cfg_rst_n": "01"}
    for column, values in allowed.items():
        if len(row[column]) != 1 or row[column] not in values:
            raise ValueError(f"{where}: {column} is '{row[column]}', expected one of {', '.join(values)}")
    for column in ("tms", "tdi", "trst_n", "fabric_rst_n", "cfg_rst_n"):
        row[column] = int(row[column])
    row["row"] = index
    return row


def main():
    parser = argparse.ArgumentParser(description="TAP vectors that start the memory BIST and read its results.")
    parser.add_argument("--output", required=True, help="vector table to write")
    parser.add_argument("--bist-cycles", type=int, default=3000,
                        help="fabric_clk cycles that the wait before the result read covers")
    arguments = parser.parse_args()

    try:
        idcode = design_idcode()
    except ValueError as error:
        print(f"FAIL bist_vectors: {error}")
        return 1
    rows = build(arguments.bist_cycles, idcode)
    folder = os.path.dirname(os.path.abspath(arguments.output))
    os.makedirs(folder, exist_ok=True)
    write_vectors(arguments.output, rows, arguments.bist_cycles, idcode)
    read_vectors(arguments.output)
    compared = sum(row["tdo"] != "X" for row in rows)
    duration_us = len(rows) * PERIOD_NS / 1000
    print(f"bist_vectors: {len(rows)} rows ({duration_us:.2f} us), {compared} tdo bits compared, "
          f"IDCODE 0x{idcode:08X} read first, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
