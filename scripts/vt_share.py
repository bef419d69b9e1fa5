#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.35
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM Vt"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R|SRAM)$")


class ParseError(Exception):
    pass


def read_masters(path):
    """The design's name and the masters of its instances, from a DEF's COMPONENTS or a structural netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error}")

    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if not section:
            raise ParseError(f"{path}: COMPONENTS has no END")
        masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(masters) != int(section.group(1)):
            raise ParseError(f"{path}: COMPONENTS announces {section.group(1)} and holds {len(masters)}")
        design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
        return (design.group(1) if design else path), Counter(masters)

    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise ParseError(f"{path}: neither a DEF nor a netlist of one module ({len(modules)} modules)")
    statements = modules[0][1].split(";")
    masters = Counter()
    for statement in statements[1:]:
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
            masters[found.group(1)] += 1
    return modules[0][0], masters


def shares(masters, blocks):
    """Cells per threshold voltage, with each block counted as its own cells."""
    counts = Counter()
    skipped = Counter()
    for master, count in masters.items():
        if master in blocks:
            for kind, inner in blocks[master].items():
                counts[kind] += inner * count
            continue
        if PHYSICAL.match(master):
            skipped["physical"] += count
            continue
        found = STANDARD_CELL.match(master)
        if found:
            counts[THRESHOLDS[found.group(1)]] += count
        else:
            skipped[master] += count
    return counts, skipped


def count_level(path, masters, blocks, macros):
    counts, skipped = shares(masters, blocks)
    unknown = sorted(name for name in skipped if name != "physical" and name not in macros)
    if unknown:
        raise ParseError(f"{path}: cells of no threshold voltage: {', '.join(unknown)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist or DEF, fill, taps and decap excluded.")
    parser.add_argument("design", help="netlist or DEF of the level")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=FILE",
                        help="a hardened block's netlist or DEF, counted for each of its instances")
    parser.add_argument("--macro", action="append", default=[], help="a memory or other macro, not counted")
    arguments = parser.parse_args()

    results = []
    try:
        blocks = {}
        for entry in arguments.block:
            master, _, path = entry.partition("=")
            if not path:
                raise ParseError(f"--block {entry} is not MASTER=FILE")
            name, masters = read_masters(path)
            if name != master:
                raise ParseError(f"{path} holds {name}, not {master}")
            blocks[master] = count_level(path, masters, {}, arguments.macro)
            results.append((master, blocks[master]))

        name, masters = read_masters(arguments.design)
        counts = count_level(arguments.design, masters, blocks, arguments.macro)
        if blocks:
            placed = ", ".join(f"{masters[block]} {block}" for block in blocks)
            results.append((f"{name} own cells", count_level(arguments.design, masters, {}, arguments.macro + list(blocks))))
            results.append((f"{name} with {placed}", counts))
        else:
            results.append((name, counts))
    except ParseError as error:
        print(f"FAIL input: {error}")
        print("vt_share: could not run")
        return 2

    failed = 0
    for label, counts in results:
        total = sum(counts.values())
        if total == 0:
            print(f"FAIL {label}: no standard cells")
            failed += 1
            continue
        share = {kind: counts[kind] / total for kind in THRESHOLDS.values()}
        verdict = "PASS" if share["SLVT"] <= SLVT_LIMIT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {label}: SLVT {share['SLVT']:.1%} of {total} cells (limit {SLVT_LIMIT:.0%}), "
              f"LVT {share['LVT']:.1%}, RVT {share['RVT']:.1%}, SRAM Vt {share['SRAM Vt']:.1%}")
    print(f"vt_share: {len(results)} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
