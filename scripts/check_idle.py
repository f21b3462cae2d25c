#!/usr/bin/env python3
"""Clock and macro enables in the idle window"""

import argparse
import pathlib
import re
import sys

NAME = "idle"

# Enables that stay low with no input and an empty table, below the dut
LOW = {
    "framer clock": "framer_gate/enable",
    "table and scheduler clock": "control_gate/enable",
    "engine clock": "engine_gate/enable",
    "store clock": "store_gate/enable",
    "output clock": "output_gate/enable",
    "register clock": "register_gate/enable",
    "overlap RAM": "framer/overlap_ram/ram/ce_in",
    "quarter-wave table": "rotator/lookup/memory/ram/ce_in",
    "delay table": "ramp/lookup/memory/ram/ce_in",
    "replica bank A": "accumulator/replica_bank_a/ram/ce_in",
    "replica bank B": "accumulator/replica_bank_b/ram/ce_in",
    "received bank A": "store/received_bank_a/ram/ce_in",
    "received bank B": "store/received_bank_b/ram/ce_in",
}

# Register gates below the unit gates, whose enables are low when idle too
REGISTER_GATES = {
    "descriptor register": "replicas/descriptor_gate/enable",
    **{f"table entry {i}": f"replicas/entry[{i}]/gate/enable" for i in range(14)},
    "table lookup": "replicas/lookup_gate/enable",
    **{f"intake beat slot {i}": f"intake/beat_slot[{i}]/gate/enable" for i in range(8)},
    "intake pass settings": "intake/pass_gate/enable",
    **{f"tracker record {p}": f"tracker/record[{p}]/gate/enable" for p in range(2)},
    "framer sample": "framer/sample_gate/enable",
    "framer skid buffer": "framer/skid_gate/enable",
    **{f"framer skid slot {i}": f"framer/skid_slot[{i}]/gate/enable" for i in range(16)},
    "framer read hold": "framer/hold_gate/enable",
    "rotator segment settings": "rotator/segment_gate/enable",
    "subtractor operands": "subtractor/operand_gate/enable",
    "store lower bin": "store/bin_gate/enable",
    "store read hold": "store/hold_gate/enable",
    "accumulator even bin": "accumulator/even_gate/enable",
    "accumulator pair": "accumulator/odd_gate/enable",
    "accumulator sum": "accumulator/sum_gate/enable",
    **{f"output queue slot {i}": f"stream/fifo_slot[{i}]/gate/enable" for i in range(4)},
}
LOW.update(REGISTER_GATES)

# The FFT delays have their enables tied high, so their clock pins must stay still
STILL = {
    f"FFT delay {depth} {side} clock": f"fft/{stage}/feedback/macro_delay/depth_{depth}/memory/ram/{side[0]}clk"
    for depth, stage in ((128, "stage1"), (64, "stage2"), (32, "stage3"))
    for side in ("write", "read")
}

ENTRY = re.compile(r"\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\)\s+\(TX (\d+)\)(?:\s+\(TC (\d+)\))?")


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def read_activity(path):
    """Return the duration and, for each net path, its time high, time unknown and toggle count."""
    text = path.read_text(errors="replace")
    duration = re.search(r"\(DURATION (\d+)\)", text)
    if not duration:
        fail(f"{path} has no DURATION")
    nets = {}
    scope = []
    for line in text.splitlines():
        line = line.strip()
        instance = re.match(r"\(INSTANCE (\S+)$", line)
        entry = ENTRY.match(line)
        if instance:
            scope.append(instance.group(1).replace("\\", ""))
        elif line == "(NET":
            scope.append(None)
        elif entry:
            name = entry.group(1).replace("\\", "")
            path_name = "/".join([part for part in scope if part] + [name])
            nets[path_name] = (int(entry.group(3)), int(entry.group(4)), int(entry.group(5) or 0))
        elif line == ")" and scope:
            scope.pop()
    return int(duration.group(1)), nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("workload", type=pathlib.Path, help="log of the workload run, with its idle window")
    parser.add_argument("activity", type=pathlib.Path, help="activity of the idle window, from the RTL")
    parser.add_argument("--scope", required=True, help="path of the dut in the activity file")
    arguments = parser.parse_args()

    # Take the window from a workload run that passed
    if not arguments.workload.is_file():
        fail(f"no workload log at {arguments.workload}")
    text = arguments.workload.read_text(errors="replace")
    if re.search(r"^BENCH FAIL", text, re.M) or not re.search(r"^BENCH PASS\s*$", text, re.M):
        fail(f"the workload run in {arguments.workload} did not pass")
    window = {}
    for edge in ("idle_start_ns", "idle_end_ns"):
        figure = re.search(rf"^FIGURE {edge} (\d+)\s*$", text, re.M)
        if not figure:
            fail(f"the workload log has no FIGURE {edge}")
        window[edge] = int(figure.group(1)) * 1000
    length = window["idle_end_ns"] - window["idle_start_ns"]

    if not arguments.activity.is_file():
        fail(f"no activity file at {arguments.activity}")
    duration, nets = read_activity(arguments.activity)
    print(f"{NAME}: reading {arguments.activity}, {len(nets)} nets over {duration} ps")
    print(f"{NAME}: the run is of the RTL, which holds no spare cells")

    # Take only an activity file that covers the whole window
    # The bench prints the window's edges in whole ns, rounded, so a run that ends at the window's last clock
    # edge may stop up to half a ns short of the printed end.
    if not length - 500 <= duration <= length:
        fail(f"the activity covers {duration} ps, the idle window is {length} ps")
    if duration != length:
        print(f"{NAME}: the run ended {length - duration} ps before the window's printed end, at its last clock edge")

    faults = []
    for label, net in list(LOW.items()) + list(STILL.items()):
        path = f"{arguments.scope}/{net}"
        if path not in nets:
            fail(f"{label}: no net {path} in the activity file")
        high, unknown, toggles = nets[path]
        if label in LOW:
            state = "low" if high == 0 and unknown == 0 else f"high for {high} ps, unknown for {unknown} ps"
            ok = high == 0 and unknown == 0
        else:
            state = "still" if toggles == 0 and unknown == 0 else f"{toggles} toggles"
            ok = toggles == 0 and unknown == 0
        print(f"{NAME}: {label} ({net}) {state}")
        if not ok:
            faults.append(f"{label} ({net}) {state}")

    if faults:
        fail("; ".join(faults))
    print(f"CHECK {NAME} PASS")


if __name__ == "__main__":
    main()
