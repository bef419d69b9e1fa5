import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "scan_shift")
SCRIPT = os.path.join(ROOT, "scripts", "scan_shift.py")


def simulator_command():
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "simulate-command"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


def run_check(folder, tile_netlist):
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), os.path.join(folder, "models")],
                   cwd=ROOT, capture_output=True, check=True)
    result = subprocess.run([sys.executable, SCRIPT, "--tile-netlist", tile_netlist,
                             "--models", os.path.join(folder, "models", "cells.f"), "--simulate", simulator_command(),
                             "--output", os.path.join(folder, "run")], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_flop_that_never_shifts_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, lines = run_check(folder, os.path.join(CASES, "tile_scan_enable_tied.v"))
    assert code == 1, lines
    assert lines[0] == "NOTE efpga_tile: 16 chains traced in the netlist, 2 to 2 flops", lines
    assert any(line.startswith("FAIL efpga_tile chain 5: 2 flops, not inverting expected; first known bit after 1 shifts")
               for line in lines), lines
    assert sum(line.startswith("PASS efpga_tile chain ") for line in lines) == 15, lines
    assert lines[-1] == "scan_shift: 16 checks, 1 failed", lines


def test_broken_chain_fails_its_trace():
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(CASES, "tile_scan_enable_tied.v")) as handle:
            text = handle.read()
        broken = os.path.join(folder, "broken.v")
        with open(broken, "w") as handle:
            handle.write(text.replace(".SI(chain3_middle)", ".SI(1'b0)"))
        code, lines = run_check(folder, broken)
    assert code == 2, lines
    assert lines == ["FAIL trace: efpga_tile: net chain3_middle feeds 0 chain elements (nothing), expected one",
                     "scan_shift: could not run"], lines


if __name__ == "__main__":
    tests = [test_flop_that_never_shifts_fails, test_broken_chain_fails_its_trace]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
