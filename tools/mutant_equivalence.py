"""Equivalence proofs of surviving mutants, with gatesyn and eqcheck.

Each case of the cases file copies one RTL file with one or two texts
replaced, synthesizes the copy with gatesyn, and proves the netlist against
a reference of the unchanged RTL with eqcheck, at the ports of the case's
top. A case expects "equivalent" (exit 0) or "different" (exit 1); any other
outcome, including no answer, fails.
"""
import argparse
import os
import subprocess
import sys
import tomllib
from pathlib import Path

LIBRARY_FILES = [
    "asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
]
EXIT_VERDICTS = {0: "equivalent", 1: "different"}


def mutated_text(case, text):
    for old_key, new_key in (("old", "new"), ("old2", "new2")):
        if old_key not in case:
            continue
        old = case[old_key]
        if text.count(old) != 1:
            raise ValueError(f"the text under '{old_key}' is found {text.count(old)} times, not once")
        text = text.replace(old, case[new_key])
    return text


def prove(case, folder, libraries, threads, wall):
    """Returns the verdict name and a short line from the checker's output."""
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)
    for old in ("report.json", "eqcheck.log"):
        (folder / old).unlink(missing_ok=True)

    original = Path(case["file"]).resolve()
    copy = inputs / f"mutant_{original.name}"
    copy.write_text(mutated_text(case, original.read_text()))
    sources = [str(Path(name).resolve()) for name in case.get("sources", [])]
    library_options = [word for library in libraries for word in ("--lib", str(library))]

    reference = ["gatesyn", "ref", "--top", case["top"], "-o", str(inputs / "reference.v"),
                 "--findings", str(inputs / "findings.txt")] + sources + [str(original)]
    synthesis = ["gatesyn", "--top", case["top"], *library_options, "--threads", str(threads),
                 "--dont-use", "DFFHQx4*", "--same-polarity", "-o", str(inputs / "mutant.v")] + sources + [str(copy)]
    for command in (reference, synthesis):
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            return "error", f"{command[0]} {command[1]} failed: {result.stdout[-300:]}{result.stderr[-300:]}"

    library_list = ", ".join(f"'{library}'" for library in libraries)
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/mutant.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{case['top']}'",
        f"verilog_design2_top: '{case['top']}'",
        f"liberty_files: [{library_list}]",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: ['{case['clock']}']",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if "reset" in case:
        # From a reset, as the top starts: the sequencer's state outside its
        # reachable set (an element beyond the last) is not compared.
        job += ["mode: reset", f"reset: {{{case['reset']}: 1}}", f"reset_cycles: {case['reset_cycles']}"]
    else:
        job.append("mode: replace")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
    lines = [line.split("] ", 3)[-1] for line in result.stdout.splitlines() if "Verdict:" in line]
    return EXIT_VERDICTS.get(result.returncode, f"no verdict (exit {result.returncode})"), \
        (lines[-1] if lines else result.stdout[-300:].strip())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases")
    parser.add_argument("--output", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--wall", type=int, default=600)
    arguments = parser.parse_args()

    with open(arguments.cases, "rb") as handle:
        cases = tomllib.load(handle)["case"]
    library_folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = [library_folder / name for name in LIBRARY_FILES]

    # eqcheck refuses a path through a symbolic link, so the folders are
    # real paths, with the inputs one folder below.
    output = Path(arguments.output).resolve()
    failed = 0
    for case in cases:
        try:
            verdict, line = prove(case, output / case["name"], libraries, arguments.threads, arguments.wall)
        except (OSError, ValueError, KeyError) as error:
            verdict, line = "error", str(error)
        ok = verdict == case["expect"]
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {case['name']}: {verdict}, expected {case['expect']} "
              f"({case['survivor']})\n    {line}")
    print(f"mutant equivalence: {len(cases)} cases, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
