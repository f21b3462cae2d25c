#!/usr/bin/env python3
"""Verdict of a simulation log"""

import argparse
import pathlib
import re
import sys

ERROR = re.compile(r"^\s*(\S+:\s*)?(error|fatal)\b", re.I)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="check name that the testbench prints")
    parser.add_argument("log", type=pathlib.Path)
    arguments = parser.parse_args()
    name = arguments.name

    def fail(reason):
        print(f"CHECK {name} FAIL: {reason}")
        sys.exit(1)

    if not arguments.log.is_file():
        fail(f"no log at {arguments.log}")
    lines = arguments.log.read_text(errors="replace").splitlines()
    print(f"{name}: reading {arguments.log} ({len(lines)} lines)")

    # Take the testbench's own verdict, then look for errors that it did not see
    verdicts = [line for line in lines if line.startswith(f"CHECK {name} ")]
    errors = [line for line in lines if ERROR.match(line)]
    for line in errors[:5]:
        print(f"{name}: {line.strip()}")
    if not verdicts:
        last = lines[-1].strip() if lines else "an empty log"
        fail(f"the simulation gave no verdict, last line: {last}")
    if verdicts[-1] != f"CHECK {name} PASS":
        fail(verdicts[-1].split("FAIL:", 1)[-1].strip())
    if errors:
        fail(f"{len(errors)} error lines in {arguments.log}")
    print(f"CHECK {name} PASS")


if __name__ == "__main__":
    main()
