import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "reset_reach")
SCRIPT = os.path.join(ROOT, "scripts", "reset_reach.py")
TILE_LIBERTY = os.path.join(CASES, "efpga_tile.lib")
CFG_PASSES = ("PASS cfg_rst_n: reaches only u_cfg_reset_sync.stage1_q/D directly, "
              "which drives only u_cfg_reset_sync.stage2_q/D through 1 inverter")


def run_check(case, *arguments):
    command = [sys.executable, SCRIPT, os.path.join(CASES, case), *arguments]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def test_two_flop_synchronizers_pass():
    code, lines = run_check("pass.v", "--liberty", TILE_LIBERTY)
    assert code == 0, lines
    assert lines == ["NOTE efpga_top: 17 cells, 1 of them macros, which are not entered",
                     "PASS fabric_rst_n: reaches only u_fabric_reset_sync.stage1_q/D through 1 inverter, "
                     "which drives only u_fabric_reset_sync.stage2_q/D through 1 inverter, and 2 scan chain loads",
                     "PASS cfg_rst_n: reaches only u_cfg_reset_sync.stage1_q/D through 1 buffer, "
                     "which drives only u_cfg_reset_sync.stage2_q/D through 1 buffer, and 1 scan chain load",
                     "reset_reach: 2 checks, 0 failed"], lines


def test_asynchronous_set_fails():
    code, lines = run_check("async_set.v", "--liberty", TILE_LIBERTY)
    assert code == 1, lines
    assert lines == ["NOTE efpga_top: 14 cells, 1 of them macros, which are not entered",
                     "FAIL fabric_rst_n: reaches 4 endpoints, 2 asynchronous pins and 1 logic cell, "
                     "where a single flop data pin is expected",
                     "  asynchronous pin: 2, such as u_fabric_reset_sync.stage1_q/SETN, "
                     "u_fabric_reset_sync.stage2_q/SETN",
                     "  logic cell: 1, such as hold_gate (OR2x2_ASAP7_75t_R)",
                     "  flop data: 4, such as u_fabric_control.hold_stage/D, u_fabric_control.soc_out_advance/D, "
                     "u_fabric_control.tile_reset_n/D and 1 more",
                     CFG_PASSES,
                     "reset_reach: 2 checks, 1 failed"], lines


def test_reset_used_by_logic_fails():
    code, lines = run_check("direct_use.v", "--liberty", TILE_LIBERTY)
    assert code == 1, lines
    assert lines == ["NOTE efpga_top: 11 cells, 1 of them macros, which are not entered",
                     "FAIL fabric_rst_n: reaches 3 endpoints, 0 asynchronous pins and 1 logic cell, "
                     "where a single flop data pin is expected",
                     "  logic cell: 1, such as advance_gate (AND2x2_ASAP7_75t_R)",
                     "  flop data: 2, such as u_fabric_control.soc_out_advance/D, u_fabric_reset_sync.stage1_q/D",
                     "  macro input: 1, such as g_tile[0].u_tile/fabric_rst_n",
                     CFG_PASSES,
                     "reset_reach: 2 checks, 1 failed"], lines


def test_first_stage_fanning_out_fails():
    code, lines = run_check("fanout.v")
    assert code == 1, lines
    assert lines == ["NOTE efpga_top: 13 cells, 0 of them macros, which are not entered",
                     "FAIL fabric_rst_n: reaches only u_fabric_reset_sync.stage1_q/D through 1 inverter, "
                     "but that flop drives 2 flop data pins and 2 other loads, "
                     "where a single flop data pin is expected",
                     "  flop data: 2, such as u_fabric_control.soc_out_advance/D, u_fabric_reset_sync.stage2_q/D",
                     "  latch data: 1, such as u_fabric_control.stop_latch/D",
                     "  logic input: 1, such as hold_gate/A",
                     CFG_PASSES,
                     "reset_reach: 2 checks, 1 failed"], lines


def test_missing_port_fails():
    code, lines = run_check("missing_port.v")
    assert code == 1, lines
    assert lines[-2:] == ["FAIL cfg_rst_n: no scalar input port of this name", "reset_reach: 2 checks, 1 failed"], lines


def test_cells_without_liberty_fail():
    code, lines = run_check("unknown_cell.v")
    assert code == 2, lines
    assert lines == ["FAIL input: no Liberty for cell sky130_fd_sc_hd__inv_1 (give a macro's with --liberty)",
                     "reset_reach: could not run"], lines
    code, lines = run_check("pass.v")
    assert code == 2, lines
    assert lines[0] == "FAIL input: no Liberty for cell efpga_tile (give a macro's with --liberty)", lines


if __name__ == "__main__":
    tests = [test_two_flop_synchronizers_pass, test_asynchronous_set_fails, test_reset_used_by_logic_fails,
             test_first_stage_fanning_out_fails, test_missing_port_fails, test_cells_without_liberty_fail]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
