import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "vt_share")
SCRIPT = os.path.join(ROOT, "scripts", "vt_share.py")


def run_check(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_slvt_heavy_netlist_fails():
    code, lines = run_check(os.path.join(CASES, "slvt_heavy.v"))
    assert code == 1, lines
    assert lines == ["FAIL efpga_tile: SLVT 40.0% of 10 cells (limit 35%), LVT 30.0%, RVT 30.0%, SRAM Vt 0.0%",
                     "vt_share: 1 checks, 1 failed"], lines


def test_tiles_count_once_for_each_instance():
    code, lines = run_check(os.path.join(CASES, "top_with_tiles.v"), "--block",
                            f"efpga_tile={os.path.join(CASES, 'slvt_heavy.v')}", "--macro", "fakeregfile_128x64")
    assert code == 1, lines
    assert lines == ["FAIL efpga_tile: SLVT 40.0% of 10 cells (limit 35%), LVT 30.0%, RVT 30.0%, SRAM Vt 0.0%",
                     "PASS efpga_top own cells: SLVT 0.0% of 1 cells (limit 35%), LVT 0.0%, RVT 100.0%, SRAM Vt 0.0%",
                     "FAIL efpga_top with 8 efpga_tile: SLVT 39.5% of 81 cells (limit 35%), LVT 29.6%, RVT 30.9%, SRAM Vt 0.0%",
                     "vt_share: 3 checks, 2 failed"], lines


def test_cell_of_another_kit_fails():
    code, lines = run_check(os.path.join(CASES, "unknown_cell.v"))
    assert code == 2, lines
    assert lines == [f"FAIL input: {os.path.join(CASES, 'unknown_cell.v')}: cells of no threshold voltage: sky130_fd_sc_hd__inv_1",
                     "vt_share: could not run"], lines


if __name__ == "__main__":
    tests = [test_slvt_heavy_netlist_fails, test_tiles_count_once_for_each_instance, test_cell_of_another_kit_fails]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
