#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : PNG picture of a placed DEF
# ============================================================================

import argparse
import glob
import os
import struct
import sys
import zlib

import klayout.db as db

COLORS = {
    "background": (255, 255, 255),
    "core": (236, 236, 236),
    "logic": (120, 160, 220),
    "flop": (30, 70, 160),
    "buffer": (90, 180, 110),
    "physical": (200, 200, 200),
    "macro": (110, 110, 110),
    "macro_pins": (220, 60, 40),
    "port": (220, 60, 40),
}


def read_layout(def_file, platform):
    # The reader resolves LEF paths from the DEF's folder, so they go in absolute.
    lef_dir = os.path.abspath(os.path.join(platform, "lef"))
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(lef_dir, name + ".lef") for name in ("fakeram7_128x64", "fakeram7_256x32")]
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"error: {path} is missing")
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.produce_cell_outlines = True
    config.produce_routing = False
    config.produce_via_geometry = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    return layout, macro_sizes(lefs)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def kind_of(name):
    if name.startswith("fakeram"):
        return "macro"
    if name.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "physical"
    if name.startswith(("SDFH", "DFF", "ICG")):
        return "flop"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    return "logic"


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--platform", default="build/platform/asap7")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    layout, sizes = read_layout(args.def_file, args.platform)
    top = layout.top_cell()
    die = top.dbbox()
    if die.width() <= 0:
        sys.exit("error: empty layout")
    scale = (args.width - 1) / die.width()
    width = args.width
    height = int(die.height() * scale) + 1
    pixels = bytearray(COLORS["background"] * (width * height))

    def paint(box, color, frame=None):
        x0 = max(0, int((box.left - die.left) * scale))
        x1 = min(width - 1, int((box.right - die.left) * scale))
        y0 = max(0, int((die.top - box.top) * scale))
        y1 = min(height - 1, int((die.top - box.bottom) * scale))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                edge = frame and (x in (x0, x1) or y in (y0, y1))
                offset = (y * width + x) * 3
                pixels[offset:offset + 3] = bytes(frame if edge else color)

    # ---------------------------------------------------------------- cells
    macros = []
    for inst in top.each_inst():
        if inst.cell.name not in sizes:
            continue
        kind = kind_of(inst.cell.name)
        box = inst.dcplx_trans * db.DBox(0, 0, *sizes[inst.cell.name])
        if kind == "macro":
            macros.append((inst, box))
        else:
            paint(box, COLORS[kind])
    for inst, box in macros:
        paint(box, COLORS["macro"], COLORS["background"])

    # ---------------------------------------------------------------- pin edges
    # Macro pins sit on one edge, which is marked to show the orientation.
    for inst, box in macros:
        pin_point = inst.dcplx_trans * db.DPoint(0, sizes[inst.cell.name][1] / 2)
        pins_east = pin_point.x > box.center().x
        edge = box.right - 0.5 if pins_east else box.left
        paint(db.DBox(edge, box.bottom, edge + 0.5, box.top), COLORS["macro_pins"])

    pin_layers = [index for index in layout.layer_indexes()
                  if layout.get_info(index).name in ("M4.PIN", "M5.PIN")]
    for index in pin_layers:
        for shape in top.shapes(index).each():
            box = shape.dbbox().enlarged(0.6, 0.6)
            paint(box, COLORS["port"])

    write_png(args.png_file, width, height, pixels)
    print(f"wrote {args.png_file} ({width} x {height})")


if __name__ == "__main__":
    main()
