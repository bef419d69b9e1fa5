import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from bist_vectors import TAP_NEXT, read_vectors  # noqa: E402
from bist_replay import wait_cycles  # noqa: E402
from idcode import design_idcode  # noqa: E402

SCRIPT = os.path.join(ROOT, "scripts", "bist_vectors.py")


def generate(folder, *options):
    path = os.path.join(folder, "bist.vectors")
    subprocess.run([sys.executable, SCRIPT, "--output", path, *options], check=True, capture_output=True)
    return path


def shifted(vectors, prefix):
    return [row for row in vectors["rows"] if row["note"].startswith(prefix) and row["state"].startswith("Shift")]


def test_states_follow_tms():
    with tempfile.TemporaryDirectory() as folder:
        vectors = read_vectors(generate(folder))
    rows = vectors["rows"]
    for row, following in zip(rows, rows[1:]):
        if row["tck"] == "P" and row["trst_n"]:
            assert following["state"] == TAP_NEXT[row["state"]][row["tms"]], row
        else:
            assert following["state"] == row["state"], row
    assert rows[-1]["state"] == "Test-Logic-Reset"


def test_reset_releases_with_tck_idle():
    with tempfile.TemporaryDirectory() as folder:
        rows = read_vectors(generate(folder))["rows"]
    release = next(index for index, row in enumerate(rows) if row["trst_n"])
    assert release >= 2
    assert all(row["tck"] == "0" and not row["fabric_rst_n"] and not row["cfg_rst_n"] for row in rows[:release])
    assert rows[release]["tck"] == "0" and rows[release - 1]["tck"] == "0"
    assert all(row["trst_n"] and row["fabric_rst_n"] and row["cfg_rst_n"] for row in rows[release:])


def test_expected_values():
    with tempfile.TemporaryDirectory() as folder:
        vectors = read_vectors(generate(folder))
    idcode = sum(int(row["tdo"]) << index for index, row in enumerate(shifted(vectors, "idcode.")))
    assert idcode == design_idcode()
    instruction = shifted(vectors, "instruction.")
    assert [row["tdi"] for row in instruction] == [0, 0, 0, 1]
    assert [row["tdo"] for row in instruction] == ["1", "0", "0", "0"]
    start = shifted(vectors, "start.")
    assert [row["tdi"] for row in start] == [1] + [0] * 24
    assert all(row["tdo"] == "0" for row in start + shifted(vectors, "check."))
    result = {row["note"]: row["tdo"] for row in shifted(vectors, "result.")}
    assert len(result) == 25
    assert all(result[f"result.done[{macro}]"] == "1" and result[f"result.pass[{macro}]"] == "1"
               and result[f"result.fail[{macro}]"] == "0" for macro in range(8))
    assert result["result.refused"] == "0"
    assert sum(row["tdo"] != "X" for row in vectors["rows"]) == 32 + 4 + 3 * 25


def test_idcode_is_read_first():
    with tempfile.TemporaryDirectory() as folder:
        vectors = read_vectors(generate(folder))
    rows = vectors["rows"]
    compared = [row for row in rows if row["tdo"] != "X"]
    assert [row["note"] for row in compared[:32]] == [f"idcode.bit{bit}" for bit in range(32)]
    first_scan = next(row for row in rows if row["state"] in ("Capture-DR", "Capture-IR"))
    assert first_scan["note"] == "idcode.capture", first_scan


def test_idcode_comes_from_the_rtl():
    with tempfile.TemporaryDirectory() as folder:
        rtl = os.path.join(folder, "jtag_tap.sv")
        with open(rtl, "w") as handle:
            handle.write("localparam logic [31:0] IDCODE_VALUE = 32'h1CE51001;\n")
        assert design_idcode(rtl) == 0x1CE51001
        for text in ("", "localparam logic [31:0] IDCODE_VALUE = 32'h1CE51000;\n",
                     "localparam logic [31:0] IDCODE_VALUE = 32'h1;\nlocalparam logic [31:0] IDCODE_VALUE = 32'h3;\n"):
            with open(rtl, "w") as handle:
                handle.write(text)
            try:
                design_idcode(rtl)
            except ValueError:
                continue
            raise AssertionError(f"IDCODE read from '{text}'")


def test_wait_covers_bound():
    with tempfile.TemporaryDirectory() as folder:
        vectors = read_vectors(generate(folder))
        short = read_vectors(generate(folder, "--bist-cycles", "2000"))
    assert 3000 <= wait_cycles(vectors) < 3000 + 20
    assert 2000 <= wait_cycles(short) < 2000 + 20


def test_reader_rejects_damaged_tables():
    with tempfile.TemporaryDirectory() as folder:
        path = generate(folder)
        with open(path) as handle:
            lines = handle.read().splitlines()
        damaged = {
            "cut": lines[:-5],
            "bad tdo": [line.replace(" 1 1 1 1 Shift-DR result.done[0]", " H 1 1 1 Shift-DR result.done[0]")
                        for line in lines],
            "row skipped": [line for line in lines if not line.startswith("200 ")],
            "unknown line": lines[:20] + ["frequency 50"] + lines[20:],
        }
        for name, text in damaged.items():
            bad = os.path.join(folder, "bad.vectors")
            with open(bad, "w") as handle:
                handle.write("\n".join(text) + "\n")
            try:
                read_vectors(bad)
            except ValueError:
                continue
            raise AssertionError(f"{name}: damaged table was read")


if __name__ == "__main__":
    tests = [test_states_follow_tms, test_reset_releases_with_tck_idle, test_expected_values, test_idcode_is_read_first,
             test_idcode_comes_from_the_rtl, test_wait_covers_bound, test_reader_rejects_damaged_tables]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
