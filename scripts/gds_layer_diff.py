#!/usr/bin/env python3
"""Layers that differ between two GDS files of one block: the masks that a change makes new.

Each layer and datatype of either file is flattened from the top cell and the two are XORed. The layers
that differ are listed by the kit's names, from its layer properties. A metal-only change may differ on
the metals and vias from M1 up; a difference on any other layer fails, and so does a top cell that is
missing or named differently.

    gds_layer_diff.py RELEASED.gds CHANGED.gds --top NAME [--table OUT.rst]
"""
import argparse
import os
import re
import sys

import klayout.db as db

# Metals and vias from the first metal up, by GDS layer number
METAL_LAYERS = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
                55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9"}


def layer_names():
    """Names of the kit's layers, from its KLayout layer properties."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    with open(path) as handle:
        text = handle.read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            label = re.match(r"\s*\d+\s*/\s*\d+\s+(\S+)\s+(\S+)", name)
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(label.groups()) if label else name.strip()
    return names


def flat_region(layout, top, info, store):
    index = layout.find_layer(info)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("--top", required=True)
    parser.add_argument("--table")
    args = parser.parse_args()

    layouts = []
    for path in (args.released, args.changed):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell(args.top)
        if top is None:
            print("masks: FAIL %s has no top cell %s" % (path, args.top))
            return 1
        layouts.append((layout, top))

    infos = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos.add((info.layer, info.datatype))
    names = layer_names()
    store = db.DeepShapeStore()
    store.threads = 4

    rows = []
    failed = 0
    for layer, datatype in sorted(infos):
        info = db.LayerInfo(layer, datatype)
        first = flat_region(layouts[0][0], layouts[0][1], info, store)
        second = flat_region(layouts[1][0], layouts[1][1], info, store)
        difference = first ^ second
        if difference.is_empty():
            continue
        area = difference.area() * layouts[0][0].dbu ** 2
        name = names.get((layer, datatype), "unnamed")
        metal = layer in METAL_LAYERS
        if not metal:
            failed += 1
        rows.append((layer, datatype, name, difference.count(), area, metal))
        print("masks: %s%d/%d %s: %d polygons, %.3f um2 differ" % (
            "" if metal else "FAIL not a metal or via from M1 up: ", layer, datatype, name,
            difference.count(), area))

    if args.table:
        with open(args.table, "w") as handle:
            handle.write("=========  ==============  ========  ===========\n")
            handle.write("GDS layer  Name            Polygons  Area (um²)\n")
            handle.write("=========  ==============  ========  ===========\n")
            for layer, datatype, name, count, area, _ in rows:
                handle.write("%-9s  %-14s  %8d  %11.3f\n" % ("%d/%d" % (layer, datatype), name, count, area))
            handle.write("=========  ==============  ========  ===========\n")
    stack = list(METAL_LAYERS.values())
    masks = sorted({METAL_LAYERS[row[0]] for row in rows if row[5]}, key=stack.index)
    print("masks: %d layers differ; new masks: %s" % (len(rows), ", ".join(masks) if masks else "none"))
    if failed:
        print("masks: FAIL %d layers below the first metal or outside the metal stack differ" % failed)
        return 1
    print("masks: PASS no layer below the first metal differs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
