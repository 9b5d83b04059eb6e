#!/usr/bin/env python3
# =============================================================================
# mask_moved_cell.py  Revision B layouts with a moved cell, and metal only
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from mask_layers import read_kit_layers

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")

parser = argparse.ArgumentParser(description="Revision B layouts for the mask layer check")
parser.add_argument("revision_a", help="GDS of revision A")
parser.add_argument("top", help="top cell")
parser.add_argument("output", help="directory for moved_cell.gds and metal_only.gds")
parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout"),
                    help="directory of the kit's asap7.lyp and asap7.lyt")
arguments = parser.parse_args()

names  = read_kit_layers(arguments.kit)
layout = db.Layout()
layout.read(arguments.revision_a)
top    = layout.cell(arguments.top)
die    = top.bbox()
centre = die.center()

# -----------------------------------------------------------------------------
# Moved logic cell
# -----------------------------------------------------------------------------
# The logic cell nearest the die centre is moved one placement site (54 nm)
# to the right. Fillers, decaps and taps are passed over.
logic_cells = {cell.cell_index() for cell in layout.each_cell()
               if re.search(r"_ASAP7_75t_(R|L|SL)$", cell.name) and not cell.name.startswith(PHYSICAL)}
logic       = [instance for instance in top.each_inst() if instance.cell_index in logic_cells]
if not logic:
    sys.exit(f"no logic cell in {arguments.top}")
moved = min(logic, key=lambda instance: instance.bbox().center().sq_distance(centre))
site  = int(round(0.054 / layout.dbu))

corner = moved.bbox().p1.to_dtype(layout.dbu)
print(f"Moved {moved.cell.name} at ({corner.x:.3f}, {corner.y:.3f}) um by {site * layout.dbu:.3f} um")
placement = moved.trans
moved.transform(db.Trans(site, 0))
os.makedirs(arguments.output, exist_ok=True)
layout.write(os.path.join(arguments.output, "moved_cell.gds"))
moved.trans = placement

# -----------------------------------------------------------------------------
# Added M3 shape
# -----------------------------------------------------------------------------
# One 72 nm by 1 um M3 box goes at the first free place on a 2 um grid inside
# the die, checked against every M3 datatype.
m3_keys = [key for key, name in names.items() if name.split(".")[0] == "M3"]
m3      = layout.layer(*next(key for key in m3_keys if names[key] == "M3"))
width   = int(round(0.072 / layout.dbu))
length  = int(round(1.0 / layout.dbu))
step    = int(round(2.0 / layout.dbu))


def is_free(box):
    for key in m3_keys:
        index = layout.find_layer(*key)
        if index is not None and not db.RecursiveShapeIterator(layout, top, index, box, False).at_end():
            return False
    return True


candidates = (db.Box(x, y, x + width, y + length)
              for y in range(die.bottom + step, die.top - step, step)
              for x in range(die.left + step, die.right - step, step))
added = next((box for box in candidates if is_free(box)), None)
if added is None:
    sys.exit("no free place for the M3 box")

shape = added.to_dtype(layout.dbu)
print(f"Added M3 box from ({shape.left:.3f}, {shape.bottom:.3f}) to ({shape.right:.3f}, {shape.top:.3f}) um")
top.shapes(m3).insert(added)
layout.write(os.path.join(arguments.output, "metal_only.gds"))
