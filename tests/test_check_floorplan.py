import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "check_floorplan")
SCRIPT = os.path.join(ROOT, "scripts", "check_floorplan.py")


def run_check(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_bad_tile_fails():
    code, lines = run_check("efpga_tile", os.path.join(CASES, "bad_tile.def"),
                            "--settings", os.path.join(CASES, "settings.tcl"))
    assert code == 1, lines
    assert "FAIL pin sides: 37 pins, 1 on a wrong edge: scan_out[5] on west, expected east" in lines, lines
    assert "FAIL chain balance: 2 to 4 flops, within one flop" in lines, lines
    assert "FAIL routing layers: M2 to M7: top layer M7, expected M6" in lines, lines
    assert lines[-1] == "check_floorplan efpga_tile: 10 checks, 3 failed", lines

    # the rest of the case is sound, so these checks pass
    assert any(line.startswith("PASS chains: 16 of 16 chains traced, 0 scan flops outside them") for line in lines), lines
    assert any(line.startswith("PASS utilization: 46.8% of the core") for line in lines), lines
    assert "PASS pin heights: ring and scan inputs and outputs at equal heights" in lines, lines


def test_routed_layers():
    # a via that stands on an M1 pin draws no M1 wire
    code, lines = run_check("efpga_tile", os.path.join(CASES, "routed_via_tile.def"),
                            "--settings", os.path.join(CASES, "settings.tcl"))
    assert code == 1, lines
    assert "FAIL routing layers: M2 to M7 (routed wires checked): top layer M7, expected M6" in lines, lines

    # a segment of two points on M1 is a wire below the lowest routing layer
    code, lines = run_check("efpga_tile", os.path.join(CASES, "routed_wire_tile.def"),
                            "--settings", os.path.join(CASES, "settings.tcl"))
    assert code == 1, lines
    assert "FAIL routing layers: M2 to M7 (routed wires checked): top layer M7, expected M6; wires on M1" in lines, lines


def test_unreadable_input_fails():
    code, lines = run_check("efpga_tile", os.path.join(CASES, "settings.tcl"))
    assert code == 2, lines
    assert lines == [f"FAIL input: {os.path.join(CASES, 'settings.tcl')} has no UNITS or rectangular DIEAREA"], lines


if __name__ == "__main__":
    tests = [test_bad_tile_fails, test_routed_layers, test_unreadable_input_fails]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
