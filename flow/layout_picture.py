# Condor-CE layout picture

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--layer-properties", required=True)
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# Draw the whole hierarchy with the kit's layer colours on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.load_layer_props(args.layer_properties)
view.max_hier()
view.zoom_fit()

# Keep the die's aspect ratio
box = view.active_cellview().layout().top_cell().bbox()
height = round(args.width * box.height() / box.width())
view.save_image(args.out, args.width, height)
print(f"picture: wrote {args.out}, {args.width} x {height} px")
