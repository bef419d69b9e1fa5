import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "netlist_edit.py")
BENCH = os.path.join(ROOT, "tests", "cases", "netlist_edit", "identification_tb.sv")


def simulator_command():
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "simulate-command"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


# IDENTIFICATION REGISTER
# Written as synthesis leaves it: the capture constant is folded into each
# bit's input logic (hold keeps the bit, shift takes the bit above, neither
# loads the constant), and tie cells set the reset value.
def identification(value, prefix="u_jtag_tap.identification"):
    lines = ["module efpga_top (tck, trst_n, tdi, hold, shift, tdo);", " input tck;", " input trst_n;", " input tdi;",
             " input hold;", " input shift;", " output tdo;", "",
             " BUFx2_ASAP7_75t_R shift_buffer (.A(shift), .Y(shift_buffered));",
             " INVx1_ASAP7_75t_R tdi_inverter (.A(tdi), .Y(qn_32));",
             " INVx1_ASAP7_75t_R tdo_inverter (.A(qn_0), .Y(tdo));"]
    for bit in range(32):
        constant = value >> bit & 1
        name = f"\\{prefix}[{bit}]$_DFFE_PN{constant}P_ "
        reset, preset = ("tie_" + str(bit), "trst_n") if constant else ("trst_n", "tie_" + str(bit))
        lines.append(f" TIEHIx1_ASAP7_75t_R tie_cell_{bit} (.H(tie_{bit}));")
        lines.append(f" INVx1_ASAP7_75t_R q_inverter_{bit} (.A(qn_{bit}), .Y(q_{bit}));")
        lines.append(f" DFFASRHQNx1_ASAP7_75t_R {name} (.CLK(tck), .D(d_{bit}), .QN(qn_{bit}), .RESETN({reset}), "
                     f".SETN({preset}));")
        if constant:
            lines.append(f" AO32x1_ASAP7_75t_R ao_{bit} (.A1(hold), .A2(qn_{bit}), .A3(qn_{bit}), .B1(qn_{bit + 1}), "
                         f".B2(shift_buffered), .Y(y_{bit}));")
            lines.append(f" INVx1_ASAP7_75t_R d_inverter_{bit} (.A(y_{bit}), .Y(d_{bit}));")
        else:
            above = f"q_{bit + 1}" if bit < 31 else "tdi"
            lines.append(f" AO32x1_ASAP7_75t_R ao_{bit} (.A1(shift_buffered), .A2({above}), .A3({above}), "
                         f".B1(q_{bit}), .B2(hold), .Y(d_{bit}));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def edit(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def read_back(folder, netlist):
    """The words that the register holds after reset and after a capture, from the simulator."""
    models = os.path.join(folder, "models")
    if not os.path.isdir(models):
        subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), models], cwd=ROOT,
                       capture_output=True, check=True)
    files = os.path.join(folder, "files.f")
    with open(os.path.join(models, "cells.f")) as handle:
        sources = handle.read().split()
    with open(files, "w") as handle:
        handle.write("\n".join(sources + [netlist, BENCH]) + "\n")
    command = simulator_command().format(top="identification_tb", files=files).split()
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    assert "READ DONE" in result.stdout, result.stdout + result.stderr
    words = dict(re.findall(r"^(RESET|CAPTURE) ([0-9a-fA-FxXzZ]{8})$", result.stdout, re.M))
    return words["RESET"].upper(), words["CAPTURE"].upper()


def test_copy_answers_the_other_idcode():
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "identification.v")
        copy = os.path.join(folder, "copy.v")
        with open(netlist, "w") as handle:
            handle.write(identification(0x2CE51001))
        code, lines = edit("idcode", netlist, "--answer", "0x1CE51001", "--output", copy)
        assert code == 0, lines
        assert lines == [f"PASS netlist_edit: {netlist} answers IDCODE 0x2CE51001; the copy answers 0x1CE51001, "
                         f"bits 29, 28 changed, written to {copy}"], lines
        assert read_back(folder, netlist) == ("2CE51001", "2CE51001")
        assert read_back(folder, copy) == ("1CE51001", "1CE51001")
        back = os.path.join(folder, "back.v")
        code, lines = edit("idcode", copy, "--answer", "0x2CE51001", "--output", back)
        assert code == 0, lines
        assert read_back(folder, back) == ("2CE51001", "2CE51001")


def test_every_bit_can_change():
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "identification.v")
        copy = os.path.join(folder, "copy.v")
        with open(netlist, "w") as handle:
            handle.write(identification(0x2CE51001))
        code, lines = edit("idcode", netlist, "--answer", "0xD31AEFFE", "--output", copy)
        assert code == 0, lines
        assert read_back(folder, copy) == ("D31AEFFE", "D31AEFFE")


def test_nothing_to_change_fails():
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "identification.v")
        copy = os.path.join(folder, "copy.v")
        with open(netlist, "w") as handle:
            handle.write(identification(0x2CE51001))
        code, lines = edit("idcode", netlist, "--answer", "0x2CE51001", "--output", copy)
        assert code == 1, lines
        assert lines == ["FAIL netlist_edit: the netlist already answers 0x2CE51001; nothing to change"], lines
        assert not os.path.exists(copy)


def test_missing_register_fails():
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "identification.v")
        with open(netlist, "w") as handle:
            handle.write(identification(0x2CE51001, prefix="u_jtag_tap.bypass"))
        code, lines = edit("idcode", netlist, "--answer", "0x1CE51001", "--output", os.path.join(folder, "copy.v"))
        assert code == 1, lines
        assert lines == [f"FAIL netlist_edit: no flop of u_jtag_tap.identification bit 0 in {netlist} "
                         "(no identification register at all)"], lines


def test_register_without_a_constant_fails():
    with tempfile.TemporaryDirectory() as folder:
        netlist = os.path.join(folder, "identification.v")
        with open(netlist, "w") as handle:
            # bit 5 holds or shifts, and loads nothing of its own
            handle.write(identification(0x2CE51001).replace(".B2(hold), .Y(d_5)", ".B2(hold_5), .Y(d_5)")
                         .replace(" input hold;", " input hold;\n INVx1_ASAP7_75t_R hold_inverter (.A(shift_buffered), "
                                                  ".Y(hold_5));"))
        code, lines = edit("idcode", netlist, "--answer", "0x1CE51001", "--output", os.path.join(folder, "copy.v"))
    assert code == 1, lines
    assert lines[0].startswith("FAIL netlist_edit: u_jtag_tap.identification[5]$_DFFE_PN0P_: its input logic loads "
                               "no constant"), lines


if __name__ == "__main__":
    tests = [test_copy_answers_the_other_idcode, test_every_bit_can_change, test_nothing_to_change_fails,
             test_missing_register_fails, test_register_without_a_constant_fails]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
