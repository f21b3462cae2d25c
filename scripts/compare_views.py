#!/usr/bin/env python3
"""Hand-off views against the flat block"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")

MODES = ("func", "shift")
SOURCES = ("flat", "handoff", "views")

# The hand-off SDC holds the flat constraints as numbers, so it must agree to the report's rounding.
HANDOFF_TOLERANCE_PS = 0.2

# Edge and layer of each interface's pins
PIN_RULES = (
    (("rx_", "rep_", "desc_"), "west", "M6"),
    (("out_",), "east", "M6"),
    (("cfg_", "clk", "rst_n", "scan_"), "south", "M5"),
)


def report(text):
    print(f"views: {text}", flush=True)


def verdict(failures):
    for failure in failures:
        report(f"FAIL {failure}")
    if failures:
        print(f"CHECK views FAIL: {failures[0]}")
        return 1
    print("CHECK views PASS")
    return 0


def read_ports(path):
    """{(corner, check, group, direction): slack in ps or None} from one session's log"""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"ports: (slow|fast) (setup|hold) (\w+) (in|out) (\S+)$", line)
        if match:
            value = match.group(5)
            figures[match.groups()[:4]] = None if value == "untimed" else float(value)
    if not figures:
        raise ValueError(f"{path} has no port figures")
    return figures


def read_groups(path):
    """{port name without its index: (group, direction)} as the flat log lists them"""
    groups = {}
    for line in path.read_text().splitlines():
        match = re.match(r"ports: group (\w+) (in|out) (.*)$", line)
        if match:
            for port in match.group(3).split():
                groups[re.sub(r"\[\*\]$", "", port)] = match.group(1, 2)
    return groups


def read_signoff(folder, groups):
    """Worst port slack per mode and group from the sign-off's per-endpoint slack lists"""
    figures = {}
    for mode in MODES:
        for corner, tag in (("slow", "SS"), ("fast", "FF")):
            path = Path(folder) / mode / tag / "sta.tsv"
            if not path.is_file():
                report(f"{path} is missing, so the table has no sign-off figures")
                return {}
            for line in path.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != "slack" or len(fields) < 7:
                    continue
                check = fields[2].split()[-1]
                start, end = (re.sub(r"\[\d+\]$", "", name) for name in (fields[6], fields[5]))
                for port, direction in ((start, "in"), (end, "out")):
                    if port in groups and groups[port][1] == direction:
                        key = (mode, corner, check, groups[port][0], direction)
                        figures[key] = min(figures.get(key, float("inf")), 1000 * float(fields[4]))
    return figures


def compare_slack(arguments):
    failures = []
    figures = {}
    try:
        for mode in MODES:
            for source in SOURCES:
                for corner in CORNERS:
                    for key, value in read_ports(Path(arguments.logs) / f"{mode}_{source}_{corner}.log").items():
                        figures[(mode, source) + key] = value
    except ValueError as error:
        return verdict([str(error)])
    groups = read_groups(Path(arguments.logs) / "func_flat_slow.log")
    signoff = read_signoff(arguments.signoff, groups) if arguments.signoff else {}
    report(f"{sum(1 for key in figures if key[1] == 'flat')} flat figures, sign-off figures {'read' if signoff else 'not given'}")

    # Compare each session with the flat one of its mode
    rows = []
    largest = {}
    for mode, key in [(key[0], key[2:]) for key in figures if key[1] == "flat"]:
        flat = figures[(mode, "flat") + key]
        label = " ".join((mode,) + key)
        for source, tolerance in (("handoff", HANDOFF_TOLERANCE_PS), ("views", arguments.tolerance)):
            other = figures.get((mode, source) + key, "missing")
            if other == "missing":
                failures.append(f"{label}: no {source} figure")
            elif (flat is None) != (other is None):
                failures.append(f"{label}: {source} {'untimed' if other is None else other} against flat {'untimed' if flat is None else flat}")
            elif flat is not None and abs(other - flat) > tolerance:
                failures.append(f"{label}: {source} {other:.1f} ps against flat {flat:.1f} ps, "
                                f"{abs(other - flat):.1f} ps apart (tolerance {tolerance:g})")
        view = figures.get((mode, "views") + key)
        if isinstance(view, float) and flat is not None:
            side = (mode,) + key[:2]
            if abs(view - flat) >= abs(largest.get(side, (0.0, ""))[0]):
                largest[side] = (view - flat, " ".join(key[2:]).replace("_", " "))
        if flat is not None and key[:2] in (("slow", "setup"), ("fast", "hold")):
            rows.append(((mode,) + key, signoff.get((mode,) + key), flat, view))
    report(f"{len(rows)} port groups judged at SS setup and FF hold, every group at both corners compared")

    # Write the table of setup at SS and hold at FF, and the largest difference at each corner
    def cell(value):
        return "" if value is None or value == "missing" else f"{value:+.1f}"
    lines = ["=====  ========  ============  =====  ========  ========  ========  ==========",
             "Mode   Check     Group         Ports  Sign-off  Flat      Views     Difference",
             "=====  ========  ============  =====  ========  ========  ========  =========="]
    for (mode, corner, check, group, direction), signed, flat, view in rows:
        difference = view - flat if isinstance(view, float) else None
        lines.append(f"{mode:5}  {check + (' SS' if corner == 'slow' else ' FF'):8}  {group.replace('_', ' '):12}  "
                     f"{direction:5}  {cell(signed):8}  {cell(flat):8}  {cell(view):8}  {cell(difference)}".rstrip())
    lines.append(lines[0])
    rule = "=====  ========  ==========  ================"
    lines += ["", rule, "Mode   Check     Largest     Group", rule]
    for mode, corner, check in [(mode, corner, check) for mode in MODES for corner in CORNERS for check in ("setup", "hold")]:
        if (mode, corner, check) in largest:
            difference, group = largest[(mode, corner, check)]
            lines.append(f"{mode:5}  {check + (' SS' if corner == 'slow' else ' FF'):8}  {difference:+10.1f}  {group}")
    lines.append(rule)
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if arguments.table:
        Path(arguments.table).write_text(table)
    return verdict(failures)


def netlist_ports(path):
    """Port names of the netlist's first module, buses expanded"""
    ports = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                _, high, low, name = match.groups()
                if high is None:
                    ports.append(name)
                else:
                    step = 1 if int(high) >= int(low) else -1
                    ports.extend(f"{name}[{index}]" for index in range(int(low), int(high) + step, step))
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


def check_abstract(arguments):
    failures = []
    text = Path(arguments.lef).read_text()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not size:
        return verdict([f"{arguments.lef} has no SIZE"])
    width, height = float(size.group(1)), float(size.group(2))
    report(f"abstract {width} x {height} um")
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for layer, rectangles in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", body):
            shapes += [(layer, tuple(map(float, numbers))) for numbers in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rectangles)]
        pins[name] = (use.group(1) if use else "", shapes)

    # Supplies on the M9 straps
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if net not in pins:
            failures.append(f"no {net} pin")
            continue
        layers = sorted({layer for layer, _ in pins[net][1]})
        spans = [box[3] - box[1] for _, box in pins[net][1]]
        report(f"{net} {pins[net][0]}, {len(spans)} shapes on {', '.join(layers)}, "
               f"the shortest {min(spans, default=0):.1f} um of {height} um")
        if pins[net][0] != use:
            failures.append(f"{net} is USE {pins[net][0]}, not {use}")
        if layers != ["M9"] or not spans:
            failures.append(f"{net} is on {layers or 'no layer'}, not on the M9 straps")
        elif min(spans) < 0.9 * height:
            failures.append(f"{net} has a shape of {min(spans):.1f} um, not a strap across the block")

    # Signal pins against the netlist, each on its edge and layer
    expected = netlist_ports(arguments.netlist)
    signals = {name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")}
    if not expected:
        failures.append(f"{arguments.netlist} has no ports")
    for name in sorted(set(expected) - signals):
        failures.append(f"port {name} has no pin")
    for name in sorted(signals - set(expected)):
        failures.append(f"pin {name} is no port of the netlist")
    placed = {}
    for name in sorted(signals):
        rule = next((rule for rule in PIN_RULES if name.startswith(rule[0])), None)
        if rule is None:
            failures.append(f"pin {name} belongs to no interface")
            continue
        for layer, (left, bottom, right, top) in pins[name][1]:
            edge = ("west" if left <= 0.001 else "east" if right >= width - 0.001 else
                    "south" if bottom <= 0.001 else "north" if top >= height - 0.001 else "inside")
            if (edge, layer) != rule[1:]:
                failures.append(f"pin {name} is on the {edge} edge on {layer}, not {rule[1]} on {rule[2]}")
            placed[rule[1:]] = placed.get(rule[1:], 0) + 1
        if not pins[name][1]:
            failures.append(f"pin {name} has no shape")
    for (edge, layer), count in sorted(placed.items()):
        report(f"{count} signal pins on the {edge} edge on {layer}")
    report(f"{len(signals)} signal pins for {len(expected)} ports")
    return verdict(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    slack = commands.add_parser("slack", help="port slack of the views and the hand-off SDC against flat timing")
    slack.add_argument("logs", help="folder of the port timing logs")
    slack.add_argument("--tolerance", type=float, required=True, help="accepted difference of the views in ps")
    slack.add_argument("--signoff", help="the sign-off's timing folder, holding one folder a mode, for the table")
    slack.add_argument("--table", help="file for the tables of setup at SS, hold at FF and the largest differences")
    abstract = commands.add_parser("abstract", help="supply and signal pins of the LEF abstract")
    abstract.add_argument("lef")
    abstract.add_argument("netlist")
    arguments = parser.parse_args()
    return compare_slack(arguments) if arguments.command == "slack" else check_abstract(arguments)


if __name__ == "__main__":
    sys.exit(main())
