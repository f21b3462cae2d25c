#!/usr/bin/env python3
"""Scan chains of the routed netlist"""

import argparse
import collections
import pathlib
import re
import sys

NAME = "scan_chains"

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((\s*\..*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(" + IDENTIFIER + r"(?:\s*\[\s*\d+\s*\])?)\s*=\s*(" + IDENTIFIER + r"(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-FxXzZ]+)\s*;", re.M)


def fail(reason):
    print(f"CHECK {NAME} FAIL: {reason}")
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def read_netlist(path, top):
    text = path.read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)

    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net}
        instances[net_name(name)] = (cell, pins)
    assigns = [(net_name(target), net_name(source)) for target, source in ASSIGN.findall(body)]
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path, help="testbench parameters (SystemVerilog include)")
    parser.add_argument("--top", default="replica_subtractor")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--max-length", type=int, default=0)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"no netlist at {arguments.netlist}")
    print(f"{NAME}: reading {arguments.netlist}")
    instances, assigns = read_netlist(arguments.netlist, arguments.top)
    if not instances:
        fail(f"{arguments.netlist} has no cell instances in {arguments.top}")

    # Index the loads that a chain can pass through
    # Every step is (kind, instance or port, inverts): a scan input, a buffer
    # or inverter input, an assign, or a scan output port.
    steps = collections.defaultdict(list)
    scan_flops = []
    tie_low = {pins["L"]: name for name, (cell, pins) in instances.items() if cell.startswith("TIELO") and "L" in pins}
    spare_flops = 0
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell) and name.startswith("spare_c"):
            # Spare flops stay off the chains, with their data and scan pins tied low in their own cluster
            cluster = name.split("_")[1]
            for pin in ("D", "SE", "SI"):
                if not tie_low.get(pins.get(pin), "").startswith(f"spare_{cluster}_tie_"):
                    fail(f"spare flop {name} has {pin} on {pins.get(pin, 'no net')}, not on a tie of its cluster")
            if pins.get("QN") or pins.get("Q"):
                fail(f"spare flop {name} drives {pins.get('QN') or pins.get('Q')}")
            spare_flops += 1
            continue
        if SCAN_FLOP.match(cell):
            scan_flops.append(name)
            if "SI" in pins:
                steps[pins["SI"]].append(("flop", name, False))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins:
                steps[pins["A"]].append(("cell", name, bool(INVERTER.match(cell))))
    for target, source in assigns:
        steps[source].append(("assign", target, False))
    print(f"{NAME}: {len(instances)} cells, {len(scan_flops)} scan flops, {spare_flops} spare flops held off the chains")

    def flop_output(name):
        cell, pins = instances[name]
        if "QN" in pins:
            return pins["QN"], True
        if "Q" in pins:
            return pins["Q"], False
        return None, False

    # Follow a net through buffers, inverters and assigns to the next scan input or scan output
    def next_links(net):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("port", current, inverted))
            for kind, target, inverts in steps.get(current, []):
                if kind == "flop":
                    found.append(("flop", target, inverted))
                elif kind == "cell":
                    output = instances[target][1].get("Y")
                    if output:
                        pending.append((output, inverted ^ inverts))
                else:
                    pending.append((target, inverted))
        return found

    # Walk each chain from its scan input
    chains = []
    on_chain = set()
    for index in range(arguments.chains):
        start = f"scan_in[{index}]"
        members = []
        inverted = False
        net = start
        while True:
            links = next_links(net)
            if len(links) == 0:
                where = f"flop {members[-1]}" if members else start
                fail(f"chain {index} is broken after {where}: its output reaches no scan input and no scan_out")
            if len(links) > 1:
                targets = ", ".join(target for _, target, _ in links[:4])
                fail(f"chain {index} forks after {members[-1] if members else start} into {targets}")
            kind, target, link_inverted = links[0]
            inverted ^= link_inverted
            if kind == "port":
                if target != f"scan_out[{index}]":
                    fail(f"chain {index} from {start} ends at {target}")
                break
            if target in on_chain:
                fail(f"chain {index} reaches {target} a second time")
            on_chain.add(target)
            members.append(target)
            net, flop_inverts = flop_output(target)
            if net is None:
                fail(f"scan flop {target} has no output connected")
            inverted ^= flop_inverts
        if not members:
            fail(f"chain {index} holds no scan flop")
        print(f"{NAME}: chain {index}: {len(members)} flops, {members[0]} to {members[-1]}, {'inverting' if inverted else 'not inverting'}")
        chains.append((len(members), inverted))

    # Every scan flop must sit on exactly one chain
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        fail(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
    # Hold the seven clk chains to their balanced length, or to --max-length where given
    clk_lengths = [length for length, _ in chains[:7]]
    balanced = -(-sum(clk_lengths) // len(clk_lengths))
    limit = arguments.max_length or balanced
    longest = max(clk_lengths)
    if longest > limit:
        fail(f"the longest clk chain has {longest} flops, above {limit}")

    # Write the testbench parameters
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(
        f"// Scan chains of {arguments.netlist.name}\n"
        f"// Generated by scripts/scan_chains.py; do not edit.\n"
        f"localparam int CHAIN_COUNT = {arguments.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n"
        f"localparam int LONGEST_CHAIN = {longest};\n"
    )
    print(f"{NAME}: wrote {arguments.output}")
    print(f"CHECK {NAME} PASS")


if __name__ == "__main__":
    main()
