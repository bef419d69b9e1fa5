import os
import subprocess
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "flat_timing")


def run_check(output, **settings):
    environment = dict(os.environ, OUTPUT=output, MODES="func,capture", CORNERS="slow", SDC_DIR=CASES,
                       TOP_NETLIST=os.path.join(CASES, "top.v"), TILE_NETLIST=os.path.join(CASES, "tile.v"), JOBS="2")
    environment.update(settings)
    result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/flat_timing.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_slow_path_and_skewed_tile_clock_fail():
    with tempfile.TemporaryDirectory() as output:
        code, lines = run_check(output)
    assert code == 1, lines
    assert any(line.startswith("FAIL setup func slow: worst slack -0.1") for line in lines), lines
    assert any(line.startswith("PASS setup capture slow:") for line in lines), lines
    skew = [line for line in lines if line.startswith("FAIL skew g_tile[")]
    assert len(skew) == 8, lines
    assert "skew 111.0 ps, limit 75.0 ps" in skew[0], skew
    assert lines[-1] == ("flat_timing: 12 checks, 9 failed (no top parasitics, no tile parasitics, "
                         "ideal clocks, no clock tree)"), lines


def test_missing_tile_netlist_fails():
    with tempfile.TemporaryDirectory() as output:
        code, lines = run_check(output, TILE_NETLIST=os.path.join(CASES, "missing.v"))
    assert code == 2, lines
    assert lines == ["FAIL input: TILE_NETLIST is unset or unreadable", "flat_timing: could not run"], lines


if __name__ == "__main__":
    tests = [test_slow_path_and_skewed_tile_clock_fail, test_missing_tile_netlist_fails]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
