import argparse
import atexit
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "scan_patterns")
SCRIPTS = os.path.join(ROOT, "scripts")
SMALL_TILE = os.path.join(CASES, "tile_small.v")
ENGINE = {}
sys.path.insert(0, SCRIPTS)

from simulation import run_bench  # noqa: E402


def simulator_command():
    result = subprocess.run(["make", "-s", "-f", "tools/checks.mk", "simulate-command"], cwd=ROOT,
                            capture_output=True, text=True, check=True)
    return result.stdout.strip()


def generate(folder, netlist, *options, level="efpga_tile", name="patterns.json"):
    output = os.path.join(folder, name)
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "scan_patterns.py"), level,
                             "--tile-netlist", netlist, "--output", output, *options],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines(), output


# REPLAY
def replay_vectors(data):
    """Shift and capture lines for the replay bench, with each load overlapping the last unload."""
    chains = sorted(data["chains"], key=lambda chain: chain["index"])
    longest = max(chain["length"] for chain in chains)
    lines = []
    previous = None

    def shift(pattern):
        for cycle in range(longest):
            scan_in = []
            expected = []
            for chain in chains:
                key = str(chain["index"])
                start = longest - chain["length"]
                scan_in.append(pattern["load"][key][cycle - start] if pattern and cycle >= start else "0")
                unload = previous["unload"][key] if previous else ""
                expected.append(unload[cycle].lower() if cycle < len(unload) else "x")
            lines.append(f"S {''.join(reversed(scan_in))} {''.join(reversed(expected))}")

    for pattern in data["patterns"]:
        shift(pattern)
        if not pattern.get("flush"):
            inputs = pattern["inputs"]
            down_link = "".join(inputs.get(f"down_link[{bit}]", "x") for bit in reversed(range(64)))
            ring_in = "".join(inputs.get(f"ring_in[{bit}]", "x") for bit in reversed(range(8)))
            lines.append(f"C {down_link} {inputs['fabric_rst_n']} {inputs['cfg_shift']} {inputs['cfg_capture']} "
                         f"{ring_in}")
        previous = pattern
    shift(None)
    return lines


def replay(folder, pattern_path, netlist, fault=None):
    """Runs the tile replay bench in the simulator, with a stuck-at fault forced if given; returns its
    PASS and FAIL lines and its first mismatches as (shift, chain)."""
    with open(pattern_path) as handle:
        data = json.load(handle)
    vectors = os.path.join(folder, "vectors.txt")
    if not os.path.isfile(vectors) or os.path.getmtime(vectors) < os.path.getmtime(pattern_path):
        with open(vectors, "w") as handle:
            handle.write("\n".join(replay_vectors(data)) + "\n")
    models = os.path.join(folder, "models")
    if not os.path.isdir(models):
        subprocess.run([sys.executable, os.path.join(SCRIPTS, "cell_models.py"), models], cwd=ROOT,
                       capture_output=True, check=True)
    if fault is not None:
        netlist = faulty_netlist(folder, netlist, *fault)
    arguments = argparse.Namespace(output=os.path.join(folder, "replay"), models=os.path.join(models, "cells.f"),
                                   simulate=simulator_command())
    results = run_bench("replay", "replay_tile_tb",
                        [os.path.abspath(netlist), os.path.join(CASES, "no_fault.sv"),
                         os.path.join(CASES, "replay_tile_tb.sv")],
                        arguments, [f"+vectors={vectors}"])
    mismatches = []
    with open(os.path.join(folder, "replay", "replay.log")) as handle:
        for line in handle:
            found = re.match(r"MISMATCH shift (\d+) chain (\d+): scan_out (\w)", line)
            if found:
                mismatches.append((int(found.group(1)), int(found.group(2)), found.group(3)))
    return results, mismatches


def faulty_netlist(folder, netlist, pin, value):
    """A copy of a netlist with one cell pin stuck: an input pin alone, or the whole net of an output pin.
    A force on an input port would reach the whole net in most simulators."""
    instance, port = pin.rsplit("/", 1)
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(rf"^ \w+ \\?{re.escape(instance)} +\((.*?)\);$", text, re.M | re.S)
    connection = re.search(rf"\.{port}\(([^()]*)\)", found.group(1))
    net = connection.group(1)
    start = found.start(1) + connection.start(1)
    if port in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"):
        text = text[:start] + "stuck_output" + text[start + len(net):]
        text = text.replace("\nendmodule", f"\n wire stuck_output;\n assign {net} = 1'b{value};\nendmodule")
    else:
        text = text[:start] + f"1'b{value}" + text[start + len(net):]
    path = os.path.join(folder, "faulty.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def engine():
    """The fault simulator, built once by its make rule, since a build takes seconds."""
    if "path" not in ENGINE:
        folder = tempfile.mkdtemp()
        atexit.register(shutil.rmtree, folder, True)
        subprocess.run(["make", "-s", "-f", "scripts/scan_test.mk", f"SCAN_ENGINE_DIR={folder}",
                        os.path.join(folder, "fault_sim")], cwd=ROOT, capture_output=True, check=True)
        ENGINE["path"] = os.path.join(folder, "fault_sim")
    return ENGINE["path"]


def coverage(folder, patterns, netlist, *options):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "fault_sim.py"), patterns, "--tile-netlist",
                             netlist, "--engine", engine(), "--output", os.path.join(folder, "coverage"),
                             *options], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout.splitlines()


def unloads(path):
    with open(path) as handle:
        return [pattern["unload"] for pattern in json.load(handle)["patterns"]]


def changed_copy(folder, old, new, name="changed.v"):
    with open(SMALL_TILE) as handle:
        text = handle.read()
    assert old in text
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new, 1))
    return path


# TESTS
def test_small_tile_replays_in_the_simulator():
    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "24", "--seed", "5")
        assert code == 0, lines
        results, mismatches = replay(folder, output, SMALL_TILE)
    assert len(results) == 1 and results[0].startswith("PASS replay replay: 520 bits compared"), results
    assert mismatches == []


def test_swapped_cell_fails_the_replay_and_changes_the_expected_data():
    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "24", "--seed", "5")
        assert code == 0, lines
        swapped = changed_copy(folder, "AND2x2_ASAP7_75t_R a_gate", "OR2x2_ASAP7_75t_R a_gate")
        results, mismatches = replay(folder, output, swapped)
        assert len(results) == 1 and results[0].startswith("FAIL replay replay: "), results
        assert mismatches, results
        code, lines, other = generate(folder, swapped, "--patterns", "24", "--seed", "5", name="swapped.json")
        assert code == 0, lines
        assert unloads(other) != unloads(output)


def test_unparsed_line_fails():
    with tempfile.TemporaryDirectory() as folder:
        broken = changed_copy(folder, " // CHAIN 1\n", " // CHAIN 1\n assign up_link[1] = down_link[1];\n")
        code, lines, output = generate(folder, broken)
    assert code == 2, lines
    assert lines == [f"FAIL efpga_tile: {broken}: assign statements are not read", "scan_patterns: could not run"], lines
    assert not os.path.exists(output)


def test_stray_token_fails():
    with tempfile.TemporaryDirectory() as folder:
        broken = changed_copy(folder, " // CHAIN 1\n", " // CHAIN 1\n = ;\n")
        code, lines, _ = generate(folder, broken)
    assert code == 2, lines
    assert lines[0] == f"FAIL efpga_tile: {broken}: module efpga_tile: unexpected '='", lines


def test_unknown_cell_fails():
    with tempfile.TemporaryDirectory() as folder:
        broken = changed_copy(folder, "MAJIxp5_ASAP7_75t_R f_gate", "MAJOxp5_ASAP7_75t_R f_gate")
        code, lines, _ = generate(folder, broken)
    assert code == 2, lines
    assert lines[0].startswith("FAIL efpga_tile: unknown cell MAJOxp5_ASAP7_75t_R: not in "), lines


def test_coverage_counts_every_fault_once():
    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "64", "--seed", "3")
        assert code == 0, lines
        code, lines = coverage(folder, output, SMALL_TILE, "--target", "0")
    assert code == 0, lines
    results = [line for line in lines if line.startswith("RESULT ")]
    assert results[0] == ("RESULT efpga_tile: tile, 64 capture patterns and 2 flush patterns, 466 faults, "
                          "337 collapsed"), results
    counts = [int(re.match(r"RESULT efpga_tile: +(\d+) ", line).group(1)) for line in results[1:-1]]
    assert sum(counts) == 337, results
    detected = sum(counts[:4])
    assert results[-1].startswith(f"RESULT efpga_tile: coverage {detected} of 337 = "), results
    assert lines[-1].startswith("PASS efpga_tile: coverage "), lines


def test_coverage_below_target_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "4", "--seed", "3")
        assert code == 0, lines
        code, lines = coverage(folder, output, SMALL_TILE, "--target", "99")
    assert code == 1, lines
    assert lines[-1].startswith("FAIL efpga_tile: coverage ") and lines[-1].endswith(" against 99%"), lines


def test_missing_engine_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "4")
        result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "fault_sim.py"), output, "--tile-netlist",
                                 SMALL_TILE, "--engine", os.path.join(folder, "nothing"), "--output", folder],
                                cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    assert result.returncode == 2, lines
    assert lines[-1] == "fault_sim: could not run", lines


def test_fault_samples_show_in_the_simulator():
    """Each sampled fault, forced in the simulator, first differs where the fault simulator says."""
    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "64", "--seed", "3")
        assert code == 0, lines
        code, lines = coverage(folder, output, SMALL_TILE, "--target", "0", "--samples", "40")
        assert code == 0, lines
        with open(os.path.join(folder, "coverage", "efpga_tile.fault_samples.json")) as handle:
            entries = json.load(handle)["faults"]
        with open(output) as handle:
            longest = max(chain["length"] for chain in json.load(handle)["chains"])
        def when(place):
            return (place["pattern"], place["bit"], place["chain"])

        # A detected fault must show a known wrong bit where it is reported,
        # and nothing earlier but where its value was unknown. The bench
        # drives known scan_in and free inputs where the engine assumes
        # unknown ones, so an undetected fault may still show here.
        checked = 0
        for entry in entries:
            if entry["pattern"] == "undetected" or "output" in entry or entry["class"] == "clock":
                continue
            results, mismatches = replay(folder, output, SMALL_TILE, (entry["pin"], entry["stuck"]))
            places = [((shift // longest - 1, shift % longest, chain), value) for shift, chain, value in mismatches]
            assert (when(entry), "0") in places or (when(entry), "1") in places, (entry, places)
            earlier = [place for place, value in places if place < when(entry)]
            if "first_difference" in entry:
                assert all(place >= when(entry["first_difference"]) for place in earlier), (entry, places)
            else:
                assert earlier == [], (entry, places)
            checked += 1
    assert checked >= 20, checked


def small_miter(netlist, folder, solver="z3"):
    import fault_sim
    from scan_patterns import TestModel
    from scan_topup import Miter

    model = TestModel("efpga_tile", netlist, log=lambda line: None)
    engine = fault_sim.Engine(model)
    model.engine = engine
    faults = fault_sim.Faults(model)

    def fault(pin, value):
        instance, name = pin.split("/")
        index = next(number for number, (path, _, _) in enumerate(model.flat.instances) if path == instance)
        return fault_sim.engine_fault(model, engine, faults, [faults.ids[(index, name, value)]])

    return model, Miter(model, engine, solver, os.path.join(folder, "miter")), fault


def test_top_up_detects_every_testable_fault_and_replays():
    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "8", "--step", "4", "--seed", "3",
                                       "--engine", engine(), "--top-up")
        assert code == 0, lines
        assert any(re.match(r"NOTE efpga_tile: [1-9]\d* top-up patterns, [1-9]\d* fault classes proven", line)
                   for line in lines), lines
        code, lines = coverage(folder, output, SMALL_TILE, "--target", "0")
        assert code == 0, lines
        counts = {line.split("%  ", 1)[1]: int(line.split()[2]) for line in lines if re.match(r"RESULT .*%  ", line)}
        assert counts["not detected by these patterns, though a pattern exists"] == 0, lines
        assert counts["untestable in one capture cycle: the SAT miter is unsatisfiable"] > 0, lines
        results, mismatches = replay(folder, output, SMALL_TILE)
    assert len(results) == 1 and results[0].startswith("PASS replay replay: "), results
    assert mismatches == []


def test_top_up_stops_when_the_fault_simulator_disagrees():
    """Cubes turned into their complement no longer detect their faults, and the run must stop."""
    import scan_topup

    original = scan_topup.Miter.minimize
    scan_topup.Miter.minimize = lambda self, fault, gates, observers, cube: {net: 1 - bit for net, bit in
                                                                            original(self, fault, gates, observers,
                                                                                     cube).items()}
    try:
        with tempfile.TemporaryDirectory() as folder:
            import scan_patterns

            arguments = argparse.Namespace(output=os.path.join(folder, "p.json"), engine=engine(), threads=1,
                                           step=4, min_gain=0.05, solver="z3", seed=3, most=64)
            model = scan_patterns.TestModel("efpga_tile", SMALL_TILE, log=lambda line: None)
            patterns, _ = scan_patterns.random_patterns(model, 8, 3)
            patterns = scan_patterns.flush_patterns(model, 3) + patterns
            run = scan_patterns.capture_run(model, patterns, arguments)
            try:
                scan_patterns.top_up(model, 8, arguments, run)
            except scan_patterns.ParseError as error:
                message = str(error)
            else:
                message = None
    finally:
        scan_topup.Miter.minimize = original
    assert message is not None and "does not detect it in the fault simulator" in message, message


def test_redundant_fault_is_proven_untestable():
    """a_gate/A stuck at 1 is found in the netlist as it is, and proven untestable once both inputs of the
    AND are the same net."""
    with tempfile.TemporaryDirectory() as folder:
        _, miter, fault = small_miter(SMALL_TILE, folder)
        verdict, cube = miter.solve(fault("a_gate/A", 1))
        assert verdict == "detected" and cube, (verdict, cube)
        redundant = changed_copy(folder, ".B(down_link[1]),\n    .Y(a_d)", ".B(down_link[0]),\n    .Y(a_d)")
        _, miter, fault = small_miter(redundant, folder)
        assert miter.solve(fault("a_gate/A", 1)) == ("untestable", None)
        assert miter.solve(fault("a_gate/A", 0))[0] == "detected"


def test_missing_solver_fails():
    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "8", "--step", "4", "--engine",
                                       engine(), "--top-up", "--solver", os.path.join(folder, "nothing"))
        assert code == 2, lines
        assert lines[-2].startswith("FAIL efpga_tile: SAT solver ") and lines[-1] == "scan_patterns: could not run", lines
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "8")
        assert code == 0, lines
        code, lines = coverage(folder, output, SMALL_TILE, "--target", "0", "--solver", os.path.join(folder, "nothing"))
    assert code == 2, lines
    assert lines[-1] == "fault_sim: could not run", lines


# UNREACHABLE FAULTS AND THE MACRO TOTAL
PLACES_CELLS = """ // TAP, SYNCHRONIZER AND AN UNLOADED CARRY
 NAND2xp5_ASAP7_75t_R tap_gate (.A(down_link[16]),
    .B(tap_q),
    .Y(tap_d));
 DFFHQNx1_ASAP7_75t_R \\u_jtag_tap.state_q$_DFF_P_  (.CLK(tck),
    .D(tap_d),
    .QN(tap_q));
 XOR2xp5_ASAP7_75t_R sync_gate (.A(a_q),
    .B(down_link[17]),
    .Y(sync_d));
 DFFHQNx1_ASAP7_75t_R \\u_flag_sync.stage1_q$_DFF_P_  (.CLK(fabric_leaf),
    .D(sync_d),
    .QN(stage1_q));
 DFFHQNx1_ASAP7_75t_R \\u_flag_sync.stage2_q$_DFF_P_  (.CLK(fabric_leaf),
    .D(stage1_q),
    .QN(stage2_q));
 BUFx2_ASAP7_75t_R flag_out (.A(stage2_q),
    .Y(up_link[1]));
 FAx1_ASAP7_75t_R unloaded_adder (.A(down_link[18]),
    .B(down_link[19]),
    .CI(d_q),
    .CON(unloaded_carry),
    .SN(unloaded_sum));
 BUFx2_ASAP7_75t_R sum_out (.A(unloaded_sum),
    .Y(up_link[2]));
endmodule
"""


def places_tile(folder):
    """The small tile with a TAP flop on tck, a two-stage synchronizer outside the chains and a full adder
    whose carry drives nothing."""
    with open(SMALL_TILE) as handle:
        text = handle.read()
    text = text.replace("    up_link);", "    up_link,\n    tck);", 1).replace(" input test_mode;", " input test_mode;\n input tck;", 1)
    text = text.replace("\nendmodule", "\n" + PLACES_CELLS, 1)
    path = os.path.join(folder, "places.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def test_unreachable_faults_are_placed():
    import fault_sim
    import scan_patterns

    held = scan_patterns.LEVELS["efpga_tile"]["held"]
    held["tck"] = ("0", "the TAP is not clocked")
    try:
        with tempfile.TemporaryDirectory() as folder:
            model = scan_patterns.TestModel("efpga_tile", places_tile(folder), log=lambda line: None)
            patterns = scan_patterns.flush_patterns(model, 3) + scan_patterns.random_patterns(model, 32, 3)[0]
            faults, status, _, _ = fault_sim.coverage(model, patterns, engine(), folder, 1, log=lambda line: None,
                                                      solver="z3")
            places = fault_sim.unreached_places(model, faults, status)
            lines, _ = fault_sim.report(model, faults, status, patterns, places)
    finally:
        del held["tck"]

    def place(pin, value):
        instance, name = pin.rsplit("/", 1)
        index = next(number for number, (path, _, _) in enumerate(model.flat.instances) if path == instance)
        number = faults.find(faults.ids[(index, name, value)])
        number = next(position for position, members in enumerate(faults.classes) if number in members)
        return status[number], places[0].get(number)

    assert place("tap_gate/A", 1) == ("unobserved", "tap"), place("tap_gate/A", 1)
    assert place("u_jtag_tap.state_q$_DFF_P_/CLK", 1) == ("outside", "tap")
    assert place("sync_gate/A", 1) == ("unobserved", "first_stage"), place("sync_gate/A", 1)
    assert place("u_flag_sync.stage2_q$_DFF_P_/D", 0) == ("outside", "synchronizer")
    assert place("unloaded_adder/CON", 0) == ("unobserved", "nothing")
    split = {line.split("%  ", 1)[1].split(" (")[0]: int(line.split()[2]) for line in lines
             if line.startswith("PLACE ") and "%  " in line}
    unreached = sum(int(line.split()[2]) for line in lines if re.match(r"RESULT .*%  unreachable: (input|no scanned)",
                                                                       line))
    assert sum(split.values()) == unreached > 0, lines
    assert any(line.endswith("(u_jtag_tap)") for line in lines), lines
    assert any("first stages" in line and line.endswith("(u_flag_sync)") for line in lines), lines
    assert any(line.endswith("(FAx1_ASAP7_75t_R/CON 2)") for line in lines), lines

    # A split that leaves a fault out fails.
    place_of, named = places
    place_of.pop(next(iter(place_of)))
    try:
        fault_sim.report(model, faults, status, patterns, (place_of, named))
    except fault_sim.ParseError as error:
        message = str(error)
    else:
        message = None
    assert message == f"{unreached - 1} unreachable faults placed, {unreached} counted", message


def test_macro_total_counts_each_tile_instance():
    import fault_sim
    from types import SimpleNamespace
    from scan_patterns import TestModel

    with tempfile.TemporaryDirectory() as folder:
        code, lines, output = generate(folder, SMALL_TILE, "--patterns", "64", "--seed", "3")
        assert code == 0, lines
        code, lines = coverage(folder, output, SMALL_TILE, "--target", "0")
        assert code == 0, lines
        report = os.path.join(folder, "coverage", "efpga_tile.coverage.json")
        with open(report) as handle:
            tile = json.load(handle)
        assert (tile["collapsed"], tile["instances"]) == (337, 68), tile
        assert lines[-2] == (f"RESULT efpga_tile: coverage {tile['detected']} of 337 = "
                             f"{100 * tile['detected'] / 337:.2f}% (all faults simulated); " + lines[-2].split("; ")[1])

        # A stand-in top: three copies of the tile and two spine cells
        cells = TestModel("efpga_tile", SMALL_TILE, log=lambda line: None).flat.instances
        instances = [(f"u_tile_{number}/{path}", cell, pins) for number in range(3) for path, cell, pins in cells]
        top = SimpleNamespace(flat=SimpleNamespace(instances=instances + [("spine_a", "", {}), ("spine_b", "", {})]))
        spine = {"collapsed": 1000, "detected": 900}
        line, total = fault_sim.macro_total(top, spine, report, SMALL_TILE)
        assert total == {"tiles": 3, "collapsed": 3 * 337 + 1000, "detected": 3 * tile["detected"] + 900}, total
        assert line.endswith(f"coverage {100 * total['detected'] / total['collapsed']:.2f}%"), line

        # Another tile netlist, a tile instance that differs, no tile report
        failures = []
        for arguments in ((top, spine, report, changed_copy(folder, "AND2x2_ASAP7_75t_R a_gate",
                                                                   "OR2x2_ASAP7_75t_R a_gate")),
                          (SimpleNamespace(flat=SimpleNamespace(instances=instances[1:])), spine, report, SMALL_TILE),
                          (top, spine, os.path.join(folder, "none.json"), SMALL_TILE)):
            try:
                fault_sim.macro_total(*arguments)
            except fault_sim.ParseError as error:
                failures.append(str(error))
        assert len(failures) == 3, failures
        assert failures[0].endswith(f"was measured on another tile netlist than {folder}/changed.v"), failures
        assert failures[1] == "tile instance u_tile_0 has 67 cells, the tile netlist 68", failures
        assert failures[2].startswith("no tile coverage to add: "), failures

        # The tile's run refuses a tile report, and a run that fails leaves no report of an earlier one.
        code, lines = coverage(folder, output, SMALL_TILE, "--target", "0", "--tile-coverage", report)
        assert code == 2 and lines[-2].startswith("FAIL coverage: --tile-coverage adds the tiles"), lines
        assert not os.path.exists(report)


if __name__ == "__main__":
    tests = [test_small_tile_replays_in_the_simulator, test_swapped_cell_fails_the_replay_and_changes_the_expected_data,
             test_unparsed_line_fails, test_stray_token_fails, test_unknown_cell_fails,
             test_coverage_counts_every_fault_once, test_coverage_below_target_fails, test_missing_engine_fails,
             test_fault_samples_show_in_the_simulator, test_top_up_detects_every_testable_fault_and_replays,
             test_top_up_stops_when_the_fault_simulator_disagrees, test_redundant_fault_is_proven_untestable,
             test_missing_solver_fails, test_unreachable_faults_are_placed,
             test_macro_total_counts_each_tile_instance]
    for test in tests:
        test()
        print(f"ok {test.__name__}")
    print(f"{len(tests)} passed, 0 failed")
