#!/usr/bin/env python3
"""Units and clock branches of every instance"""

import argparse
import collections
import csv
import pathlib
import sys

NAME = "power_units"
OUTPUTS = "outputs"
TRUNK = "clock trunk"
UNREACHED = "unreached"


def fail(reason):
    print(f"{NAME}: FAIL: {reason}")
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            fail(f"{path} lacks one of the columns {', '.join(columns)}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or any(row[column] is None for column in columns):
            fail(f"{path} line {number} has the wrong number of fields")
    print(f"{NAME}: read {len(rows)} rows of {path}")
    return rows


def named_unit(instance):
    return instance.split(".", 1)[0] if "." in instance else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", type=pathlib.Path, help="folder of the layout session's tables")
    arguments = parser.parse_args()
    folder = arguments.power_dir

    cells = read_table(folder / "cells.tsv", ["instance", "master", "kind", "internal_w", "switching_w", "leakage_w", "total_w"])
    pins = read_table(folder / "pins.tsv", ["net", "instance", "pin", "direction", "clock"])
    clock_pins = read_table(folder / "clock_pins.tsv", ["instance", "pin", "internal_w"])

    kind = {cell["instance"]: cell["kind"] for cell in cells}
    for cell in cells:
        try:
            for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
                float(cell[column])
        except ValueError:
            fail(f"cells.tsv has no number in a power column of {cell['instance']}")

    # Index the connections
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for pin in pins:
        if pin["direction"] in ("power", "ground"):
            continue
        if pin["instance"] and pin["instance"] not in kind:
            fail(f"pins.tsv names {pin['instance']}, which cells.tsv lacks")
        is_source = (pin["instance"] and pin["direction"] == "output") or (not pin["instance"] and pin["direction"] == "input")
        if is_source:
            driver[pin["net"]] = (pin["instance"], pin["pin"])
        else:
            loads[pin["net"]].append((pin["instance"], pin["pin"], pin["clock"] == "1"))
            if pin["instance"]:
                inputs[pin["instance"]].append((pin["net"], pin["pin"], pin["clock"] == "1"))

    unit = {}
    rule = {}

    # Name registers, macros and named instances by their first path element
    for cell in cells:
        name = cell["instance"]
        if cell["kind"] == "other":
            unit[name], rule[name] = "physical", "none"
        elif cell["kind"] in ("register", "macro", "clock_gate") or (cell["kind"] == "combinational" and named_unit(name)):
            unit[name], rule[name] = named_unit(name) or "top", "name"

    # Build the clock trees
    parent = {}
    children = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for name, kind_name in kind.items():
        if kind_name not in ("clock_buffer", "clock_gate", "register", "macro"):
            continue
        for net, pin, is_clock in inputs[name]:
            if kind_name in ("clock_buffer",) or is_clock:
                source = driver.get(net)
                if source is None:
                    fail(f"clock net {net} of {name} has no driver")
                up = source[0] or f"port {source[1]}"
                if kind_name in ("clock_buffer", "clock_gate"):
                    parent[name] = up
                    children[up].append(name)
                else:
                    sinks[up].append((name, pin))

    # Gather the units below each clock-tree cell
    below = {}

    def units_below(node):
        if node not in below:
            found = {unit[sink] for sink, _ in sinks[node]}
            for child in children[node]:
                found |= units_below(child)
            below[node] = found
        return below[node]

    sys.setrecursionlimit(10000)
    for name, kind_name in kind.items():
        if kind_name == "clock_buffer":
            found = units_below(name)
            unit[name] = found.pop() if len(found) == 1 else TRUNK
            rule[name] = "clock"

    # Branch of each clock-tree cell and clock pin
    def gates_below(node):
        return any(kind.get(child) == "clock_gate" or gates_below(child) for child in children[node])

    def root_of(node):
        while node in parent:
            node = parent[node]
        return node.replace("port ", "")

    def gate_above(node):
        while node in parent:
            if kind.get(node) == "clock_gate":
                return node
            node = parent[node]
        return None

    branch = {}
    for name, kind_name in kind.items():
        if kind_name in ("clock_buffer", "clock_gate"):
            gate = gate_above(name)
            if gate:
                branch[name] = f"gate {gate}"
            elif gates_below(name):
                branch[name] = f"trunk {root_of(name)}"
            else:
                branch[name] = f"ungated {root_of(name)}"
    pin_branch = {}
    for up, clocked in sinks.items():
        gate = up if kind.get(up) == "clock_gate" else gate_above(up)
        label = f"gate {gate}" if gate else f"ungated {root_of(up)}"
        for name, pin in clocked:
            pin_branch[(name, pin)] = label
            branch.setdefault(name, label)

    # Walk back from the unit's sinks through combinational cells, nearest sink first
    # A cell that several units reach at the same depth goes to the unit of most of its loads at that depth,
    # then to the first unit in alphabetical order.
    votes = collections.defaultdict(collections.Counter)
    for net, net_loads in loads.items():
        source = driver.get(net)
        if source is None or not source[0] or kind[source[0]] != "combinational" or source[0] in unit:
            continue
        for name, pin, is_clock in net_loads:
            if not name:
                votes[source[0]][OUTPUTS] += 1
            elif kind[name] in ("register", "macro", "clock_gate") and not is_clock:
                votes[source[0]][unit[name]] += 1
    depth = 0
    walked = collections.Counter()
    while votes:
        depth += 1
        settled = {}
        for name, counter in votes.items():
            best = max(counter.values())
            settled[name] = min(candidate for candidate, count in counter.items() if count == best)
        votes = collections.defaultdict(collections.Counter)
        for name, chosen in settled.items():
            unit[name], rule[name] = chosen, "walk"
            walked[depth] += 1
        for name, chosen in settled.items():
            for net, _, _ in inputs[name]:
                source = driver.get(net)
                if source and source[0] and kind[source[0]] == "combinational" and source[0] not in unit:
                    votes[source[0]][chosen] += 1
    print(f"{NAME}: the walk settled {sum(walked.values())} cells in {depth} levels")
    for name, kind_name in kind.items():
        if name not in unit:
            unit[name], rule[name] = UNREACHED, "none"

    # Clock-pin internal power of the registers
    register_clock = {}
    for row in clock_pins:
        if kind.get(row["instance"]) == "register":
            register_clock[row["instance"]] = row["internal_w"]

    with (folder / "instances.tsv").open("w") as handle:
        handle.write("\t".join(["instance", "master", "kind", "unit", "rule", "branch", "internal_w", "switching_w",
                                "leakage_w", "total_w", "clock_pin_internal_w"]) + "\n")
        for cell in cells:
            name = cell["instance"]
            handle.write("\t".join([name, cell["master"], cell["kind"], unit[name], rule[name], branch.get(name, ""),
                                    cell["internal_w"], cell["switching_w"], cell["leakage_w"], cell["total_w"],
                                    register_clock.get(name, "")]) + "\n")
    with (folder / "clock_branches.tsv").open("w") as handle:
        handle.write("instance\tkind\tpin\tunit\tbranch\tinternal_w\n")
        for row in clock_pins:
            key = (row["instance"], row["pin"])
            if key not in pin_branch:
                fail(f"clock pin {row['instance']}/{row['pin']} hangs on no clock tree")
            handle.write(f"{row['instance']}\t{kind[row['instance']]}\t{row['pin']}\t{unit[row['instance']]}\t{pin_branch[key]}\t{row['internal_w']}\n")

    counts = collections.Counter(rule.values())
    for name in ("name", "clock", "walk", "none"):
        print(f"{NAME}: rule {name}: {counts[name]} instances")
    print(f"{NAME}: {sum(1 for value in unit.values() if value == UNREACHED)} combinational cells reach no sink")
    print(f"{NAME}: wrote {folder / 'instances.tsv'} and {folder / 'clock_branches.tsv'}")


if __name__ == "__main__":
    main()
