import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "ir_split")
SCRIPT = os.path.join(ROOT, "scripts", "ir_split.py")


def run_check(tile, top):
    result = subprocess.run([sys.executable, SCRIPT, "--tile", os.path.join(CASES, tile), "--top", os.path.join(CASES, top)],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_sum_over_the_shared_limit_fails():
    code, lines = run_check("efpga_tile_report.json", "efpga_top_report.json")
    assert code == 1, lines
    assert lines[-2] == ("FAIL tile and top: 0.390% + 2.040% = 2.430% at the peak workload "
                         "(limit 2.4%, 3% at 1.25 times it)"), lines
    assert lines[-1] == "ir_split: 3 checks, 1 failed", lines


def test_report_without_the_figure_fails():
    code, lines = run_check("efpga_tile_report.json", "efpga_top_not_run.json")
    assert code == 1, lines
    assert lines[1] == f"FAIL efpga_top: {os.path.join(CASES, 'efpga_top_not_run.json')} has no figure ir_drop_pct (verdict PARTIAL)", lines
    assert lines[2] == "FAIL tile and top: the sum needs both figures", lines


def test_missing_report_fails():
    code, lines = run_check("missing.json", "efpga_top_report.json")
    assert code == 1, lines
    assert lines[0].startswith(f"FAIL efpga_tile: cannot read {os.path.join(CASES, 'missing.json')}"), lines


if __name__ == "__main__":
    tests = [test_sum_over_the_shared_limit_fails, test_report_without_the_figure_fails, test_missing_report_fails]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
