#!/usr/bin/env python3
"""Verdict of the bench's runs at a configuration's core period"""

import argparse
import pathlib
import re
import sys

ERROR = re.compile(r"^\s*(\S+:\s*)?(error|fatal)\b", re.I)


def verdict(log, period):
    """None for a passing run, or else the reason it failed"""
    if not log.is_file():
        return "no log"
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
    errors = [line.strip() for line in lines if ERROR.match(line)]
    if not verdicts:
        return f"no verdict, last line: {lines[-1].strip() if lines else 'an empty log'}"
    if verdicts[-1] != "BENCH PASS" or len(set(verdicts)) > 1:
        return "BENCH FAIL"
    if errors:
        return f"{len(errors)} error lines, first: {errors[0]}"
    stated = [float(match[1]) for line in lines if (match := re.search(r"clk period ([\d.]+) ns", line))]
    if not stated or abs(stated[0] - period) > 0.0005:
        return f"clk period {stated[0] if stated else 'not stated'} ns, not {period:g}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("period", help="core period of the runs in ns, as the logs must state it")
    parser.add_argument("logs", type=pathlib.Path, nargs="+")
    arguments = parser.parse_args()
    failed = 0
    for log in arguments.logs:
        reason = verdict(log, float(arguments.period))
        if reason is None:
            print(f"bench runs: pass  {log.stem}")
        else:
            failed += 1
            print(f"bench runs: FAIL  {log.stem}: {reason}")
    if failed:
        print(f"CHECK bench_runs FAIL: {failed} of {len(arguments.logs)} runs at {arguments.period} ns failed")
        return 1
    print(f"CHECK bench_runs PASS: {len(arguments.logs)} runs at {arguments.period} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
