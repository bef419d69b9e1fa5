import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "bist_netlist")
SCRIPT = os.path.join(ROOT, "scripts", "bist_netlist.py")


def simulator_command():
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "simulate-command"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


# The design runs as its RTL here, which takes a second, with a register
# file whose read data has one bit stuck at 0.
def test_stuck_read_bit_fails_every_macro():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), os.path.join(folder, "models")],
                       cwd=ROOT, capture_output=True, check=True)
        result = subprocess.run([sys.executable, SCRIPT, "--run", "rtl", "designs/efpga_top.json",
                                 "--sram-model", os.path.join(CASES, "fakeregfile_128x64_stuck.sv"),
                                 "--models", os.path.join(folder, "models", "cells.f"),
                                 "--simulate", simulator_command(), "--output", os.path.join(folder, "run")],
                                cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    assert result.returncode == 1, lines
    assert lines[0].startswith("PASS rtl status: fabric held"), lines
    assert lines[1] == "PASS rtl start: accepted, done reads 00 while the test runs", lines
    assert lines[2].startswith("FAIL rtl bist: done ff, pass 00, fail ff for the 8 macros"), lines
    assert lines[-1] == "bist_netlist: 3 checks, 1 failed", lines


if __name__ == "__main__":
    tests = [test_stuck_read_bit_fails_every_macro]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
