import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "bump_sources")
SCRIPT = os.path.join(ROOT, "scripts", "bump_sources.py")


def run_script(case, output):
    result = subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, case), "--output", output],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_alternating_bumps():
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "sources.toml")
        code, lines = run_script("grid.def", output)
        assert code == 0, lines
        with open(output) as handle:
            text = handle.read()
    assert 'sources.VDD = [["M9", 24.000, 25.000], ["M9", 76.000, 75.000]]' in text, text
    assert 'sources.VSS = [["M9", 74.000, 25.000], ["M9", 26.000, 75.000]]' in text, text


def test_bump_without_strap_fails():
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "sources.toml")
        code, lines = run_script("missing_strap.def", output)
        assert code == 2, lines
        assert lines == ["FAIL no VSS strap on M9 under the bump at (75.00, 25.00) um"], lines
        assert not os.path.exists(output)


if __name__ == "__main__":
    tests = [test_alternating_bumps, test_bump_without_strap_fails]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
