import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(ROOT, "scripts", "bist_vectors.py")
SCRIPT = os.path.join(ROOT, "scripts", "bist_faults.py")
STUCK_MODEL = os.path.join(ROOT, "tests", "cases", "bist_netlist", "fakeregfile_128x64_stuck.sv")


def simulator_command():
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "simulate-command"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


# The RTL runs, about a second for each case.
def faults(folder, *options):
    vectors = os.path.join(folder, "bist.vectors")
    subprocess.run([sys.executable, VECTORS, "--output", vectors], check=True, capture_output=True)
    models = os.path.join(folder, "models")
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), models],
                   cwd=ROOT, capture_output=True, check=True)
    result = subprocess.run([sys.executable, SCRIPT, vectors, "--run", "rtl", "designs/efpga_top.json",
                             "--models", os.path.join(models, "cells.f"), "--simulate", simulator_command(),
                             "--output", os.path.join(folder, "run"), *options],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_each_kind_fails_its_macro_alone():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = faults(folder, "--share", "rtl=1")
    assert status == 0, lines
    assert lines[0].startswith("PASS rtl none: done ff, pass ff, fail 00"), lines
    detected = [line for line in lines[1:-1] if line.startswith("PASS rtl ")]
    assert len(detected) == 9, lines
    for line in detected:
        macro = int(line.split(" macro ")[1].split()[0])
        assert f"pass {0xFF & ~(1 << macro):02x}, fail {1 << macro:02x}" in line, line
    assert lines[-1] == "bist_faults: 10 checks, 0 failed", lines


# The read address bit 0 faults that an earlier sequence missed are run as
# cases of their own on macros 0 and 7, beside the eight spread ones.
def test_earlier_escapes_are_caught():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = faults(folder, "--kind", "read_address_stuck")
    assert status == 0, lines
    bit_zero = [line for line in lines if "(address bit 0 stuck" in line]
    assert any(" macro 0 " in line and "fail 01" in line for line in bit_zero), lines
    assert any(" macro 7 " in line and "fail 80" in line for line in bit_zero), lines
    assert lines[-1] == "bist_faults: 11 checks, 0 failed", lines


# A register file model without fault injection, whose read data bit 37 is
# stuck on every macro: nothing is planted, and the clean run fails.
def test_model_without_faults_fails():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = faults(folder, "--share", "rtl=1", "--kind", "coupling", "--sram-model", STUCK_MODEL)
    assert status == 1, lines
    assert lines[0].startswith("FAIL rtl none: done ff, pass 00, fail ff, expected fail 00"), lines
    assert lines[1].startswith("FAIL rtl coupling macro ") and "fault planted in 0 macros" in lines[1], lines
    assert lines[-1] == "bist_faults: 2 checks, 2 failed", lines


if __name__ == "__main__":
    tests = [test_each_kind_fails_its_macro_alone, test_earlier_escapes_are_caught, test_model_without_faults_fails]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
