import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LIBRARY_FILES = [
    "asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
]


def run(command, **options):
    print("+", " ".join(str(word) for word in command), flush=True)
    return subprocess.run(command, **options)


def libraries(level, build):
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = [lib_dir / name.format(vt=vt) for vt in ("RVT", "LVT") for name in LIBRARY_FILES]
    if level == "efpga_top":
        files.append(lib_dir / "fakeregfile_128x64.lib")
        files.append(build.parent / "efpga_tile" / "efpga_tile_slow.lib")
    return files


def strip_scan_outputs(netlist, copy):
    text = netlist.read_text()
    text, ports = re.subn(r"\n\s*scan_out,", "\n", text, count=1)
    text, declarations = re.subn(r"\n\s*output \[\d+:0\] scan_out;", "\n", text, count=1)
    text = re.sub(r"\n\s*assign scan_out\[\d+\] = [^;]+;", "", text)
    if ports != 1 or declarations != 1:
        sys.exit(f"equivalence: {netlist} has no scan_out port to take off")
    copy.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("--threads", default="6")
    parser.add_argument("--wall", default="1800")
    arguments = parser.parse_args()

    level = arguments.level
    design = json.loads(Path(f"designs/{level}.json").read_text())

    # eqcheck refuses paths through a symbolic link and inputs in its own
    # folder, so it runs in the real build folder with its inputs one below.
    build = Path("build", level).resolve()
    folder = build / "equivalence"
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for old in ("report.json", "eqcheck.log"):
        (folder / old).unlink(missing_ok=True)

    # NETLIST OF THE LAYOUT
    script = folder / "write_netlist.tcl"
    script.write_text(f"read_db {Path(arguments.database).resolve()}\nwrite_verilog {inputs / 'placed.v'}\n")
    environment = dict(os.environ, DESIGN_NAME=level)
    if run(["laypnr", "-threads", "2", "-no_splash", "-exit", str(script)], env=environment).returncode:
        sys.exit("equivalence: the netlist could not be written")
    strip_scan_outputs(inputs / "placed.v", inputs / "candidate.v")

    # REFERENCE
    files = libraries(level, build)
    command = ["gatesyn", "ref", "--top", level, "--remove-port", "scan_out",
               "-o", str(inputs / "reference.v"), "--findings", str(inputs / "findings.txt")]
    for library in files:
        command += ["--lib", str(library)]
    if level == "efpga_top":
        command += ["--blackbox", "efpga_tile", "--blackbox", "fakeregfile_128x64"]
    command += design["files"]
    if run(command).returncode:
        sys.exit("equivalence: the reference could not be written")

    # JOB
    # The scan outputs are off both designs and scan_en is held at 0, so
    # the functional mode is compared.
    clocks = ", ".join(f"'{clock['port']}'" for clock in design["clocks"])
    library_list = ", ".join(f"'{library}'" for library in files)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/candidate.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{level}'",
        f"verilog_design2_top: '{level}'",
        f"liberty_files: [{library_list}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "clock_gates: as_enables",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    # PROOF
    result = run(["eqcheck", "--config", "job.yaml"],
                 cwd=folder, capture_output=True, text=True)
    verdicts = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    print(verdicts[-1] if verdicts else result.stdout[-2000:])
    if result.returncode != 0:
        print(f"equivalence: {level} FAILED (exit {result.returncode})")
        sys.exit(1)
    print(f"equivalence: {level} passed")


if __name__ == "__main__":
    main()
