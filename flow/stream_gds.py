# Condor-CE GDS stream

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--layer-map", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Read the DEF with the kit's layer map and every LEF by absolute path
# The technology file names its LEFs relative to the DEF's folder, which would drop the vias of a DEF read from elsewhere.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = args.layer_map
config.lef_files = args.lef
config.read_lef_with_def = False
options.lefdef_config = config
layout = db.Layout()
print(f"stream: reading {args.def_file}")
layout.read(args.def_file, options)
top_index = layout.cell(args.top).cell_index()
via_count = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
print(f"stream: {via_count} via cells from the LEFs")
if via_count == 0:
    sys.exit("stream: no via cells were read, so the LEFs did not load")

# Empty the cell abstracts and fill them from the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    print(f"stream: merging {path}")
    layout.read(path)

# Copy the design's tree alone into the output
output = db.Layout()
output.dbu = layout.dbu
top = output.create_cell(args.top)
top.copy_tree(layout.cell(args.top))

# Refuse a cell without layout and a cell outside the tree
allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        print(f"stream: ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"stream: ERROR cell {cell.name} is outside the design's tree")
        errors += 1
if errors:
    sys.exit(f"stream: {errors} errors, no GDS written")

# Check that pins and their labels came through
pin_layers = [index for index in output.layer_indexes() if output.get_info(index).datatype == 2]
label_layers = [index for index in output.layer_indexes() if output.get_info(index).datatype == 25]
labels = sum(top.shapes(index).size() for index in label_layers)
pins = sum(top.shapes(index).size() for index in pin_layers)
print(f"stream: {pins} pin shapes and {labels} labels in the top cell")
if pins == 0 or labels == 0:
    sys.exit("stream: the top cell has no pin shapes or labels")

save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
# No time stamps, so that the same layout gives the same file and its checksum can stand for it
save_options.gds2_write_timestamps = False
output.write(args.out, save_options)
print(f"stream: wrote {args.out} with {output.cells()} cells")
