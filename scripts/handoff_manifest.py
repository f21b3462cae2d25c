#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import sys
from pathlib import Path

# Purpose of each file, by the end of its name
PURPOSES = (
    (".odb", "Routed database, as the layout tool writes it (the DEF holds the same layout)"),
    (".gds", "Layout in GDS, with the kit's cells and the SRAMs merged"),
    (".def", "Routed layout in DEF, with the supply straps as special nets"),
    (".v", "Final netlist with the scan chains stitched, without fill and tap cells"),
    (".lef", "Abstract: outline, signal pins, VDD and VSS on the M9 straps, M1 to M9 obstructed"),
    ("_slow.lib", "Timing view at SS (0.63 V, 100 C), functional mode, without derates on its delay arcs"),
    ("_fast.lib", "Timing view at FF (0.77 V, 0 C), functional mode, without derates on its delay arcs"),
    ("_shift_slow.lib", "Timing view at SS (0.63 V, 100 C), scan shift mode, without derates on its delay arcs"),
    ("_shift_fast.lib", "Timing view at FF (0.77 V, 0 C), scan shift mode, without derates on its delay arcs"),
    ("_slow.spef", "Parasitics of the routed block for SS"),
    ("_fast.spef", "Parasitics of the routed block for FF, equal to SS because the kit has one set of rules"),
    ("_func_slow.sdc", "Functional mode constraints, port budgets resolved at SS"),
    ("_func_fast.sdc", "Functional mode constraints, port budgets resolved at FF"),
    ("_shift_slow.sdc", "Scan shift mode constraints, port budgets resolved at SS"),
    ("_shift_fast.sdc", "Scan shift mode constraints, port budgets resolved at FF"),
    ("power.txt", "Full-load and idle power with their basis"),
    ("spares.txt", "Spare cells with master and place, and the decaps' count, area and capacitance"),
    ("masks.rst", "GDS layers that differ from the released GDS of the same configuration: the new masks"),
)
MANIFEST = "MANIFEST.txt"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    lines = [f"commit {arguments.commit}", f"run {arguments.run}", ""]
    for path in sorted(folder.iterdir()):
        if path.name == MANIFEST:
            continue
        purpose = next((text for ending, text in sorted(PURPOSES, key=lambda item: -len(item[0]))
                        if path.name.endswith(ending)), None)
        if purpose is None:
            print(f"handoff manifest: FAIL {path.name} has no stated purpose")
            sys.exit(1)
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.name}  {purpose}")
        print(f"handoff manifest: {path.name}")
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(lines) - 3} files in {folder / MANIFEST}")


if __name__ == "__main__":
    main()
