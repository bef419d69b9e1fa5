#!/usr/bin/env python3
import argparse
import json
import sys

# The limit is 3% per rail at 1.25 times the peak workload. Static drop
# scales with current, so at the peak workload itself it is 2.4%, shared by
# the tile and the top since their drops add.
LIMIT_AT_MARGIN_PCT = 3.0
WORKLOAD_MARGIN = 1.25
LIMIT_PCT = LIMIT_AT_MARGIN_PCT / WORKLOAD_MARGIN
FIGURE = "ir_drop_pct"


def read_figure(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    value = report.get("figures", {}).get(FIGURE)
    if not isinstance(value, (int, float)):
        return None, f"{path} has no figure {FIGURE} (verdict {report.get('verdict', 'none')})"
    return float(value), None


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the tile and the top together against the shared limit.")
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    arguments = parser.parse_args()

    drops = {}
    failed = 0
    checks = 0
    for level, path in (("efpga_tile", arguments.tile), ("efpga_top", arguments.top)):
        checks += 1
        value, problem = read_figure(path)
        if problem:
            print(f"FAIL {level}: {problem}")
            failed += 1
        else:
            print(f"PASS {level}: {FIGURE} {value:.3f}% from {path}")
            drops[level] = value

    checks += 1
    if len(drops) == 2:
        total = sum(drops.values())
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} tile and top: {drops['efpga_tile']:.3f}% + {drops['efpga_top']:.3f}% = {total:.3f}% "
              f"at the peak workload (limit {LIMIT_PCT:.1f}%, {LIMIT_AT_MARGIN_PCT:.0f}% at {WORKLOAD_MARGIN} times it)")
    else:
        print("FAIL tile and top: the sum needs both figures")
        failed += 1
    print(f"ir_split: {checks} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
