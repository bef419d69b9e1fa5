import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VECTORS = os.path.join(ROOT, "scripts", "bist_vectors.py")
SCRIPT = os.path.join(ROOT, "scripts", "bist_replay.py")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import bist_vectors  # noqa: E402
from idcode import design_idcode  # noqa: E402


def simulator_command():
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "simulate-command"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


# Each replay runs the design's RTL, which takes about a second.
def replay(folder, vectors, simulate=None, timeout="300", options=()):
    models = os.path.join(folder, "models")
    if not os.path.isdir(models):
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), models],
                       cwd=ROOT, capture_output=True, check=True)
    result = subprocess.run([sys.executable, SCRIPT, vectors, "--run", "rtl", "designs/efpga_top.json",
                             "--models", os.path.join(models, "cells.f"), "--simulate", simulate or simulator_command(),
                             "--output", os.path.join(folder, "run"), "--timeout", timeout, *options],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def generate(folder, *options):
    path = os.path.join(folder, "bist.vectors")
    subprocess.run([sys.executable, VECTORS, "--output", path, *options], check=True, capture_output=True)
    return path


def test_replay_passes_on_rtl():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = replay(folder, generate(folder))
    assert status == 0, lines
    assert "PASS rtl tdo: 111 bits compared, all as expected" in lines, lines
    cycles = [line for line in lines if line.startswith("PASS rtl bist_cycles: ")]
    assert cycles and int(cycles[0].split()[3]) < 3000, lines
    assert lines[-1] == "bist_replay: 2 checks, 0 failed", lines


def test_flipped_tdo_bit_fails():
    with tempfile.TemporaryDirectory() as folder:
        path = generate(folder)
        with open(path) as handle:
            text = handle.read()
        flipped = text.replace(" P 0 0 0 1 1 1 Shift-DR result.fail[3]", " P 0 0 1 1 1 1 Shift-DR result.fail[3]")
        assert flipped != text
        with open(path, "w") as handle:
            handle.write(flipped)
        status, lines = replay(folder, path)
    assert status == 1, lines
    failures = [line for line in lines if line.startswith("FAIL")]
    assert len(failures) == 1, lines
    assert failures[0].startswith("FAIL rtl tdo row ") and failures[0].endswith("(result.fail[3]): expected 1, got 0"), lines


def test_short_wait_fails():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = replay(folder, generate(folder, "--bist-cycles", "1200"))
    assert status == 1, lines
    assert any(line.startswith("FAIL rtl tdo row ") and "(result.done[0]): expected 1, got 0" in line
               for line in lines), lines
    assert any(line.startswith("FAIL rtl bist_cycles: ") for line in lines), lines


def other_release(folder):
    """Vectors written for release 1.0's IDCODE, as a tester would apply them to a part of this release."""
    path = os.path.join(folder, "release_1_0.vectors")
    bist_vectors.write_vectors(path, bist_vectors.build(3000, 0x1CE51001), 3000, 0x1CE51001)
    return path


def test_other_release_fails_at_the_idcode_read():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = replay(folder, other_release(folder))
    assert status == 1, lines
    assert lines == [f"FAIL rtl IDCODE read 0x{design_idcode():08X}, expected 0x1CE51001; the replay stops there, "
                     "after row 45 of 307", "bist_replay: 1 checks, 1 failed"], lines


def test_idcode_case_passes_only_on_a_failed_read():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = replay(folder, other_release(folder), options=["--expect", "idcode"])
        assert status == 0, lines
        assert lines[-2] == ("PASS rtl case idcode: the replay fails at the IDCODE read and applies no row "
                             "after it"), lines
        status, lines = replay(folder, generate(folder), options=["--expect", "idcode"])
    assert status == 1, lines
    assert lines[-2] == "FAIL rtl case idcode: the replay passes, where it must fail at the IDCODE read alone", lines
    assert not any(line.startswith("PASS") for line in lines), lines


def test_missing_vectors_fail():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = replay(folder, os.path.join(folder, "none.vectors"))
    assert status == 1, lines
    assert lines[0].startswith("FAIL vectors: "), lines


def test_simulator_error_fails():
    with tempfile.TemporaryDirectory() as folder:
        status, lines = replay(folder, generate(folder), simulate="false {top} {files}")
    assert status == 1, lines
    assert lines[0].startswith("FAIL rtl replay: simulator exit status 1, did not finish"), lines


def test_timeout_fails():
    with tempfile.TemporaryDirectory() as folder:
        sleeper = f"{sys.executable} -c 'import time; time.sleep(30)' {{top}} {{files}}"
        status, lines = replay(folder, generate(folder), simulate=sleeper, timeout="2")
    assert status == 1, lines
    assert lines[0].startswith("FAIL rtl replay: simulator timed out after 2.0 s"), lines


CASES = os.path.join(ROOT, "tests", "cases", "bist_replay")


def test_probe_takes_the_flop_beside_a_tie_cell_of_its_name():
    from bist_replay import netlist_register
    net, inverted = netlist_register([os.path.join(CASES, "probe_tie_cell.v")], "u_jtag_tap.bist_start_request")
    assert (net, inverted) == ("request_qn", True), (net, inverted)


def test_probe_refuses_two_flops_of_one_register():
    from bist_replay import netlist_register
    try:
        netlist_register([os.path.join(CASES, "probe_two_flops.v")], "u_jtag_tap.bist_start_request")
    except ValueError as error:
        assert str(error).startswith("2 flops of u_jtag_tap.bist_start_request"), error
    else:
        raise AssertionError("two flops of one register were accepted")


if __name__ == "__main__":
    tests = [test_replay_passes_on_rtl, test_flipped_tdo_bit_fails, test_short_wait_fails,
             test_other_release_fails_at_the_idcode_read, test_idcode_case_passes_only_on_a_failed_read,
             test_missing_vectors_fail, test_simulator_error_fails, test_timeout_fails,
             test_probe_takes_the_flop_beside_a_tie_cell_of_its_name, test_probe_refuses_two_flops_of_one_register]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
