#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--setting", action="append", default=[],
                        help="a command line or value that the stage depends on")
    arguments = parser.parse_args()

    lines = []
    for setting in arguments.setting:
        lines.append(f"setting {setting}")
    for path in sorted(set(arguments.inputs)):
        if not path.is_file():
            sys.exit(f"stamp: input {path} is missing")
        lines.append(f"{file_hash(path)}  {path}")
    text = "\n".join(lines) + "\n"

    # An unchanged stamp keeps its date, so make leaves the stage alone
    if arguments.stamp.is_file() and arguments.stamp.read_text() == text:
        return
    arguments.stamp.parent.mkdir(parents=True, exist_ok=True)
    arguments.stamp.write_text(text)
    print(f"stamp: {arguments.stamp} changed")


if __name__ == "__main__":
    main()
