"""Layout picture of a GDS, or of a DEF with its LEFs, for the documents.

    $PYTHON_EXE scripts/layout_image.py OUT.png LAYOUT [LEF ...] [--width 900]
"""
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("layout")
parser.add_argument("lefs", nargs="*")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--hide", nargs="*", default=[], help="layer names to leave out, e.g. M8 M9 V8")
args = parser.parse_args()

# LOAD
options = db.LoadLayoutOptions()
if args.layout.endswith(".def"):
    options.lefdef_config.lef_files = args.lefs
    options.lefdef_config.macro_resolution_mode = 1
view = lay.LayoutView()
view.load_layout(args.layout, options, True)
view.max_hier()

# LAYERS
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    if node.source.split(" ")[0].split(".")[0] in args.hide:
        node.visible = False
    layers.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# SIZE
box = view.active_cellview().cell.dbbox()
if box.width() <= 0 or box.height() <= 0:
    sys.exit(f"{args.layout}: empty layout")
height = max(1, round(args.width * box.height() / box.width()))
view.save_image(args.out, args.width, height)
print(f"{args.out}: {args.width} x {height} pixels from {args.layout}")
