#!/usr/bin/env python3
"""Power figures for the hand-off"""

import argparse
import json
import re
import sys
from pathlib import Path


def fail(text):
    print(f"handoff power: FAIL {text}")
    sys.exit(1)


def figures(path):
    """Power groups of one sign-off run, in mW"""
    report = json.loads(Path(path).read_text()) if Path(path).is_file() else fail(f"{path} is missing")
    found = report.get("figures", {})
    names = ["power_mw", "sequential_power_mw", "combinational_power_mw", "clock_power_mw", "macro_power_mw"]
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return {name: float(found[name]) for name in names}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_log", help="log of the project's power check")
    parser.add_argument("full_report", help="report.json of the sign-off run on the full-load window")
    parser.add_argument("idle_report", help="report.json of the sign-off power run on the idle window")
    parser.add_argument("output")
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    # Take the figures only after a passing power check on the same reports
    log = Path(arguments.power_log)
    text = log.read_text() if log.is_file() else fail(f"{log} is missing")
    if "CHECK power PASS" not in text:
        fail(f"{log} holds no passing power check")
    found = re.findall(r"^power: (full|idle) window (\d+ to \d+ ns), from (\S+)$", text, re.M)
    windows = {window: span for window, span, _ in found}
    if set(windows) != {"full", "idle"}:
        fail(f"{log} names no full-load and idle windows")

    # Refuse a power check that read other reports, such as those of another database
    for window, _, report in found:
        given = arguments.full_report if window == "full" else arguments.idle_report
        if Path(report).resolve() != Path(given).resolve():
            fail(f"{log} judged the {window} window from {report}, not from {given}")

    full = figures(arguments.full_report)
    idle = figures(arguments.idle_report)
    cells = {}
    for name, run in (("full", full), ("idle", idle)):
        cells[name] = run["sequential_power_mw"] + run["combinational_power_mw"] + run["clock_power_mw"]
    print(f"handoff power: {full['power_mw']:.2f} mW full load, {idle['power_mw']:.2f} mW idle, "
          f"standard cells {cells['full']:.2f} and {cells['idle']:.2f} mW")

    # Write the figures with their basis
    lines = [
        f"Power of replica_subtractor at SS (0.63 V, 100 C), routed block of commit {arguments.commit}",
        "",
        f"{'Figure':52}{'Full load':>12}{'Idle':>12}",
        f"{'Whole block (mW)':52}{full['power_mw']:12.2f}{idle['power_mw']:12.2f}",
        f"{'Standard cells (mW)':52}{cells['full']:12.2f}{cells['idle']:12.2f}",
        f"{'SRAMs, Liberty views plus 3 mW each (mW)':52}{full['macro_power_mw']:12.2f}{idle['macro_power_mw']:12.2f}",
        f"{'Idle standard cells as a share of full load':52}{'':12}{100 * cells['idle'] / cells['full']:11.1f}%",
        "",
        "Both columns are the sign-off command's power on the routed netlist with extracted",
        f"parasitics. Full load is the testbench's workload run over {windows['full']}, with every",
        f"replica entry on every block and the inputs at full rate. Idle is the same run over",
        f"{windows['idle']}, after the packets end, with no input and an empty table.",
        "The SRAM row adds the requirement's 3 mW for each macro to the power of the kit's",
        "typical-only views, so it counts the SRAMs twice and every SRAM figure is an estimate.",
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"handoff power: wrote {arguments.output}")


if __name__ == "__main__":
    main()
