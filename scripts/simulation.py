import json
import os
import re
import shlex
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def design_files(paths):
    """Source files of a run: a design description stands for its RTL files."""
    files = []
    for path in paths:
        if path.endswith(".json"):
            with open(path) as handle:
                files += [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
        else:
            files.append(os.path.abspath(path))
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise OSError(f"missing source files: {', '.join(missing)}")
    return files


def run_bench(name, bench, files, arguments, plusargs=()):
    """Runs one testbench and returns its PASS and FAIL lines, labelled with the run's name."""
    folder = os.path.abspath(arguments.output)
    os.makedirs(folder, exist_ok=True)
    with open(arguments.models) as handle:
        models = [line.strip() for line in handle if line.strip()]
    file_list = os.path.join(folder, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("".join(f"{path}\n" for path in models + files))

    command = shlex.split(arguments.simulate.format(top=bench, files=file_list)) + list(plusargs)
    log = os.path.join(folder, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT, text=True)

    results = []
    done = False
    with open(log) as handle:
        for line in handle:
            found = re.match(r"(PASS|FAIL) (.*)$", line.rstrip())
            if found:
                results.append(f"{found.group(1)} {name} {found.group(2)}")
            if re.match(r"[A-Z ]+ DONE", line):
                done = True
    if result.returncode != 0 or not done or not results:
        results.append(f"FAIL {name} simulation: exit status {result.returncode}, "
                       f"{'finished' if done else 'did not finish'}, see {log}")
    return results


def verdict(script, results):
    failed = sum(line.startswith("FAIL") for line in results)
    for line in results:
        print(line)
    print(f"{script}: {len(results)} checks, {failed} failed")
    return 1 if failed else 0
