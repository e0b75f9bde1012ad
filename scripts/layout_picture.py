#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : PNG picture of a placed DEF
# ============================================================================

import argparse
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(args.platform, "lef", name + ".lef")
             for name in ("fakeram7_128x64", "fakeram7_256x32")]
    for path in [args.def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"error: {path} is missing")

    # ---------------------------------------------------------------- read
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_placement_blockages = True
    config.placement_blockage_layer = "PLACEMENT_BLK"
    config.produce_via_geometry = False
    config.produce_routing = False
    config.special_routings_suffix = ""
    options = db.LoadLayoutOptions()
    options.lefdef_config = config

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)
    layout = view.active_cellview().layout()

    # ---------------------------------------------------------------- layers
    colors = {
        "OUTLINE": 0x3060c0,
        "M4": 0x909090,
        "M9": 0xe08030,
        "M8": 0xd0a020,
        "PLACEMENT_BLK": 0xc03030,
    }
    view.clear_layers()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or str(info.layer)
        color = next((value for key, value in colors.items() if name.startswith(key)), None)
        if color is None:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}" if not info.name else f"{info.name}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1 if name.startswith("OUTLINE") else 5
        props.width = 1
        view.insert_layer(view.end_layers(), props)

    # ---------------------------------------------------------------- render
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / max(box.width(), 1e-9))
    view.save_image(args.png_file, args.width, height)
    print(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
