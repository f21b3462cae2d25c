#!/usr/bin/env python3
"""Latency of the routed netlist"""

import argparse
import pathlib
import re
import sys

NAME = "latency"


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=pathlib.Path, help="log of the latency run on the final netlist")
    parser.add_argument("--limit", type=int, default=900, help="cycles")
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        fail(f"no log at {arguments.log}")
    text = arguments.log.read_text(errors="replace")
    print(f"{NAME}: reading {arguments.log}")

    # A figure from a run that failed means nothing
    if re.search(r"^BENCH FAIL", text, re.M):
        fail("the latency run reports BENCH FAIL")
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        fail("the latency run did not finish with BENCH PASS")

    figures = re.findall(r"^FIGURE latency_cycles (\d+)\s*$", text, re.M)
    if not figures:
        fail("the log has no FIGURE latency_cycles")
    latency = max(int(figure) for figure in figures)
    print(f"{NAME}: {len(figures)} latency figures, largest {latency} cycles, limit {arguments.limit}")
    print(f"{NAME}: the netlist run carries the spare cells, whose outputs drive nothing")
    if latency > arguments.limit:
        fail(f"{latency} cycles from the last replica beat to the first cleaned sample, above {arguments.limit}")
    print(f"CHECK {NAME} PASS")


if __name__ == "__main__":
    main()
