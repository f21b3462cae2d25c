#!/usr/bin/env python3
"""Cycle monitor of a routed netlist for the workload's full-load window."""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


class Failure(Exception):
    pass


def progress(message):
    print(f"power monitor: {message}", flush=True)


# Multiplier and adder trees
# Each layer runs from its operand registers to its result registers. The qualifier is a product of
# register bits whose value, `lead` samples after the operands, says that the layer's result is used.
def fft_trees():
    trees = []
    flop_depth = {4: 16, 5: 8, 6: 4, 7: 2, 8: 1}
    data, valid = r"fft\.input_data", "fft.input_valid"
    for stage in range(1, 9):
        prefix = f"fft.stage{stage}"
        pattern = re.escape(prefix)
        if stage <= 3:
            feedback_out = rf"{pattern}\.feedback\.out_data"
            feedback_in = rf"{pattern}\.feedback\.macro_delay\.write_register"
        else:
            feedback_out = rf"{pattern}\.feedback\.flop_delay\.taps\[{flop_depth[stage] - 1}\]"
            feedback_in = rf"{pattern}\.feedback\.flop_delay\.taps\[0\]"
        trees.append({
            "tree": f"{prefix} butterfly",
            "layers": [{
                "starts": [data, feedback_out],
                "ends": [rf"{pattern}\.out_data", feedback_in],
                "qualifier": [f"{prefix}.select[2]", valid],
                "lead": 0,
            }],
        })
        data, valid = rf"{pattern}\.out_data", f"{prefix}.out_valid"
        if stage in (2, 4, 6):
            twiddle = f"fft.twiddle{stage // 2}"
            multiplier = re.escape(twiddle) + r"\.multiplier"
            out_valid = f"{twiddle}.out_valid"
            trees.append({
                "tree": f"{twiddle} multiplier",
                "layers": [
                    {"starts": [data, re.escape(twiddle) + r"\.twiddle_(re|im)"],
                     "ends": [rf"{multiplier}\.(low|high)_\w+"],
                     "qualifier": [valid], "lead": 0},
                    {"starts": [rf"{multiplier}\.(low|high)_\w+"],
                     "ends": [rf"{multiplier}\.sum_(re|im)_q"],
                     "qualifier": [out_valid], "lead": 2},
                    {"starts": [rf"{multiplier}\.sum_(re|im)_q"],
                     "ends": [rf"{multiplier}\.out_(re|im)"],
                     "qualifier": [out_valid], "lead": 1},
                ],
            })
            data, valid = rf"{multiplier}\.out_(re|im)", f"{twiddle}.out_valid"
    return trees


def multiplier_layers(prefix, operands, valids):
    multiplier = re.escape(prefix)
    return [
        {"starts": operands, "ends": [rf"{multiplier}\.(low|high)_\w+"], "qualifier": [valids[0][0]],
         "lead": valids[0][1]},
        {"starts": [rf"{multiplier}\.(low|high)_\w+"], "ends": [rf"{multiplier}\.sum_(re|im)_q"],
         "qualifier": [valids[1][0]], "lead": valids[1][1]},
        {"starts": [rf"{multiplier}\.sum_(re|im)_q"], "ends": [rf"{multiplier}\.out_(re|im)"],
         "qualifier": [valids[2][0]], "lead": valids[2][1]},
    ]


def engine_trees():
    return [
        {"tree": "rotator oscillator", "layers": [
            {"starts": [r"rotator\.phase", r"rotator\.phase_step"],
             "ends": [r"rotator\.phase", r"rotator\.lookup\.quadrant_read", r"rotator\.lookup\.memory\.ram"],
             "qualifier": ["rotator.sample_valid"], "lead": 0}]},
        {"tree": "rotator gain multiplier", "layers": multiplier_layers(
            "rotator.gain_multiplier", [r"rotator\.sample", r"rotator\.gain_(re|im)"],
            [("rotator.sample_valid", 0), ("rotator.sample_valid", -1), ("rotator.sample_valid", -2)])},
        {"tree": "rotator phasor multiplier", "layers": multiplier_layers(
            "rotator.phasor_multiplier", [r"rotator\.gain_multiplier\.out_(re|im)", r"rotator\.lookup\.phasor_(re|im)"],
            [("rotator.sample_valid", -3), ("rotator.sample_valid", -4), ("rotator.sample_valid", -5)])},
        {"tree": "ramp phase", "layers": [
            {"starts": [r"fft\.out_position", r"fft\.stage8\.out_tag"], "ends": [r"ramp\.ramp_phase"],
             "qualifier": ["ramp.valid_pipe[0]"], "lead": 1},
            {"starts": [r"ramp\.ramp_phase"], "ends": [r"ramp\.lookup\.quadrant_read", r"ramp\.lookup\.memory\.ram"],
             "qualifier": ["ramp.valid_pipe[0]"], "lead": 0}]},
        {"tree": "ramp multiplier", "layers": multiplier_layers(
            "ramp.multiplier", [r"ramp\.data_pipe\[3\]", r"ramp\.lookup\.phasor_(re|im)"],
            [("ramp.valid_pipe[3]", 0), ("ramp.valid_pipe[4]", 0), ("ramp.valid_pipe[5]", 0)])},
        {"tree": "accumulator adders", "layers": [
            {"starts": [r"accumulator\.pair_(old|lower|upper|first)"], "ends": [r"accumulator\.write_sum"],
             "qualifier": ["accumulator.pair_valid"], "lead": 0}]},
        {"tree": "subtractor", "layers": [
            {"starts": [r"subtractor\.(received|replica)_(i|q)"], "ends": [r"subtractor\.feed_data"],
             "qualifier": ["subtractor.operands_valid"], "lead": 0}]},
    ]


# Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise Failure(f"{path} is missing")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            cell_depth = 0
            pin = None
            pin_depth = 0
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and depth == 1:
                    cell = {"pins": {}, "kind": "comb", "clocks": set()}
                    cells[match.group(1)] = cell
                    cell_depth = depth + 1
                elif cell is not None:
                    match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                    if match and depth == cell_depth:
                        pin = match.group(2)
                        pin_depth = depth + 1
                        cell["pins"].setdefault(pin, None)
                    elif re.match(r"(ff|ff_bank)\s*\(", text) and depth == cell_depth:
                        cell["kind"] = "flop"
                    elif re.match(r"latch\s*\(", text) and depth == cell_depth and cell["kind"] == "comb":
                        cell["kind"] = "latch"
                    elif re.match(r"memory\s*\(", text) and depth == cell_depth:
                        cell["kind"] = "macro"
                    elif text.startswith("clock_gating_integrated_cell"):
                        cell["kind"] = "gate"
                    elif pin is not None and depth == pin_depth:
                        match = re.match(r"direction\s*:\s*(\w+)", text)
                        if match:
                            cell["pins"][pin] = match.group(1)
                        if re.match(r"clock\s*:\s*true", text):
                            cell["clocks"].add(pin)
                depth += text.count("{") - text.count("}")
                if cell is not None and depth < cell_depth:
                    cell = None
                if pin is not None and depth < pin_depth:
                    pin = None
    # A cell with a clock pin and no storage group of its own is a macro
    for name, cell in cells.items():
        if cell["kind"] == "comb" and cell["clocks"]:
            cell["kind"] = "macro"
    return cells


# Netlist
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][\w]+|\d+|[()\[\]{},.:;#=]")


# Escaped net names keep their backslash, so that they never meet a bit of a bus
def net_name(tokens, position):
    name = tokens[position]
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] != "]":
            raise Failure(f"unparsed select after {name}")
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def parse_expression(tokens, position):
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            name, position = net_name(tokens, position)
            nets.append(name)
        return nets, position + 1
    if tokens[position] == ")":
        return [], position
    if re.match(r"\d+'", tokens[position]):
        return [None], position + 1
    name, position = net_name(tokens, position)
    return [name], position


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    design = {"top": None, "ports": {}, "instances": {}}
    statements = text.split(";")
    for number, statement in enumerate(statements):
        tokens = []
        end = 0
        for match in TOKEN.finditer(statement):
            if statement[end:match.start()].strip():
                raise Failure(f"{path}: unparsed text {statement[end:match.start()].strip()[:40]!r} in statement {number}")
            tokens.append(match.group())
            end = match.end()
        if statement[end:].strip():
            raise Failure(f"{path}: unparsed text {statement[end:].strip()[:40]!r} in statement {number}")
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "module":
            if design["top"] is not None:
                raise Failure(f"{path} holds more than one module, the monitor needs a flat netlist")
            design["top"] = tokens[1]
        elif keyword == "endmodule":
            continue
        elif keyword in ("input", "output", "inout"):
            width = 1
            names = tokens[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                low = min(int(names[1]), int(names[3]))
                names = names[5:]
            else:
                low = 0
            for name in names:
                if name == ",":
                    continue
                name = name.lstrip("\\")
                bits = [name] if width == 1 and tokens[1] != "[" else [f"{name}[{low + i}]" for i in range(width)]
                for bit in bits:
                    design["ports"][bit] = keyword
        elif keyword == "wire":
            continue
        elif keyword == "assign":
            raise Failure(f"{path}: assign statements are not handled: {' '.join(tokens)[:80]}")
        else:
            if len(tokens) < 4 or tokens[2] != "(":
                raise Failure(f"{path}: unparsed statement {number}: {' '.join(tokens)[:100]}")
            cell = keyword
            instance = tokens[1].lstrip("\\")
            pins = {}
            position = 3
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise Failure(f"{path}: unparsed connection in {instance}: {' '.join(tokens[position:position + 6])}")
                pin = tokens[position + 1]
                nets, position = parse_expression(tokens, position + 3)
                if tokens[position] != ")":
                    raise Failure(f"{path}: unparsed connection {pin} in {instance}")
                pins[pin] = nets
                position += 1
            design["instances"][instance] = {"cell": cell, "pins": pins}
    if design["top"] is None:
        raise Failure(f"{path} holds no module")
    return design


def register_base(instance):
    return instance.split("$", 1)[0]


def register_name(base):
    return re.sub(r"\[\d+\]$", "", base)


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance else "top"


def sv_net(scope, net):
    if net.startswith("\\"):
        return f"{scope}.{net} "
    return f"{scope}.{net}"


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, instance in netlist["instances"].items():
            cell = cells.get(instance["cell"])
            if cell is None:
                raise Failure(f"cell {instance['cell']} of {name} is in no Liberty file given")
            instance["kind"] = cell["kind"]
            for pin, nets in instance["pins"].items():
                direction = cell["pins"].get(pin)
                if direction is None:
                    raise Failure(f"pin {pin} of {instance['cell']} ({name}) has no direction in the Liberty")
                width = len(nets)
                for index, net in enumerate(nets):
                    if net is None:
                        continue
                    bit_pin = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if direction == "output":
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers")
                        self.driver[net] = (name, bit_pin)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, bit_pin))
                        self.inputs[name].append((bit_pin, net))

    def instance(self, name):
        return self.netlist["instances"][name]

    def drives_anything(self, name):
        return any(self.loads.get(net) for net in self.outputs.get(name, []))

    def pin_net(self, name, pin):
        nets = self.instance(name)["pins"].get(pin)
        if not nets or len(nets) != 1 or nets[0] is None:
            raise Failure(f"{name} has no single net on pin {pin}")
        return nets[0]

    # Follow a clock back through buffers and inverters to a port or a clock gate
    def clock_root(self, net):
        inverted = False
        seen = set()
        while True:
            if net in seen:
                raise Failure(f"clock net {net} runs in a loop")
            seen.add(net)
            if net not in self.driver:
                if self.netlist["ports"].get(net) == "input":
                    return ("port", net), inverted
                raise Failure(f"clock net {net} has no driver and is no input port")
            name, pin = self.driver[net]
            instance = self.instance(name)
            if instance["kind"] == "gate":
                return ("gate", name), inverted
            if instance["kind"] != "comb" or len(self.inputs[name]) != 1:
                raise Failure(f"clock net {net} comes from {name} ({instance['cell']}), neither buffer nor clock gate")
            if instance["cell"].startswith("INV"):
                inverted = not inverted
            net = self.inputs[name][0][1]

    def storage_output(self, name):
        outputs = self.outputs[name]
        if len(outputs) != 1:
            raise Failure(f"flop {name} has {len(outputs)} connected outputs")
        return outputs[0]

    def forward_cone(self, nets):
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            for name, _ in self.loads.get(net, []):
                if name in cells or self.instance(name)["kind"] != "comb":
                    continue
                cells.add(name)
                stack.extend(self.outputs[name])
        return cells

    def backward_cone(self, nets):
        cells = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            if name in cells or self.instance(name)["kind"] != "comb":
                continue
            cells.add(name)
            stack.extend(net for _, net in self.inputs[name])
        return cells


def build(args):
    cells = read_liberty(args.liberty)
    progress(f"{len(cells)} cells read from {len(args.liberty)} Liberty files")
    netlist = read_netlist(args.netlist)
    design = Design(netlist, cells)
    instances = netlist["instances"]
    kinds = defaultdict(int)
    for instance in instances.values():
        kinds[instance["kind"]] += 1
    progress(f"{args.netlist}: {len(instances)} instances, " +
             ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    if kinds["latch"]:
        raise Failure(f"{kinds['latch']} latches outside clock gates, which the monitor does not sample")

    # Clock gates, each on a clock port or below another gate
    gates = {}
    spare_gates = 0
    for name, instance in sorted(instances.items()):
        if instance["kind"] != "gate":
            continue

        # Spare clock gates hold their clock on a tie cell and gate nothing
        if name.startswith("spare_c") and not design.drives_anything(name):
            spare_gates += 1
            continue
        clock_pins = sorted(cells[instance["cell"]]["clocks"])
        if clock_pins != ["CLK"]:
            raise Failure(f"clock gate {name} has clock pins {clock_pins}, not CLK")
        root, inverted = design.clock_root(design.pin_net(name, "CLK"))
        if inverted:
            raise Failure(f"clock gate {name} takes an inverted clock from {root[1]}")
        gates[name] = {"port": root[1] if root[0] == "port" else None,
                       "parent": root[1] if root[0] == "gate" else None,
                       "enable": design.pin_net(name, "ENA"), "test": design.pin_net(name, "SE")}
    if not gates:
        raise Failure(f"{args.netlist} has no clock gate")

    # Find each gate's port and depth through the gates above it
    for name, gate in gates.items():
        above = gate
        depth = 0
        while above["parent"] is not None:
            depth += 1
            if depth > len(gates):
                raise Failure(f"clock gate {name} sits in a loop of gates")
            above = gates[above["parent"]]
        gate["port"] = above["port"]
        gate["depth"] = depth
    nested = sum(1 for gate in gates.values() if gate["parent"] is not None)
    progress(f"{len(gates)} clock gates, {nested} of them below another gate: {', '.join(gates)}")
    progress(f"{spare_gates} spare clock gates left out, which gate nothing")

    # Flops by clock root
    flops = []
    spare_flops = 0
    for name, instance in instances.items():
        if instance["kind"] != "flop":
            continue

        # Spare flops load a tied input and drive nothing, so there is nothing to sample
        if name.startswith("spare_c") and not design.drives_anything(name):
            spare_flops += 1
            continue
        clock_pins = cells[instance["cell"]]["clocks"]
        if len(clock_pins) != 1:
            raise Failure(f"flop {name} has clock pins {sorted(clock_pins)}")
        root, inverted = design.clock_root(design.pin_net(name, next(iter(clock_pins))))
        if inverted:
            raise Failure(f"flop {name} takes an inverted clock")
        port = gates[root[1]]["port"] if root[0] == "gate" else root[1]
        base = register_base(name)
        flops.append({"instance": name, "base": base, "register": register_name(base), "unit": unit_of(name),
                      "root": root, "port": port, "net": design.storage_output(name),
                      "inverted_output": "QN" in instance["pins"] and "Q" not in instance["pins"]})
    flops.sort(key=lambda flop: (flop["root"], flop["unit"], flop["register"], flop["base"]))
    progress(f"{spare_flops} spare flops left out, which drive nothing")
    by_base = {}
    for flop in flops:
        if flop["base"] in by_base:
            raise Failure(f"two flops carry the register bit {flop['base']}")
        by_base[flop["base"]] = flop
    progress(f"{len(flops)} flops")

    # Register groups, one per clock gate and one per unit on each free-running clock
    groups = []
    index = 0
    # A gate that drives no flop must clock a macro or another gate
    drives_other = {gate["parent"] for gate in gates.values()}
    for name, instance in instances.items():
        if instance["kind"] == "macro":
            for clock in cells[instance["cell"]]["clocks"]:
                root, inverted = design.clock_root(design.pin_net(name, clock))
                drives_other.add(root[1])
    for root in sorted({flop["root"] for flop in flops} | {("gate", name) for name in gates}):
        members = [flop for flop in flops if flop["root"] == root]
        if not members and root[1] in drives_other:
            continue
        if not members:
            raise Failure(f"clock gate {root[1]} drives no flop, macro or gate")
        if root[0] == "gate":
            parts = [(root[1], members)]
        else:
            parts = [(f"{root[1]} {unit}", [flop for flop in members if flop["unit"] == unit])
                     for unit in sorted({flop["unit"] for flop in members})]
        for label, part in parts:
            group = {"group": label, "gate": root[1] if root[0] == "gate" else None,
                     "port": part[0]["port"], "offset": index, "width": len(part),
                     "units": [], "registers": []}
            for level, key in (("units", "unit"), ("registers", "register")):
                start = 0
                while start < len(part):
                    end = start
                    while end + 1 < len(part) and part[end + 1][key] == part[start][key]:
                        end += 1
                    group[level].append({"name": part[start][key], "low": start, "high": end})
                    start = end + 1
            group["nets"] = [flop["net"] for flop in part]
            groups.append(group)
            index += len(part)
    progress(f"{len(groups)} register groups, " +
             ", ".join(f"{group['group']} {group['width']}" for group in groups if group["gate"]))

    # Macro clock pins
    macros = []
    for name, instance in sorted(instances.items()):
        if instance["kind"] != "macro":
            continue
        pins = instance["pins"]
        clocks = sorted(cells[instance["cell"]]["clocks"])
        for clock in clocks:
            root, inverted = design.clock_root(design.pin_net(name, clock))
            if inverted:
                raise Failure(f"macro {name} takes an inverted clock on {clock}")
            if {"ce_in", "we_in"} <= set(pins) and clocks == ["clk"]:
                enables = {"chip": design.pin_net(name, "ce_in"), "write": design.pin_net(name, "we_in")}
                serves = "either"
            elif {"ren_in", "wen_in"} <= set(pins) and clocks == ["rclk", "wclk"]:
                enables = {"read": design.pin_net(name, "ren_in"), "write": design.pin_net(name, "wen_in")}
                serves = "read" if clock == "rclk" else "write"
            else:
                raise Failure(f"macro {name} ({instance['cell']}) has pins that the monitor does not know: {sorted(pins)}")
            port = gates[root[1]]["port"] if root[0] == "gate" else root[1]
            macros.append({"macro": name, "cell": instance["cell"], "pin": clock, "net": design.pin_net(name, clock),
                           "gate": root[1] if root[0] == "gate" else None, "port": port,
                           "enables": enables, "serves": serves})
    if not macros:
        raise Failure(f"{args.netlist} has no macro")
    progress(f"{len(macros)} macro clock pins on {len({macro['macro'] for macro in macros})} macros")

    # Trees
    def registers_matching(patterns, what):
        found = []
        for pattern in patterns:
            matched = [flop for flop in flops if re.fullmatch(pattern, flop["register"])]
            if not matched:
                raise Failure(f"{what}: no register matches {pattern}")
            found.extend(matched)
        return found

    claimed = {}
    trees = []
    for tree in fft_trees() + engine_trees():
        for number, layer in enumerate(tree["layers"], 1):
            label = f"{tree['tree']} layer {number}"
            starts = registers_matching(layer["starts"], label)
            end_nets = []
            for pattern in layer["ends"]:
                ends = [flop for flop in flops if re.fullmatch(pattern, flop["register"])]
                for flop in ends:
                    end_nets.extend(net for pin, net in design.inputs[flop["instance"]] if pin == "D")
                macros_hit = [name for name, instance in instances.items()
                              if instance["kind"] == "macro" and re.fullmatch(pattern, name)]
                for name in macros_hit:
                    clocks = cells[instances[name]["cell"]]["clocks"]
                    end_nets.extend(net for pin, net in design.inputs[name] if pin.split("[")[0] not in clocks)
                if not ends and not macros_hit:
                    raise Failure(f"{label}: no register or macro matches {pattern}")
            cone = design.forward_cone([flop["net"] for flop in starts]) & design.backward_cone(end_nets)
            if not cone:
                raise Failure(f"{label}: no cell between its operand and result registers")
            nets = []
            shared = 0
            for name in sorted(cone):
                for net in design.outputs[name]:
                    if net in claimed:
                        shared += 1
                        continue
                    claimed[net] = label
                    nets.append({"net": net, "cell": name, "type": instances[name]["cell"]})
            qualifier = []
            for term in layer["qualifier"]:
                candidates = [flop for flop in flops if flop["base"] == term]
                if len(candidates) != 1:
                    raise Failure(f"{label}: qualifier {term} matches {len(candidates)} flops")
                qualifier.append(candidates[0])
            ports = {flop["port"] for flop in starts}
            if len(ports) != 1:
                raise Failure(f"{label}: operand registers on more than one clock")
            trees.append({"tree": tree["tree"], "layer": number, "unit": tree["tree"].split(".")[0].split()[0],
                          "cells": len(cone), "nets": nets, "shared": shared, "lead": layer["lead"],
                          "qualifier": [{"register": flop["base"], "net": flop["net"],
                                         "inverted": flop["inverted_output"]} for flop in qualifier],
                          "operands": sorted({flop["register"] for flop in starts}), "port": ports.pop()})
            progress(f"{label}: {len(starts)} operand flops, {len(cone)} cells, {len(nets)} nets, "
                     f"qualifier {' & '.join(flop['base'] for flop in qualifier)}, lead {layer['lead']}")
    return {"netlist": str(args.netlist), "groups": groups, "macros": macros, "gates": gates, "trees": trees}


# Monitor source
def write_monitor(layout, path, bench_top, dut):
    scope = f"{bench_top}.{dut}"
    lines = []
    add = lines.append

    def net(name):
        return sv_net(scope, name)

    def concat(nets):
        body = ",\n      ".join(net(item) for item in reversed(nets))
        return "{\n      " + body + "}"

    ports = sorted({group["port"] for group in layout["groups"]} | {macro["port"] for macro in layout["macros"]}
                   | {tree["port"] for tree in layout["trees"]})
    add("// Cycle monitor of the full-load window, written by scripts/power_monitor.py; do not edit")
    add("`timescale 1ns/1ps")
    add("module power_monitor;")
    add("")
    add("  longint from_ps;")
    add("  longint to_ps;")
    add("  real from_ns;")
    add("  real to_ns;")
    add("  initial begin")
    add("    if (!$value$plusargs(\"power_from_ps=%d\", from_ps) || !$value$plusargs(\"power_to_ps=%d\", to_ps))")
    add("      $fatal(1, \"power monitor: +power_from_ps and +power_to_ps are needed\");")
    add("    from_ns = from_ps / 1000.0;")
    add("    to_ns = to_ps / 1000.0;")
    add("    $display(\"power monitor: window %0.3f to %0.3f ns\", from_ns, to_ns);")
    add("    #(to_ns);")
    add("    report();")
    add("  end")
    add("")
    add("  // Samples stop just before the window's end, so the report at that time has them all")
    add("  function automatic bit inside_window();")
    add("    return $realtime >= from_ns && $realtime < to_ns;")
    add("  endfunction")
    add("")

    gates = sorted(layout["gates"], key=lambda name: (layout["gates"][name]["depth"], name))
    for port in ports:
        tag = re.sub(r"\W", "_", port)
        port_groups = [group for group in layout["groups"] if group["port"] == port]
        port_macros = [(index, macro) for index, macro in enumerate(layout["macros"]) if macro["port"] == port]
        port_trees = [(index, tree) for index, tree in enumerate(layout["trees"]) if tree["port"] == port]
        port_gates = [name for name in gates if layout["gates"][name]["port"] == port]
        add(f"  // Samples on the falling edge of {port}")
        add(f"  longint {tag}_cycles;")
        add(f"  bit {tag}_started;")
        for gate_index, name in enumerate(port_gates):
            add(f"  bit {tag}_enable_{gate_index};")
            add(f"  bit {tag}_enable_previous_{gate_index};")
            add(f"  longint {tag}_enable_x_{gate_index};")
        for group_index, group in enumerate(port_groups):
            width = group["width"]
            prefix = f"{tag}_group_{group_index}"
            add(f"  logic [{width - 1}:0] {prefix}_now;")
            add(f"  bit [{width - 1}:0] {prefix}_previous;")
            add(f"  bit [{width - 1}:0] {prefix}_change;")
            add(f"  longint {prefix}_loads, {prefix}_unchanged, {prefix}_changed_bits, {prefix}_stray, {prefix}_x;")
            for level in ("units", "registers"):
                count = len(group[level])
                add(f"  longint {prefix}_{level}_unchanged [{count}];")
                add(f"  longint {prefix}_{level}_changed_bits [{count}];")
        for index, macro in port_macros:
            add(f"  longint macro_{index}_edges, macro_{index}_cycles, macro_{index}_reads, "
                f"macro_{index}_writes, macro_{index}_accesses, macro_{index}_x;")
        for index, tree in port_trees:
            width = len(tree["nets"])
            prefix = f"tree_{index}"
            add(f"  logic [{width - 1}:0] {prefix}_now;")
            add(f"  bit [{width - 1}:0] {prefix}_previous;")
            add(f"  bit [{width - 1}:0] {prefix}_toggle [{max(0, tree['lead']) + 1}];")
            add(f"  bit [{width - 1}:0] {prefix}_carry, {prefix}_next;")
            add(f"  bit [{width - 1}:0] {prefix}_unused_count [17];")
            add(f"  longint {prefix}_used_cycles, {prefix}_unused_cycles, {prefix}_used_toggles, "
                f"{prefix}_unused_toggles, {prefix}_used_x, {prefix}_unused_x, {prefix}_qualifier_x;")
            lag = max(0, -tree["lead"])
            add(f"  logic {prefix}_qualifier;")
            add(f"  logic {prefix}_qualifier_history [{lag + 1}];")
        add("")

        # Macro clock edges
        for index, macro in port_macros:
            add(f"  always @(posedge {net(macro['net'])}) if (inside_window()) macro_{index}_edges++;")
        add("")

        add(f"  always @(negedge {net(port)}) begin")
        add("    if (inside_window()) begin")
        add(f"      {tag}_cycles++;")
        # Gate enables, latched while the clock is low
        for gate_index, name in enumerate(port_gates):
            gate = layout["gates"][name]
            add(f"      {tag}_enable_previous_{gate_index} = {tag}_enable_{gate_index};")
            add(f"      if ($isunknown({net(gate['enable'])} | {net(gate['test'])})) {tag}_enable_x_{gate_index}++;")
            opens = f"({net(gate['enable'])} | {net(gate['test'])}) === 1'b1"
            if gate["parent"] is not None:
                opens += f" && {tag}_enable_{port_gates.index(gate['parent'])}"
            add(f"      {tag}_enable_{gate_index} = {opens};")
        # Register groups
        for group_index, group in enumerate(port_groups):
            prefix = f"{tag}_group_{group_index}"
            if group["gate"] is None:
                enable = "1'b1"
            else:
                enable = f"{tag}_enable_previous_{port_gates.index(group['gate'])}"
            add(f"      {prefix}_now = {concat(group['nets'])};")
            add(f"      {prefix}_x += $countbits({prefix}_now, 1'bx, 1'bz);")
            add(f"      {prefix}_change = {prefix}_now ^ {prefix}_previous;")
            add(f"      {prefix}_previous = {prefix}_now;")
            add(f"      if ({tag}_started && {enable}) begin")
            add(f"        {prefix}_loads++;")
            add(f"        if ({prefix}_change == '0) {prefix}_unchanged++;")
            add(f"        {prefix}_changed_bits += $countones({prefix}_change);")
            for level in ("units", "registers"):
                for item_index, item in enumerate(group[level]):
                    part = f"{prefix}_change[{item['high']}:{item['low']}]"
                    add(f"        if ({part} == '0) {prefix}_{level}_unchanged[{item_index}]++; "
                        f"else {prefix}_{level}_changed_bits[{item_index}] += $countones({part});")
            add(f"      end else if ({tag}_started && {prefix}_change != '0) {prefix}_stray++;")
        # Macro accesses, applied at the next rising edge
        for index, macro in port_macros:
            if macro["gate"] is None:
                runs = "1'b1"
            else:
                runs = f"{tag}_enable_{port_gates.index(macro['gate'])}"
            enables = macro["enables"]
            add(f"      if ({runs}) begin")
            add(f"        macro_{index}_cycles++;")
            if "chip" in enables:
                chip, write = net(enables["chip"]), net(enables["write"])
                add(f"        if ($isunknown({chip}) || ({chip} === 1'b1 && $isunknown({write}))) macro_{index}_x++;")
                add(f"        if ({chip} === 1'b1 && {write} === 1'b0) macro_{index}_reads++;")
                add(f"        if ({chip} === 1'b1 && {write} === 1'b1) macro_{index}_writes++;")
                add(f"        if ({chip} === 1'b1) macro_{index}_accesses++;")
            else:
                read, write = net(enables["read"]), net(enables["write"])
                add(f"        if ($isunknown({read}) || $isunknown({write})) macro_{index}_x++;")
                add(f"        if ({read} === 1'b1) macro_{index}_reads++;")
                add(f"        if ({write} === 1'b1) macro_{index}_writes++;")
                add(f"        if ({read} === 1'b1 || {write} === 1'b1) macro_{index}_accesses++;")
            add("      end")
        # Trees: toggles between samples, classified by the qualifier `lead` samples later
        # A net that glitches within a cycle and settles back counts no toggle.
        for index, tree in port_trees:
            prefix = f"tree_{index}"
            lead = max(0, tree["lead"])
            lag = max(0, -tree["lead"])
            terms = [("~" if term["inverted"] else "") + net(term["net"]) for term in tree["qualifier"]]
            for step in range(lag, 0, -1):
                add(f"      {prefix}_qualifier_history[{step}] = {prefix}_qualifier_history[{step - 1}];")
            add(f"      {prefix}_qualifier_history[0] = {' & '.join(terms)};")
            add(f"      {prefix}_qualifier = {prefix}_qualifier_history[{lag}];")
            add(f"      if ({tag}_cycles >= {2 + lead + lag} && $isunknown({prefix}_qualifier)) {prefix}_qualifier_x++;")
            add(f"      {prefix}_now = {concat([item['net'] for item in tree['nets']])};")
            for step in range(lead, 0, -1):
                add(f"      {prefix}_toggle[{step}] = {prefix}_toggle[{step - 1}];")
            add(f"      {prefix}_toggle[0] = {prefix}_now ^ {prefix}_previous;")
            add(f"      {prefix}_previous = {prefix}_now;")
            add(f"      if ({tag}_cycles >= {2 + lead + lag}) begin")
            add(f"        if ({prefix}_qualifier === 1'b1) begin")
            add(f"          {prefix}_used_cycles++;")
            add(f"          {prefix}_used_toggles += $countones({prefix}_toggle[{lead}]);")
            add(f"          {prefix}_used_x += $countbits({prefix}_now, 1'bx, 1'bz);")
            add("        end else begin")
            add(f"          {prefix}_unused_cycles++;")
            add(f"          {prefix}_unused_toggles += $countones({prefix}_toggle[{lead}]);")
            add(f"          {prefix}_unused_x += $countbits({prefix}_now, 1'bx, 1'bz);")
            add(f"          {prefix}_carry = {prefix}_toggle[{lead}];")
            add("          for (int slice = 0; slice < 17; slice++) begin")
            add(f"            {prefix}_next = {prefix}_unused_count[slice] & {prefix}_carry;")
            add(f"            {prefix}_unused_count[slice] ^= {prefix}_carry;")
            add(f"            {prefix}_carry = {prefix}_next;")
            add("          end")
            add("        end")
            add("      end")
        add(f"      {tag}_started = 1'b1;")
        add("    end")
        add("  end")
        add("")

    # Counts at the end of the window, since the run stops there
    add("  task automatic report();")
    add("    $display(\"power monitor: window closed at %0.3f ns\", $realtime);")
    for port in ports:
        tag = re.sub(r"\W", "_", port)
        add(f"    $display(\"MONITOR clock {port} %0d\", {tag}_cycles);")
        port_gates = [name for name in gates if layout["gates"][name]["port"] == port]
        for gate_index, name in enumerate(port_gates):
            add(f"    $display(\"MONITOR gate_x {name} %0d\", {tag}_enable_x_{gate_index});")
        port_groups = [group for group in layout["groups"] if group["port"] == port]
        for group_index, group in enumerate(port_groups):
            prefix = f"{tag}_group_{group_index}"
            key = layout["groups"].index(group)
            add(f"    $display(\"MONITOR group {key} %0d %0d %0d %0d %0d\", {prefix}_loads, {prefix}_unchanged, "
                f"{prefix}_changed_bits, {prefix}_stray, {prefix}_x);")
            for level in ("units", "registers"):
                add(f"    for (int item = 0; item < {len(group[level])}; item++)")
                add(f"      $display(\"MONITOR {level} {key} %0d %0d %0d\", item, {prefix}_{level}_unchanged[item], "
                    f"{prefix}_{level}_changed_bits[item]);")
    for index, macro in enumerate(layout["macros"]):
        add(f"    $display(\"MONITOR macro {index} %0d %0d %0d %0d %0d %0d\", macro_{index}_edges, macro_{index}_cycles, "
            f"macro_{index}_reads, macro_{index}_writes, macro_{index}_accesses, macro_{index}_x);")
    for index, tree in enumerate(layout["trees"]):
        prefix = f"tree_{index}"
        add(f"    $display(\"MONITOR tree {index} %0d %0d %0d %0d %0d %0d %0d\", {prefix}_used_cycles, "
            f"{prefix}_unused_cycles, {prefix}_used_toggles, {prefix}_unused_toggles, {prefix}_used_x, "
            f"{prefix}_unused_x, {prefix}_qualifier_x);")
        add(f"    for (int bit_index = 0; bit_index < {len(tree['nets'])}; bit_index++) begin")
        add("      int count;")
        add("      count = 0;")
        add("      for (int slice = 0; slice < 17; slice++)")
        add(f"        count += int'({prefix}_unused_count[slice][bit_index]) << slice;")
        add(f"      if (count > 0) $display(\"MONITOR net {index} %0d %0d\", bit_index, count);")
        add("    end")
    add("  endtask")
    add("")
    add("endmodule")
    add("")
    add(f"bind {bench_top} power_monitor power_counts();")
    Path(path).write_text("\n".join(lines) + "\n")


def generate(args):
    layout = build(args)
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    write_monitor(layout, output / "power_monitor.sv", args.bench_top, args.dut)
    (output / "power_monitor.json").write_text(json.dumps(layout, indent=1))
    progress(f"wrote {output / 'power_monitor.sv'} and {output / 'power_monitor.json'}")


# Tables from the monitor's counts
def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    progress(f"wrote {path}, {len(rows)} rows")


def share(part, whole):
    return f"{part / whole:.4f}" if whole else "-"


def tables(args):
    layout_path, log_path = Path(args.layout), Path(args.log)
    for path in (layout_path, log_path):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    layout = json.loads(layout_path.read_text())
    counts = defaultdict(dict)
    nets = defaultdict(dict)
    for line in log_path.read_text(errors="replace").splitlines():
        if not line.startswith("MONITOR "):
            continue
        fields = line.split()
        kind = fields[1]
        try:
            if kind == "clock":
                counts["clock"][fields[2]] = int(fields[3])
            elif kind == "gate_x":
                counts["gate_x"][fields[2]] = int(fields[3])
            elif kind in ("group", "macro", "tree"):
                counts[kind][int(fields[2])] = [int(value) for value in fields[3:]]
            elif kind in ("units", "registers"):
                counts[kind][(int(fields[2]), int(fields[3]))] = [int(value) for value in fields[4:]]
            elif kind == "net":
                nets[int(fields[2])][int(fields[3])] = int(fields[4])
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise Failure(f"{log_path}: unparsed monitor line: {line}")
    if not counts["clock"]:
        raise Failure(f"{log_path} holds no monitor counts, so the run ended before the window closed")

    # Cycles and control nets
    for port, cycles in counts["clock"].items():
        progress(f"{port}: {cycles} cycles sampled in the window")
    for port in {group["port"] for group in layout["groups"]}:
        if counts["clock"].get(port, 0) == 0:
            raise Failure(f"no cycle of {port} was counted in the window; is the window inside the run?")
    for name in layout["gates"]:
        if name not in counts["gate_x"]:
            raise Failure(f"no count of the enable of {name}")
        if counts["gate_x"][name]:
            raise Failure(f"the enable of {name} was X in {counts['gate_x'][name]} samples of the window")

    # Macro access
    rows = []
    for index, macro in enumerate(layout["macros"]):
        if index not in counts["macro"]:
            raise Failure(f"no count of {macro['macro']}/{macro['pin']}")
        edges, cycles, reads, writes, accesses, unknown = counts["macro"][index]
        window = counts["clock"][macro["port"]]
        if unknown:
            raise Failure(f"the enables of {macro['macro']} were X in {unknown} clocked cycles")
        if abs(edges - cycles) > 2:
            raise Failure(f"{macro['macro']}/{macro['pin']}: {edges} clock edges, but its gate let {cycles} through")
        served = {"either": accesses, "read": reads, "write": writes}[macro["serves"]]
        rows.append([macro["macro"], macro["cell"], macro["pin"], macro["gate"] or macro["port"], window, edges,
                     share(edges, window), reads, writes, accesses, macro["serves"], served, share(served, edges),
                     edges - served])
    write_table(Path(args.output) / "macro_access.tsv",
                ["macro", "cell", "pin", "clock", "window_cycles", "clock_edges", "clock_share", "read_cycles",
                 "write_cycles", "access_cycles", "pin_serves", "served_cycles", "access_share", "idle_edges"], rows)

    # Register groups
    rows = []
    x_groups = []
    for index, group in enumerate(layout["groups"]):
        if index not in counts["group"]:
            raise Failure(f"no count of register group {group['group']}")
        loads, unchanged, changed_bits, stray, unknown = counts["group"][index]
        window = counts["clock"][group["port"]]
        if stray:
            raise Failure(f"register group {group['group']} changed in {stray} cycles without a clock edge")
        if unknown:
            x_groups.append(f"{group['group']} {unknown}")
        width = group["width"]
        rows.append(["gate" if group["gate"] else "free", group["group"], "all", width, window, loads,
                     share(loads, window), unchanged, share(unchanged, loads), width * loads - changed_bits,
                     share(width * loads - changed_bits, width * loads), unknown])
        for level in ("units", "registers"):
            for item_index, item in enumerate(group[level]):
                key = (index, item_index)
                if key not in counts[level]:
                    raise Failure(f"no count of {item['name']} in register group {group['group']}")
                item_unchanged, item_changed = counts[level][key]
                item_width = item["high"] - item["low"] + 1
                kept = item_width * loads - item_changed
                rows.append([level[:-1], group["group"], item["name"], item_width, window, loads, share(loads, window),
                             item_unchanged, share(item_unchanged, loads), kept, share(kept, item_width * loads), "-"])
    write_table(Path(args.output) / "register_groups.tsv",
                ["level", "group", "part", "flops", "window_cycles", "load_cycles", "load_share", "unchanged_loads",
                 "unchanged_share", "kept_bit_loads", "kept_bit_share", "x_bit_samples"], rows)
    if x_groups:
        progress("X bit samples in register groups (read data of macros outside reads): " + ", ".join(x_groups))

    # Switching on unused inputs
    rows = []
    top = []
    for index, tree in enumerate(layout["trees"]):
        if index not in counts["tree"]:
            raise Failure(f"no count of {tree['tree']} layer {tree['layer']}")
        used_cycles, unused_cycles, used_toggles, unused_toggles, used_x, unused_x, qualifier_x = counts["tree"][index]
        label = f"{tree['tree']} layer {tree['layer']}"
        if qualifier_x:
            raise Failure(f"{label}: its qualifier was X in {qualifier_x} samples")
        if used_cycles + unused_cycles == 0:
            raise Failure(f"{label}: no cycle counted")
        width = len(tree["nets"])
        net_counts = nets.get(index, {})
        if sum(net_counts.values()) != unused_toggles:
            raise Failure(f"{label}: the per-net counts add up to {sum(net_counts.values())}, not {unused_toggles}")
        rows.append([tree["tree"], tree["layer"], " ".join(tree["operands"]),
                     " & ".join(term["register"] for term in tree["qualifier"]), tree["lead"], tree["cells"], width,
                     used_cycles, unused_cycles, used_toggles, unused_toggles,
                     f"{used_toggles / max(used_cycles, 1) / width:.4f}", f"{unused_toggles / max(unused_cycles, 1) / width:.4f}",
                     share(unused_toggles, used_toggles + unused_toggles), used_x, unused_x])
        for bit_index, count in net_counts.items():
            item = tree["nets"][bit_index]
            top.append((count, item["net"], item["cell"], item["type"], label, unused_cycles))
    # Sum the layers of each tree
    totals = {}
    for row in rows:
        total = totals.setdefault(row[0], [row[0], "all", "-", "-", "-", 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0])
        for column in (5, 6, 9, 10, 14, 15):
            total[column] += row[column]
        for column in (7, 8):
            total[column] = max(total[column], row[column])
    for total in totals.values():
        net_cycles_used = sum(row[6] * row[7] for row in rows if row[0] == total[0])
        net_cycles_unused = sum(row[6] * row[8] for row in rows if row[0] == total[0])
        total[11] = f"{total[9] / max(net_cycles_used, 1):.4f}"
        total[12] = f"{total[10] / max(net_cycles_unused, 1):.4f}"
        total[13] = share(total[10], total[9] + total[10])
        rows.append(total)
        if total[14] or total[15]:
            progress(f"{total[0]}: X in {total[14]} bit samples of used cycles and {total[15]} of unused ones")
    write_table(Path(args.output) / "idle_switching.tsv",
                ["tree", "layer", "operands", "qualifier", "lead", "cells", "nets", "used_cycles", "unused_cycles",
                 "used_toggles", "unused_toggles", "used_rate", "unused_rate", "unused_toggle_share",
                 "used_x_bit_samples", "unused_x_bit_samples"], rows)
    write_table(Path(args.output) / "tree_cells.tsv", ["tree", "layer", "instance", "cell"],
                [[tree["tree"], tree["layer"], entry["cell"], entry["type"]]
                 for tree in layout["trees"] for entry in tree["nets"]])
    top.sort(key=lambda item: (-item[0], item[1]))
    write_table(Path(args.output) / "idle_nets.tsv",
                ["net", "driver", "cell", "tree", "unused_toggles", "unused_cycles", "unused_rate"],
                [[net, cell, kind, label, count, cycles, share(count, cycles)]
                 for count, net, cell, kind, label, cycles in top if count])
    write_table(Path(args.output) / "idle_top_nets.tsv",
                ["rank", "net", "driver", "cell", "tree", "unused_toggles", "unused_cycles", "unused_rate"],
                [[rank, net, cell, kind, label, count, cycles, share(count, cycles)]
                 for rank, (count, net, cell, kind, label, cycles) in enumerate(top[:args.top], 1)])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("generate", help="write the monitor of a netlist")
    command.add_argument("netlist")
    command.add_argument("output", help="folder of the monitor and its layout")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--bench-top", default="replica_subtractor_tb")
    command.add_argument("--dut", default="dut")
    command = commands.add_parser("tables", help="turn the monitor's counts into tables")
    command.add_argument("layout", help="power_monitor.json")
    command.add_argument("log", help="the gate-level workload log")
    command.add_argument("output", help="folder of the tables")
    command.add_argument("--top", type=int, default=20, help="nets listed by unused toggles")
    arguments = parser.parse_args()
    try:
        if arguments.command == "generate":
            generate(arguments)
        else:
            tables(arguments)
    except Failure as failure:
        print(f"power monitor: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
