#!/usr/bin/env python3
"""Write the bad inputs of the mask checks into a folder.

released.gds and changed.gds hold one top cell, masks_case, with a box on M2 that moves and a box on the
gate layer (7/0) that is added in the changed file: a difference below the first metal. record.txt gives
masks_case a DEF and a GDS sum that released.def and released.gds do not have.
"""
import os
import sys

import klayout.db as db


def write(path, gate):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("masks_case")
    top.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 1000 + 100 * gate, 72))
    if gate:
        top.shapes(layout.layer(7, 0)).insert(db.Box(0, 0, 20, 540))
    layout.write(path)


folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
write(os.path.join(folder, "released.gds"), 0)
write(os.path.join(folder, "changed.gds"), 1)
with open(os.path.join(folder, "released.def"), "w") as handle:
    handle.write("VERSION 5.8 ;\nDESIGN masks_case ;\nEND DESIGN\n")
with open(os.path.join(folder, "record.txt"), "w") as handle:
    handle.write("masks_case def %s\nmasks_case gds %s\n" % ("0" * 64, "0" * 64))
