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


def own_check(path):
    """Standard-cell power at full load and idle, and the windows, from the project's power check"""
    text = Path(path).read_text() if Path(path).is_file() else fail(f"{path} is missing")
    if "CHECK power PASS" not in text:
        fail(f"{path} holds no passing power check")
    total = re.search(r"^power: full load ([\d.]+) mW, idle ([\d.]+) mW, (\d+) macros at ([\d.]+) mW each", text, re.M)
    windows = dict(re.findall(r"^power: (full|idle) window (\d+) ns", text, re.M))
    if not total or set(windows) != {"full", "idle"}:
        fail(f"{path} has no full-load and idle figures")
    return float(total.group(1)), float(total.group(2)), int(total.group(3)), float(total.group(4)), windows


def signoff_report(path):
    """Whole-block power at full load and the macros' share, from the sign-off report"""
    report = json.loads(Path(path).read_text()) if Path(path).is_file() else fail(f"{path} is missing")
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw")
    return figures["power_mw"], figures.get("macro_power_mw")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_log", help="log of the project's power check")
    parser.add_argument("signoff_report", help="report.json of the sign-off run")
    parser.add_argument("output")
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    full, idle, macros, macro_mw, windows = own_check(arguments.power_log)
    whole, macro_liberty = signoff_report(arguments.signoff_report)
    print(f"handoff power: standard cells {full:.2f} mW full load, {idle:.2f} mW idle, sign-off {whole:.2f} mW")

    # Write the figures with their basis
    lines = [
        f"Power of replica_subtractor at SS (0.63 V, 100 C), routed block of commit {arguments.commit}",
        "",
        f"{'Figure':46}{'Full load':>12}{'Idle':>12}",
        f"{'Standard cells (mW)':46}{full:12.2f}{idle:12.2f}",
        f"{'Idle as a share of full load':46}{'':12}{100 * idle / full:11.1f}%",
        f"{f'SRAMs, {macros} at {macro_mw:g} mW each by the requirement (mW)':46}{macros * macro_mw:12.1f}",
        f"{'Whole block by the sign-off command (mW)':46}{whole:12.2f}",
        "",
        f"Full load is the testbench's workload run over {windows['full']} ns, with every replica",
        f"entry on every block and the inputs at full rate. Idle is {windows['idle']} ns of the same run",
        "after the packets end, with no input and an empty table. The standard-cell figures",
        "come from the project's power check on the routed netlist with its parasitics.",
        "The sign-off figure covers the full-load window and counts each SRAM by its",
        f"Liberty view ({macro_liberty:.1f} mW in all), so every SRAM figure is an estimate."
        if macro_liberty is not None else "The sign-off figure covers the full-load window.",
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"handoff power: wrote {arguments.output}")


if __name__ == "__main__":
    main()
