import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TAP_RTL = os.path.join(ROOT, "rtl", "top", "jtag_tap.sv")


def design_idcode(path=TAP_RTL):
    """The IDCODE that the TAP's RTL captures, which the tester files and the BIST vectors expect."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ValueError(f"cannot read the IDCODE: {error}")
    found = re.findall(r"localparam\s+logic\s*\[31:0\]\s*IDCODE_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if len(found) != 1:
        raise ValueError(f"{path}: {len(found)} IDCODE_VALUE parameters, expected 1")
    value = int(found[0].replace("_", ""), 16)
    if not value & 1 or value >> 32:
        raise ValueError(f"{path}: IDCODE 0x{value:X} is not 32 bits ending in the mandatory 1")
    return value


def hex_word(bits):
    """A word read least significant bit first, in hex, with X for a digit that has an unknown bit."""
    digits = []
    for start in range(0, len(bits), 4):
        nibble = bits[start:start + 4]
        digits.append("X" if any(bit not in "01" for bit in nibble) else f"{int(nibble[::-1], 2):X}")
    return "0x" + "".join(reversed(digits))
