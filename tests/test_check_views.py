import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "check_views")
SCRIPT = os.path.join(ROOT, "scripts", "check_views.py")
PORTS = "soc_in[0]:fabric_clk,soc_out[0]:fabric_clk,ring_in_valid:cfg_clk,tdo:tck"
VIEW = os.path.join(CASES, "efpga_top_slow.lib")
REPORTS = os.path.join(CASES, "reports")


def run_check(view=VIEW, reports=REPORTS, constraints=CASES, extra=()):
    command = [sys.executable, SCRIPT, view, "--lef", os.path.join(CASES, "efpga_top.lef"),
               "--reports", reports, "--constraints", constraints, "--ports", PORTS, *extra]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def copy_case(folder, name, change=None):
    """A copy of a case file in folder, with change applied to its text."""
    with open(os.path.join(CASES, name)) as handle:
        text = handle.read()
    if change:
        changed = change(text)
        assert changed != text, f"the change left {name} as it was"
        text = changed
    path = os.path.join(folder, os.path.basename(name))
    with open(path, "w") as handle:
        handle.write(text)
    return path


def shift_soc_in_setup(text):
    """Adds 5 ps to every entry of the setup tables of soc_in[0]."""
    start = text.index('pin("soc_in[0]")')
    setup = text.index("timing_type : setup_rising;", start)
    end = text.index('pin("', setup) if 'pin("' in text[setup:] else len(text)
    shifted = re.sub(r"-?\d+\.\d+|-?\d+(?=[,\"])",
                     lambda number: f"{float(number.group()) + 5:.2f}", text[setup:end])
    return text[:setup] + shifted + text[end:]


def test_matching_view_passes():
    code, lines = run_check()
    assert code == 0, lines
    assert lines[-1] == "check_views: 11 checks, 0 failed", lines
    assert "PASS efpga_top_slow soc_in[0] setup to fabric_clk: view -167.37 ps, top -167.28 ps (tolerance 2.0 ps)" in lines, lines


def test_one_changed_arc_fails():
    with tempfile.TemporaryDirectory() as folder:
        view = copy_case(folder, "efpga_top_slow.lib", shift_soc_in_setup)
        code, lines = run_check(view=view)
    assert code == 1, lines
    failed = [line for line in lines if line.startswith("FAIL")]
    assert failed == ["FAIL efpga_top_slow soc_in[0] setup to fabric_clk: view -162.37 ps, top -167.28 ps "
                      "(tolerance 2.0 ps)"], lines
    assert lines[-1] == "check_views: 11 checks, 1 failed", lines


def test_missing_pin_fails():
    with tempfile.TemporaryDirectory() as folder:
        view = copy_case(folder, "efpga_top_slow.lib", lambda text: text.replace('pin("tdo")', 'pin("tdo_renamed")'))
        code, lines = run_check(view=view)
    assert code == 1, lines
    assert "FAIL efpga_top_slow tdo late from tck: the view has no input or output pin tdo" in lines, lines
    assert any(line.startswith("FAIL efpga_top_slow: pins not in the abstract ['tdo_renamed']") for line in lines), lines


def test_unparsed_report_line_fails():
    with tempfile.TemporaryDirectory() as folder:
        os.mkdir(os.path.join(folder, "reports"))
        copy_case(os.path.join(folder, "reports"), "reports/efpga_top_slow.txt",
                  lambda text: text.replace("Path Type: max\n", "Path Type: max\nno time on this line\n", 1))
        code, lines = run_check(reports=os.path.join(folder, "reports"))
    assert code == 1, lines
    assert lines[2].startswith("FAIL efpga_top_slow: "), lines
    assert "soc_in[0] max: unparsed line 'no time on this line'" in lines[2], lines


def test_missing_report_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, lines = run_check(reports=folder)
    assert code == 1, lines
    assert lines[2].startswith("FAIL efpga_top_slow: cannot read "), lines


def test_failing_timer_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, lines = run_check(reports=folder, extra=["--timer", "false"])
    assert code == 1, lines
    assert lines[2].startswith("FAIL efpga_top_slow: the timer exited with 1"), lines


def test_driving_cell_in_the_constraints_fails():
    with tempfile.TemporaryDirectory() as folder:
        copy_case(folder, "handoff_func.sdc",
                  lambda text: text + "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]\n")
        code, lines = run_check(constraints=folder)
    assert code == 1, lines
    assert "must set one input transition and one load for all ports, and no driving cell" in lines[2], lines


def test_handoff_constraints_follow_the_mode_constraints():
    # The hand-off SDCs may differ from the sign-off ones only in the port
    # electrical lines and, for the test view, in leaving scan_en free.
    def lines_of(name):
        with open(os.path.join(ROOT, "constraints", "efpga_top", name)) as handle:
            return [line for line in handle.read().splitlines() if line.strip() and not line.startswith("#")]

    def without(lines, patterns):
        return [line for line in lines if not any(re.search(pattern, line) for pattern in patterns)]

    electrical = [r"^set_driving_cell ", r"^set_input_transition "]
    assert without(lines_of("handoff_func.sdc"), electrical) == without(lines_of("func.sdc"), electrical)
    scan = electrical + [r"scan_en", r"scan_inputs", r"\{scan_in\[\*\]\}"]
    assert without(lines_of("handoff_test.sdc"), scan) == without(lines_of("shift.sdc"), scan)
    assert "set_case_analysis 1 [get_ports scan_en]" in lines_of("shift.sdc")
    assert not any("set_case_analysis" in line and "scan_en" in line for line in lines_of("handoff_test.sdc"))


if __name__ == "__main__":
    tests = [test_matching_view_passes, test_one_changed_arc_fails, test_missing_pin_fails,
             test_unparsed_report_line_fails, test_missing_report_fails, test_failing_timer_fails,
             test_driving_cell_in_the_constraints_fails, test_handoff_constraints_follow_the_mode_constraints]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
