#!/usr/bin/env python3
"""Endpoints of a stage by unit and class, with their slack histogram"""

import argparse
import csv
import re
import sys

# FFT registers that steer every butterfly of a stage: position counters, selects, rotations, tags, modes
CONTROL = re.compile(r"\.(position|frame_position|out_position|select|rotate|operand_enable|\w*tag|\w*valid|\w*inverse\w*|\w*mode\w*)$")

# Unit of a register or macro, by the first words of its name
UNITS = [
    ("FFT twiddle multipliers", r"fft\.twiddle\d"),
    ("FFT butterflies and delays", r"fft\."),
    ("rotators (gain and phasor)", r"rotator\.(gain|phasor)_multiplier"),
    ("rotator control and table", r"rotator\."),
    ("delay ramp", r"ramp\."),
    ("bank read-modify-write", r"accumulator\."),
    ("subtractor", r"subtractor\."),
    ("scheduler and table", r"(scheduler|replicas|tracker|intake)\."),
    ("framer", r"framer\."),
    ("received store and output", r"(store|stream)\."),
    ("register port and control", r"(port|registers)\."),
]
MACROS = ("fakeram", "fakeregfile")
BINS = [-100, -80, -60, -40, -20, -10, 0, 10, 20, 30, 40, 50, 75, 100, 150]


def register(pin):
    name = pin.rsplit("/", 1)[0].replace("\\", "")
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"\[\d+\]", "", name)


def unit(name):
    for label, pattern in UNITS:
        if re.match(pattern, name):
            return label
    return "other"


def classify(row):
    end, start = row["endpoint"], row["startpoint"]
    end_cell, start_cell = row["endpoint_cell"], row["startpoint_cell"]
    if start_cell == "port" or end_cell == "port":
        return "port paths"
    if end_cell.startswith("ICG"):
        delay_gate = "macro_delay" in end or "fft.stage" in end
        return "gated clocks at the FFT delay macros" if delay_gate else "clock gate enables"
    if start_cell.startswith(MACROS):
        return f"SRAM read: {unit(register(start))}"
    if end_cell.startswith(MACROS):
        return f"SRAM write: {unit(register(end))}"
    start_name, end_name = register(start), register(end)
    if start_name.startswith("fft.") and end_name.startswith("fft.") and CONTROL.search(start_name) \
            and not CONTROL.search(end_name):
        return "FFT stage control and mode fan-out"
    return unit(end_name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="tab-separated endpoints of the endpoint slack report")
    parser.add_argument("--table", help="write the class table and the histogram as reStructuredText here")
    arguments = parser.parse_args()
    try:
        with open(arguments.endpoints) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            row["slack"] = float(row["slack_ps"])
    except (OSError, KeyError, ValueError) as error:
        print(f"endpoint classes: FAIL {arguments.endpoints}: {error}")
        return 1

    # Failing endpoints by class, and the worst endpoint of each class below the limit
    classes = {}
    for row in rows:
        classes.setdefault(classify(row), []).append(row)
    table = [("Class", "Failing", "Total (ps)", "Worst (ps)", "Worst endpoint")]
    for label, members in sorted(classes.items(), key=lambda item: min(row["slack"] for row in item[1])):
        failing = [row for row in members if row["slack"] < 0]
        worst = min(members, key=lambda row: row["slack"])
        table.append((label, str(len(failing)), f"{sum(row['slack'] for row in failing):.1f}", f"{worst['slack']:.1f}",
                      register(worst["endpoint"])))
    failing = [row for row in rows if row["slack"] < 0]
    table.append(("All", str(len(failing)), f"{sum(row['slack'] for row in failing):.1f}",
                  f"{min((row['slack'] for row in rows), default=0):.1f}", ""))

    # Histogram of every endpoint below the report's limit
    histogram = [("Slack (ps)", "Endpoints")]
    edges = [float("-inf"), *BINS]
    for low, high in zip(edges, edges[1:]):
        count = sum(1 for row in rows if low <= row["slack"] < high)
        histogram.append((f"below {high:g}" if low == float("-inf") else f"{low:g} to {high:g}", str(count)))

    # Worst read, write and clock gate enable path of each SRAM, when the report wrote them
    parts = [table, histogram]
    macros = arguments.endpoints.rsplit(".", 1)[0] + ".macros.tsv"
    try:
        with open(macros) as handle:
            entries = list(csv.DictReader(handle, delimiter="\t"))
        parts.append([("SRAM", "Master", "Read (ps)", "Write (ps)", "Own clock gate enable (ps)")] +
                     [(row["macro"].replace("\\", ""), row["master"], row["read_ps"], row["write_ps"], row["clock_gate_ps"])
                      for row in entries])
    except FileNotFoundError:
        pass
    except (OSError, KeyError) as error:
        print(f"endpoint classes: FAIL {macros}: {error}")
        return 1
    text = "\n\n".join(rst(part) for part in parts) + "\n"
    print(f"endpoint classes: {len(rows)} endpoints read, {len(failing)} failing")
    print(text)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(text)
    return 0


def rst(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return "\n".join([*lines, rule])


if __name__ == "__main__":
    sys.exit(main())
