# ============================================================================
# gds_picture.py : PNG of the GDS of mrt, every layer drawn, for runs/
# ============================================================================

# Run with: $PYTHON_EXE scripts/gds_picture.py GDS PNG [--width N] [--top CELL]
#           [--layers 1/0,19/0,...]

import argparse
import sys

import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--top", default="mrt")
parser.add_argument("--layers", default="",
                    help="comma-separated LAYER/DATATYPE list to draw; default every layer")
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(args.gds_file, True)
layout = view.cellview(index).layout()
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL: gds_picture: no cell {args.top} in {args.gds_file}")
view.cellview(index).cell = top
view.max_hier()

if args.layers:
    wanted = {tuple(int(x) for x in item.split("/")) for item in args.layers.split(",")}
    drawn = 0
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
        visible = info is not None and (info.layer, info.datatype) in wanted
        props.visible = visible
        drawn += visible
        view.set_layer_properties(node, props)
        node.next()
    if drawn == 0:
        sys.exit(f"FAIL: gds_picture: none of the layers {args.layers} is in {args.gds_file}")

box = top.dbbox()
height = max(1, round(args.width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(args.png_file, args.width, height)
print(f"gds_picture: {args.png_file}, {args.width} x {height} pixels, cell {args.top}, "
      f"{box.width():.1f} x {box.height():.1f} um")
