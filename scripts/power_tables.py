#!/usr/bin/env python3
"""Summary tables of the full-load power"""

import argparse
import collections
import csv
import json
import pathlib
import sys

NAME = "power_tables"
CLOCK_KINDS = ("clock_buffer", "clock_gate")


def fail(reason):
    print(f"{NAME}: FAIL: {reason}")
    sys.exit(1)


def read_table(path, columns=()):
    if not path.is_file():
        fail(f"{path} is missing")
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        try:
            header = next(reader)
        except StopIteration:
            fail(f"{path} is empty")
        rows = []
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            rows.append(dict(zip(header, fields)))
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    print(f"{NAME}: read {len(rows)} rows of {path}")
    return header, rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path} has no number in {column} of {row}")


# A register that never loads in the window has no unchanged share, and its gated clock pins no load power
def unchanged_share(row, path):
    if row["unchanged_share"] == "-" and number(row, "load_cycles", path) == 0:
        return 0.0
    return number(row, "unchanged_share", path)


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows, note=None):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    lines = [title, ""]
    for index, fields in enumerate([header] + rows):
        cells = [str(field).ljust(width) if position == 0 else str(field).rjust(width)
                 for position, (field, width) in enumerate(zip(fields, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    if note:
        lines += ["", note]
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", type=pathlib.Path, help="folder of the power tables")
    parser.add_argument("--signoff", type=pathlib.Path, help="report.json of a sign-off run to compare with")
    arguments = parser.parse_args()
    folder = arguments.power_dir

    path = folder / "instances.tsv"
    _, instances = read_table(path, ["instance", "master", "kind", "unit", "rule", "branch", "internal_w",
                                     "switching_w", "leakage_w", "total_w", "clock_pin_internal_w"])
    for row in instances:
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            row[column] = number(row, column, path)
    _, clock_pins = read_table(folder / "clock_branches.tsv", ["instance", "kind", "pin", "unit", "branch", "internal_w"])
    _, annotation = read_table(folder / "annotation.tsv", ["source", "pins"])
    annotated = {row["source"]: int(row["pins"]) for row in annotation}
    if any(key not in annotated for key in ("instance", "net", "none", "duration_ps")):
        fail(f"{folder / 'annotation.tsv'} lacks a row")
    output = []

    # Activity basis
    pin_count = annotated["instance"] + annotated["net"] + annotated["none"]
    output.append(f"Activity over {annotated['duration_ps'] / 1e3:.3f} ns: {annotated['instance'] + annotated['net']} of "
                  f"{pin_count} pins annotated ({100.0 * (annotated['instance'] + annotated['net']) / pin_count:.2f}%), "
                  f"{annotated['instance']} from cell entries and {annotated['net']} from net entries.\n\n")

    # Groups next to the sign-off's
    group_of = {"register": "sequential", "combinational": "combinational", "clock_buffer": "clock",
                "clock_gate": "clock", "macro": "macro", "other": "other"}
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for row in instances:
        group = groups[group_of.get(row["kind"], "other")]
        for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w")):
            group[index] += row[column]
    cells = [sum(groups[name][index] for name in ("sequential", "combinational", "clock")) for index in range(4)]
    every = [cells[index] + groups["macro"][index] for index in range(4)]

    reference = {}
    reference_groups = {}
    if not arguments.signoff:
        print(f"{NAME}: no sign-off report given, so the totals are not compared with one")
    if arguments.signoff:
        if not arguments.signoff.is_file():
            fail(f"{arguments.signoff} is missing")
        try:
            figures = json.loads(arguments.signoff.read_text())["checks"]["power"]["figures"]
            reference = {name: figures[f"{name}_mw"]["value"] / 1e3 for name in (
                "power", "sequential_power", "combinational_power", "clock_power", "macro_power",
                "internal_power", "switching_power", "leakage_power")}
        except (KeyError, TypeError, ValueError) as error:
            fail(f"{arguments.signoff} has no power figure {error}")
        print(f"{NAME}: read the sign-off power of {arguments.signoff}")
        # Regroup the sign-off's own instance table with this run's kinds
        signoff_instances = arguments.signoff.parent / "power" / "instances.tsv"
        if signoff_instances.is_file():
            kind_of = {row["instance"]: row["kind"] for row in instances}
            _, rows = read_table(signoff_instances, ["instance", "total_w"])
            reference_groups = collections.defaultdict(float)
            for row in rows:
                if row["instance"] not in kind_of:
                    fail(f"{signoff_instances} names {row['instance']}, which this database lacks")
                reference_groups[group_of[kind_of[row["instance"]]]] += number(row, "total_w", signoff_instances)

    def compare(name, value, key):
        if key not in reference:
            return [name, milliwatts(value), "", ""]
        other = reference[key]
        return [name, milliwatts(value), milliwatts(other), f"{100.0 * (value - other) / other:+.1f}%" if other else ""]

    rows = [
        compare("Sequential", groups["sequential"][3], "sequential_power"),
        compare("Combinational", groups["combinational"][3], "combinational_power"),
        compare("Clock", groups["clock"][3], "clock_power"),
        compare("Standard cells", cells[3], None),
        compare("Macros by Liberty", groups["macro"][3], None),
        compare("Internal", every[0], "internal_power"),
        compare("Switching", every[1], "switching_power"),
        compare("Leakage", every[2], "leakage_power"),
        compare("Cells and macros", every[3], None),
    ]
    if reference:
        signoff_cells = reference["sequential_power"] + reference["combinational_power"] + reference["clock_power"]
        signoff_liberty = reference["internal_power"] + reference["switching_power"] + reference["leakage_power"]
        rows[3][2:] = [milliwatts(signoff_cells), f"{100.0 * (cells[3] - signoff_cells) / signoff_cells:+.1f}%"]
        signoff_macros = signoff_liberty - signoff_cells
        rows[4][2:] = [milliwatts(signoff_macros), f"{100.0 * (groups['macro'][3] - signoff_macros) / signoff_macros:+.1f}%"]
        rows[8][2:] = [milliwatts(signoff_liberty), f"{100.0 * (every[3] - signoff_liberty) / signoff_liberty:+.1f}%"]
        rows.append(["Limits' macro charge", "", milliwatts(reference["power"] - signoff_liberty), ""])
        rows.append(["Total", "", milliwatts(reference["power"]), ""])
    note = ("The sign-off's macro figure holds the limits' fixed charge, which is shown apart. "
            "Its macros by Liberty are its internal, switching and leakage sums less its standard cells.") if reference else None
    output.append(table("Full load, mW", ["Group", "Here", "Sign-off", "Apart"], rows, note))
    if reference_groups:
        rows = [[name, milliwatts(groups[name][3]), milliwatts(reference_groups[name]),
                 f"{100.0 * (groups[name][3] - reference_groups[name]) / reference_groups[name]:+.1f}%" if reference_groups[name] else ""]
                for name in ("sequential", "combinational", "clock", "macro")]
        output.append(table("Sign-off's instance table in this run's kinds, mW", ["Kind", "Here", "Sign-off", "Apart"], rows))

    # Rules of the unit attribution
    by_rule = collections.defaultdict(lambda: [0, 0.0])
    for row in instances:
        if row["kind"] != "other":
            by_rule[row["rule"]][0] += 1
            by_rule[row["rule"]][1] += row["total_w"]
    rule_names = {"name": "first path element", "clock": "units of the clocked sinks", "walk": "walk back from the sinks"}
    rows = [[rule_names.get(name, name), by_rule[name][0], milliwatts(by_rule[name][1])] for name in sorted(by_rule)]
    output.append(table("Unit attribution", ["Rule", "Cells", "mW"], rows))

    # Units
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for row in instances:
        if row["kind"] == "other":
            continue
        entry = units[row["unit"]]
        entry["cells"] += 1
        entry["registers"] += row["kind"] == "register"
        entry["internal"] += row["internal_w"]
        entry["switching"] += row["switching_w"]
        entry["leakage"] += row["leakage_w"]
        entry["total"] += row["total_w"]
        entry["macros"] += row["total_w"] if row["kind"] == "macro" else 0.0
        entry["clock"] += row["total_w"] if row["kind"] in CLOCK_KINDS else 0.0
        entry["walked"] += row["total_w"] if row["rule"] == "walk" else 0.0
    rows = [[name, int(entry["cells"]), int(entry["registers"]), milliwatts(entry["internal"]), milliwatts(entry["switching"]),
             milliwatts(entry["leakage"]), milliwatts(entry["total"]), milliwatts(entry["macros"]), milliwatts(entry["clock"]),
             milliwatts(entry["walked"])]
            for name, entry in sorted(units.items(), key=lambda item: -item[1]["total"])]
    output.append(table("By unit, mW", ["Unit", "Cells", "Registers", "Internal", "Switching", "Leakage", "Total",
                                        "Macros", "Clock tree", "By walk"], rows))

    # Macros
    pin_power = collections.defaultdict(dict)
    for row in clock_pins:
        if row["kind"] not in ("register", "macro"):
            fail(f"clock_branches.tsv gives {row['instance']} the kind {row['kind']}")
        pin_power[row["instance"]][row["pin"]] = number(row, "internal_w", folder / "clock_branches.tsv")
    rows = []
    for row in sorted((row for row in instances if row["kind"] == "macro"), key=lambda row: row["instance"]):
        pins = pin_power.get(row["instance"])
        if not pins:
            fail(f"macro {row['instance']} has no clock pin in clock_branches.tsv")
        rows.append([row["instance"], row["master"], milliwatts(row["internal_w"]), milliwatts(row["switching_w"]),
                     milliwatts(row["leakage_w"]), milliwatts(row["total_w"]),
                     " ".join(f"{pin} {milliwatts(value)}" for pin, value in sorted(pins.items()))])
    output.append(table("By macro, mW", ["Macro", "Master", "Internal", "Switching", "Leakage", "Total", "Clock pins"], rows,
                        "All macro power rests on the kit's typical-only SRAM views, so it is an estimate."))

    # Clock tree by branch
    branches = collections.defaultdict(lambda: collections.defaultdict(float))
    for row in instances:
        if row["kind"] in CLOCK_KINDS:
            entry = branches[row["branch"]]
            entry["cells"] += 1
            entry["tree"] += row["total_w"]
    for row in clock_pins:
        entry = branches[row["branch"]]
        value = number(row, "internal_w", folder / "clock_branches.tsv")
        kind_name = row["kind"]
        entry[f"{kind_name}_pins"] += 1
        entry[f"{kind_name}_power"] += value
    rows = [[name, int(entry["cells"]), milliwatts(entry["tree"]), int(entry["register_pins"]), milliwatts(entry["register_power"]),
             int(entry["macro_pins"]), milliwatts(entry["macro_power"]),
             milliwatts(entry["tree"] + entry["register_power"] + entry["macro_power"])]
            for name, entry in sorted(branches.items(), key=lambda item: (item[0].split()[0], item[0]))]
    output.append(table("Clock tree by branch, mW", ["Branch", "Cells", "Tree", "Flops", "Flop clock pins", "Macro pins",
                                                     "Macro clock pins", "Sum"], rows,
                        "Tree is the gate and buffers of the branch with the switching of the nets they drive. A flop's "
                        "clock pin is the internal power it keeps with its other pins held still, which is part of "
                        "the sequential group. Each macro clock pin is its Liberty charge per edge."))

    # Clock tree by unit
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for row in instances:
        if row["kind"] in CLOCK_KINDS:
            by_unit[row["unit"]]["tree"] += row["total_w"]
            by_unit[row["unit"]]["cells"] += 1
    for row in clock_pins:
        kind_name = row["kind"]
        by_unit[row["unit"]][f"{kind_name}_power"] += number(row, "internal_w", folder / "clock_branches.tsv")
    rows = [[name, int(entry["cells"]), milliwatts(entry["tree"]), milliwatts(entry["register_power"]),
             milliwatts(entry["macro_power"])]
            for name, entry in sorted(by_unit.items(), key=lambda item: -item[1]["tree"] - item[1]["register_power"])]
    output.append(table("Clock tree by unit, mW", ["Unit", "Cells", "Tree", "Flop clock pins", "Macro clock pins"], rows))

    # Activity of the same simulation
    _, access = read_table(folder / "macro_access.tsv", ["macro", "pin", "window_cycles", "clock_edges", "access_cycles",
                                                         "access_share", "idle_edges"])
    _, loads = read_table(folder / "register_groups.tsv", ["level", "group", "part", "flops", "window_cycles",
                                                           "load_cycles", "load_share", "unchanged_loads",
                                                           "unchanged_share"])
    _, trees = read_table(folder / "idle_switching.tsv", ["tree", "layer", "cells", "used_toggles", "unused_toggles",
                                                          "unused_toggle_share"])
    _, tree_cells = read_table(folder / "tree_cells.tsv", ["tree", "instance"])
    waste = []

    # Macro clock edges without a read or a write
    rows = []
    for row in access:
        macro_pins = pin_power.get(row["macro"])
        if not macro_pins or row["pin"] not in macro_pins:
            fail(f"macro_access.tsv names {row['macro']} {row['pin']}, which has no clock pin power")
        edges = number(row, "clock_edges", folder / "macro_access.tsv")
        idle = number(row, "idle_edges", folder / "macro_access.tsv")
        idle_power = macro_pins[row["pin"]] * idle / edges if edges else 0.0
        rows.append([row["macro"], row["pin"], f"{number(row, 'access_share', folder / 'macro_access.tsv'):.3f}",
                     int(idle), milliwatts(macro_pins[row["pin"]]), milliwatts(idle_power)])
        waste.append(["macro clock edges without access", f"{row['macro']} {row['pin']}", idle_power])
    output.append(table("Macro clock pins, full-load window", ["Macro", "Pin", "Access share", "Idle edges", "Pin mW",
                                                              "Idle mW"], rows,
                        "Idle mW is the pin's power in its clock edges without a read or a write. It rests on the "
                        "kit's typical-only SRAM views, so it is an estimate."))

    # Register clock pins in cycles that load an unchanged value
    def register_of(instance):
        name = instance.split("$")[0]
        return name[:name.rindex("[")] if name.endswith("]") else name

    flop_power = collections.defaultdict(float)
    for row in clock_pins:
        if row["kind"] == "register":
            flop_power[register_of(row["instance"])] += number(row, "internal_w", folder / "clock_branches.tsv")
    rows = []
    for row in loads:
        if row["level"] != "register":
            continue
        if row["part"] not in flop_power:
            fail(f"register_groups.tsv names {row['part']}, which has no flop in clock_branches.tsv")
        share = unchanged_share(row, folder / "register_groups.tsv")
        power = flop_power[row["part"]]
        rows.append([row["part"], row["group"], int(number(row, "flops", folder / "register_groups.tsv")),
                     f"{number(row, 'load_share', folder / 'register_groups.tsv'):.3f}", f"{share:.3f}",
                     milliwatts(power), milliwatts(power * share)])
        waste.append(["flop clock pins on unchanged loads", row["part"], power * share])
    rows.sort(key=lambda fields: -float(fields[-1]))
    output.append(table("Registers that load without new data, the 30 with most clock power in such loads",
                        ["Register", "Clock", "Flops", "Load share", "Unchanged share", "Clock pins mW", "Unchanged mW"],
                        rows[:30],
                        "Unchanged mW is the flops' clock-pin power times the share of cycles in which the register "
                        "loads and no bit of it changes. The clock tree above the flops is not included."))
    gate_rows = [[row["group"], row["part"], row["flops"], f"{float(row['load_share']):.3f}",
                  f"{unchanged_share(row, folder / 'register_groups.tsv'):.3f}"] for row in loads
                 if row["level"] in ("gate", "unit")]
    output.append(table("Register groups by clock gate and unit", ["Clock", "Part", "Flops", "Load share",
                                                                   "Unchanged share"], gate_rows))

    # Trees that switch on inputs that no later stage uses
    cell_power = {row["instance"]: row for row in instances}
    members = collections.defaultdict(set)
    for row in tree_cells:
        if row["instance"] not in cell_power:
            fail(f"tree_cells.tsv names {row['instance']}, which this database lacks")
        members[row["tree"]].add(row["instance"])
    rows = []
    for row in trees:
        if row["layer"] != "all":
            continue
        if row["tree"] not in members:
            fail(f"idle_switching.tsv names {row['tree']}, which tree_cells.tsv lacks")
        power = sum(cell_power[name]["internal_w"] + cell_power[name]["switching_w"] for name in members[row["tree"]])
        share = number(row, "unused_toggle_share", folder / "idle_switching.tsv")
        rows.append([row["tree"], len(members[row["tree"]]), row["used_toggles"], row["unused_toggles"], f"{share:.4f}",
                     milliwatts(power), milliwatts(power * share)])
        waste.append(["switching on unused inputs", row["tree"], power * share])
    output.append(table("Trees and their switching on unused inputs", ["Tree", "Cells", "Used toggles", "Unused toggles",
                                                                       "Unused share", "Dynamic mW", "Unused mW"], rows,
                        "Unused mW is the tree's internal and switching power times its share of toggles in cycles "
                        "whose result no later stage uses. Toggles are counted between samples, so glitches are left out."))

    # Nets that switch most on unused inputs, three of each tree
    _, idle_nets = read_table(folder / "idle_nets.tsv", ["net", "driver", "cell", "tree", "unused_toggles",
                                                         "unused_cycles", "unused_rate"])
    by_tree = collections.defaultdict(list)
    for row in idle_nets:
        by_tree[row["tree"].split(" layer ")[0]].append(row)
    rows = []
    for name, items in sorted(by_tree.items(), key=lambda item: -sum(int(row["unused_toggles"]) for row in item[1])):
        items.sort(key=lambda row: (-int(row["unused_toggles"]), row["net"]))
        for row in items[:3]:
            driver = cell_power.get(row["driver"])
            if driver is None:
                fail(f"idle_nets.tsv names the driver {row['driver']}, which this database lacks")
            rows.append([name, row["net"], row["driver"], row["cell"], row["unused_toggles"], row["unused_rate"],
                         f"{(driver['internal_w'] + driver['switching_w']) * 1e6:.2f}"])
    output.append(table("Nets that switch most on unused inputs, three of each tree",
                        ["Tree", "Net", "Driver", "Cell", "Unused toggles", "Per unused cycle", "Driver dynamic uW"], rows,
                        "Driver dynamic uW is the driving cell's internal and switching power over the whole window."))

    # Power that serves no function
    by_kind = collections.defaultdict(float)
    for kind_name, _, value in waste:
        by_kind[kind_name] += value
    rows = [[name, milliwatts(value)] for name, value in sorted(by_kind.items(), key=lambda item: -item[1])]
    rows.append(["sum", milliwatts(sum(by_kind.values()))])
    output.append(table("Power that serves no function, mW", ["Kind", "mW"], rows,
                        "The macro part rests on the kit's typical-only SRAM views, so it is an estimate."))

    summary = folder / "summary.txt"
    summary.write_text("".join(output))
    print(f"{NAME}: wrote {summary}")


if __name__ == "__main__":
    main()
