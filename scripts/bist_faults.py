#!/usr/bin/env python3
import argparse
import os
import re
import sys

from bist_replay import SRAM_MODEL, replay
from bist_vectors import MACROS, read_vectors
from simulation import verdict

KINDS = ["stuck_at_0", "stuck_at_1", "no_rise", "no_fall", "address_alias", "coupling", "mask_ignored",
         "read_address_stuck", "write_address_stuck"]


# FAULT PLACES
# Each macro gets its fault in another word and bit. Across the eight
# macros the write address faults take every address bit and the read
# address faults bits 1 to 6, with both stuck values.
def place(kind, macro):
    word = (45 + 37 * macro) % 128
    bit = (17 + 9 * macro) % 64
    other = (word + 29 + 16 * macro) % 128
    if kind in ("address_alias", "coupling") and macro % 2:
        word, other = max(word, other), min(word, other)
    elif kind in ("address_alias", "coupling"):
        word, other = min(word, other), max(word, other)
    value = 0
    if kind == "mask_ignored":
        bit = 2 * (macro % 4) + 1
    elif kind == "read_address_stuck":
        bit, value = 1 + macro % 6, macro % 2
    elif kind == "write_address_stuck":
        bit, value = (macro + 3) % 7, (macro + 1) % 2
    return {"word": word, "bit": bit, "other": other, "value": value}


def describe(kind, where):
    if kind in ("stuck_at_0", "stuck_at_1", "no_rise", "no_fall"):
        return f"word {where['word']} bit {where['bit']}"
    if kind == "address_alias":
        return f"address {where['other']} reaches word {where['word']}"
    if kind == "coupling":
        return f"bit {where['bit']} rising in word {where['word']} sets word {where['other']}"
    if kind == "mask_ignored":
        return f"byte {where['bit']} written whatever its mask"
    return f"address bit {where['bit']} stuck at {where['value']}"


def plusargs(kind, macro, where):
    return [f"+sram_fault={kind}", f"+sram_fault_macro=g_bram[{macro}]", f"+sram_fault_word={where['word']}",
            f"+sram_fault_bit={where['bit']}", f"+sram_fault_other={where['other']}",
            f"+sram_fault_value={where['value']}"]


def case_list(share, kinds):
    """Each fault kind on `share` of the 8 macros, spread so that the kinds meet different macros."""
    cases = [("none", None, None, "pass")]
    for index, kind in enumerate(KINDS):
        if kind not in kinds:
            continue
        macros = range(MACROS) if share >= MACROS else [(index * 3 + step * MACROS // share) % MACROS
                                                        for step in range(share)]
        for macro in macros:
            cases.append((kind, macro, place(kind, macro), "detect"))
    return cases


# Faults that an earlier sequence missed, kept as cases of their own. Its
# mask pass wrote the even bytes' unmasked value equal to what they already
# held, and with read address bit 0 stuck a read met the neighbour as the
# write landed on it and returned the old value, which was the one expected.
EARLIER_ESCAPES = [("mask_ignored", 1, {"word": 45, "bit": 0, "other": 82, "value": 0}, "detect"),
                   ("mask_ignored", 6, {"word": 45, "bit": 6, "other": 82, "value": 0}, "detect"),
                   ("read_address_stuck", 0, {"word": 45, "bit": 0, "other": 82, "value": 0}, "detect"),
                   ("read_address_stuck", 7, {"word": 45, "bit": 0, "other": 82, "value": 1}, "detect")]


# RESULT REGISTER
def result_register(vectors, samples):
    fields = {}
    for row in vectors["rows"]:
        found = re.match(r"result\.(done|pass|fail)\[(\d)\]$|result\.(refused)$", row["note"])
        if not found:
            continue
        value = samples.get(row["row"])
        if value not in ("0", "1"):
            raise ValueError(f"row {row['row']} ({row['note']}) read {value}")
        field = found.group(1) or found.group(3)
        fields[field] = fields.get(field, 0) | int(value) << int(found.group(2) or 0)
    if sorted(fields) != ["done", "fail", "pass", "refused"]:
        raise ValueError(f"the vectors' result read has fields {sorted(fields)}")
    return fields


def planted(lines, kind):
    return [line for line in lines if f"planted fault {kind} " in line]


def judge(name, kind, macro, where, expect, vectors, result):
    label = f"{name} {kind}" + ("" if macro is None else f" macro {macro} ({describe(kind, where)})")
    if result["error"]:
        return f"FAIL {label}: {result['error']}", None
    if kind != "none":
        places = planted(result["lines"], kind)
        if len(places) != 1 or f"g_bram[{macro}]" not in places[0]:
            return f"FAIL {label}: fault planted in {len(places)} macros, expected g_bram[{macro}] alone", None
    try:
        fields = result_register(vectors, result["samples"])
    except ValueError as error:
        return f"FAIL {label}: {error}", None
    failing = 0 if expect == "pass" else 1 << macro
    wanted = {"done": 0xFF, "pass": 0xFF & ~failing, "fail": failing, "refused": 0}
    shown = f"done {fields['done']:02x}, pass {fields['pass']:02x}, fail {fields['fail']:02x}"
    word = "PASS" if fields == wanted else "FAIL"
    expected = "" if word == "PASS" else f", expected fail {failing:02x}"
    return f"{word} {label}: {shown}{expected}, {result['seconds']:.1f} s", shown


def main():
    parser = argparse.ArgumentParser(description="Memory faults planted one macro at a time, found by the BIST vectors.")
    parser.add_argument("vectors", help="vector table written by bist_vectors.py")
    parser.add_argument("--run", nargs="+", action="append", required=True, metavar=("NAME", "SOURCE"),
                        help="a run's name and its design sources (a design description stands for its RTL)")
    parser.add_argument("--share", action="append", default=[], metavar="NAME=COUNT",
                        help="macros per fault kind in that run (8 unless given)")
    parser.add_argument("--kind", action="append", choices=KINDS, help="fault kinds to plant (all unless given)")
    parser.add_argument("--models", required=True, help="file list of the cell models")
    parser.add_argument("--sram-model", default=SRAM_MODEL)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--output", required=True)
    parser.add_argument("--timeout", type=float, default=900, help="seconds a run may take")
    arguments = parser.parse_args()

    try:
        vectors = read_vectors(arguments.vectors)
        shares = {name: int(count) for name, count in (item.split("=") for item in arguments.share)}
    except (OSError, ValueError) as error:
        return verdict("bist_faults", [f"FAIL set-up: {error}"])

    results = []
    table = ["| run | fault | macro | place | expected | result | verdict | time |", "|---|---|---|---|---|---|---|---|"]
    for name, *sources in arguments.run:
        kinds = arguments.kind or KINDS
        cases = case_list(shares.get(name, MACROS), kinds)
        if shares.get(name, MACROS) >= MACROS:
            cases += [case for case in EARLIER_ESCAPES if case[0] in kinds]
        for kind, macro, where, expect in cases:
            case = kind if macro is None else f"{kind}_{macro}_{where['bit']}"
            extra = [] if macro is None else plusargs(kind, macro, where)
            result = replay(f"{name}/{case}", sources, vectors, arguments, extra)
            line, shown = judge(name, kind, macro, where, expect, vectors, result)
            results.append(line)
            print(line, flush=True)
            table.append(f"| {name} | {kind} | {'-' if macro is None else macro} | "
                         f"{'-' if macro is None else describe(kind, where)} | {expect} | "
                         f"{shown or 'no result'} | {line.split()[0]} | {result['seconds']:.1f} s |")

    os.makedirs(arguments.output, exist_ok=True)
    with open(os.path.join(arguments.output, "faults.md"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    failed = sum(line.startswith("FAIL") for line in results)
    print(f"bist_faults: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
