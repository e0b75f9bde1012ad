#!/usr/bin/env python3
"""Cell area over row area in vertical strips of a placed DEF (run F4).

Usage: floorplan_f4_density.py PLACED.def LEF_DIR [--y0 40] [--y1 230] [--bin 4]

Standard cells only: macros (cells of the SRAM LEFs) are left out of the cell
area, and the strips over the macro columns read low. Prints one line for each
strip of --bin um, and the highest strip.
"""
import argparse
import glob
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_dir")
    parser.add_argument("--y0", type=float, default=40.0)
    parser.add_argument("--y1", type=float, default=230.0)
    parser.add_argument("--bin", type=float, default=4.0)
    args = parser.parse_args()

    sizes = {}
    for lef in glob.glob(args.lef_dir + "/*.lef"):
        macro = None
        for line in open(lef):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        sys.exit("error: no LEF cell sizes in " + args.lef_dir)

    units = None
    area = {}
    placed = 0
    in_components = False
    for line in open(args.def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        master = match.group(2)
        if master not in sizes:
            sys.exit("error: no LEF size for " + master)
        if master.startswith("fakeram"):
            continue
        x = int(match.group(4)) / units
        y = int(match.group(5)) / units
        if not args.y0 <= y < args.y1:
            continue
        width, height = sizes[master]
        strip = int(x // args.bin)
        area[strip] = area.get(strip, 0.0) + width * height
        placed += 1
    if units is None or placed == 0:
        sys.exit("error: no units or no placed cell in " + args.def_file)

    row_area = args.bin * (args.y1 - args.y0)
    worst = max(area, key=lambda s: area[s])
    for strip in sorted(area):
        print("x %6.1f um  %5.1f%%" % (strip * args.bin, 100.0 * area[strip] / row_area))
    print("highest strip: x %.1f um at %.1f%%" % (worst * args.bin, 100.0 * area[worst] / row_area))


if __name__ == "__main__":
    main()
