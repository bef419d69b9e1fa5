import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "reset_x")
SCRIPT = os.path.join(ROOT, "scripts", "reset_x.py")


def simulator_command():
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "simulate-command"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


def run_check(folder, *runs):
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), os.path.join(folder, "models")],
                   cwd=ROOT, capture_output=True, check=True)
    command = [sys.executable, SCRIPT, "--models", os.path.join(folder, "models", "cells.f"),
               "--simulate", simulator_command(), "--output", os.path.join(folder, "run")]
    for run in runs:
        command += ["--run", *run]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_unreset_advance_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, lines = run_check(folder, ["stand_in", os.path.join(CASES, "efpga_top_unreset.sv")])
    assert code == 1, lines
    assert lines[0] == ("FAIL stand_in soc_out_advance: unknown at 270 and high at 0 of 270 fabric_clk edges "
                        "after the resets (low while the fabric is held)"), lines
    assert lines[1].startswith("PASS stand_in soc_out: known and low at all 270 fabric_clk edges"), lines
    assert lines[-1] == "reset_x: 4 checks, 1 failed", lines


def test_missing_source_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, lines = run_check(folder, ["netlist", os.path.join(CASES, "missing.v")])
    assert code == 1, lines
    assert lines == [f"FAIL netlist sources: missing source files: {os.path.join(CASES, 'missing.v')}",
                     "reset_x: 1 checks, 1 failed"], lines


if __name__ == "__main__":
    tests = [test_unreset_advance_fails, test_missing_source_fails]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
