#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py : SLVT share of the standard cells in a netlist
# ============================================================================

import argparse
import collections
import re
import sys

# ASAP7 cell names end in the flavour: _L (LVT), _R (RVT), _SL (SLVT), _SRAM.
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(", re.MULTILINE)

# Fill, taps and decaps carry no logic and would only dilute the share.
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-slvt-pct", type=float, default=35.0)
args = parser.parse_args()

try:
    with open(args.netlist) as netlist:
        text = netlist.read()
except OSError as error:
    sys.exit(f"FAIL: check_vt_mix: {error}")

flavours = collections.Counter()
for base, flavour in CELL.findall(text):
    if not PHYSICAL.match(base):
        flavours[flavour] += 1

total = sum(flavours.values())
if total == 0:
    sys.exit(f"FAIL: check_vt_mix: no ASAP7 standard cell in {args.netlist}")

slvt_pct = 100.0 * flavours["SL"] / total
for flavour in ("L", "R", "SL", "SRAM"):
    print(f"{flavour:<5} {flavours[flavour]:>8} {100.0 * flavours[flavour] / total:6.1f}%")
print(f"total {total:>8}")

if slvt_pct > args.max_slvt_pct:
    sys.exit(f"FAIL: check_vt_mix: SLVT {slvt_pct:.1f}% of cells, limit {args.max_slvt_pct:g}%")
print(f"PASS: check_vt_mix: SLVT {slvt_pct:.1f}% of cells, limit {args.max_slvt_pct:g}%")
