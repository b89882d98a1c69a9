#!/usr/bin/env python3
"""Write a small GDS for the strict antenna check's self-test: one sg13g2_inv_1 of the kit, and with --bad a Metal1
wire of 300 x 1 um on its input, whose ratio to the gate area is far over the limit of 200.

usage: antenna_case_gds.py [--bad] OUT.gds"""
import os
import re
import sys

import klayout.db as db

args = [arg for arg in sys.argv[1:] if arg != "--bad"]
bad = "--bad" in sys.argv[1:]
if len(args) != 1:
    sys.exit("usage: antenna_case_gds.py [--bad] OUT.gds")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell")
cell_name = "sg13g2_inv_1"

# The input pin's Metal1 rectangle, from the kit's LEF
lef = open(os.path.join(kit, "lef", "sg13g2_stdcell.lef")).read()
macro = re.search(rf"MACRO {cell_name}\b(.*?)END {cell_name}\b", lef, re.S)
pin = re.search(r"PIN A\b(.*?)END A\b", macro.group(1), re.S) if macro else None
rect = re.search(r"LAYER Metal1 ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin.group(1)) if pin else None
if rect is None:
    sys.exit(f"no Metal1 rectangle of {cell_name}/A in the kit's LEF")
x1, y1, x2, y2 = (float(value) for value in rect.groups())

layout = db.Layout()
layout.read(os.path.join(kit, "gds", "sg13g2_stdcell.gds"))
cell = layout.cell(cell_name)
top = layout.create_cell("antenna_case")
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
if bad:
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.DBox(x1 - 300.0, y1, x2, y1 + 1.0) if y2 - y1 >= 1.0 else db.DBox(x1 - 300.0, y1, x2, y2))
    top.shapes(metal1).insert(db.DBox(x1 - 300.0, y1, x1 - 299.0, y1 + 1.0))
options = db.SaveLayoutOptions()
options.clear_cells()
options.add_cell(top.cell_index())
layout.write(args[0], options)
print(f"antenna case: {args[0]} ({'with' if bad else 'without'} a 300 um wire on {cell_name}/A)")
