# ============================================================================
# route_markers.py : detailed-routing markers as a picture overlay
# ============================================================================

# Reads the violation report that detailed_route writes (-output_drc) and
# writes each marker, widened to at least WIDTH um, as an overflow entry of
# one track in the global router's congestion report format, which
# scripts/layout_picture.py draws with --congestion. It made the marker
# picture of run R11:
#
#   python3 runs/route_markers.py 5_2_route_drc.rpt markers.rpt
#   openroad -python -exit scripts/layout_picture.py -- 5_1_grt.odb \
#     markers.png --width 500 --congestion markers.rpt

import re
import sys

WIDTH = 1.0

if len(sys.argv) != 3:
    sys.exit("usage: route_markers.py DRT_REPORT OUT_REPORT")

box = re.compile(r"bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)")
markers = 0
unread = 0
with open(sys.argv[1]) as stream, open(sys.argv[2], "w") as out:
    for line in stream:
        line = line.strip()
        if not line.startswith("bbox"):
            continue
        match = box.match(line)
        if match is None:
            unread += 1
            continue
        x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
        grow_x = max(0.0, (WIDTH - (x1 - x0)) / 2)
        grow_y = max(0.0, (WIDTH - (y1 - y0)) / 2)
        out.write("violation type: marker\n\tcomment: overflow:1\n"
                  f"\tbbox = ({max(0.0, x0 - grow_x):.4f}, {max(0.0, y0 - grow_y):.4f}) - "
                  f"({x1 + grow_x:.4f}, {y1 + grow_y:.4f}) on Layer {match.group(5)}\n")
        markers += 1
if unread:
    sys.exit(f"error: {unread} marker lines not read in {sys.argv[1]}")
if markers == 0:
    sys.exit(f"error: no marker in {sys.argv[1]}")
print(f"{markers} markers")
