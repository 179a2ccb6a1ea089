#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_sources.py : bump source points of the top for sign-off
# ---------------------------------------------------------------------------
# power_sources.py FINAL_DEF signoff/kc_slice.toml
# Rewrites sources.VDD and sources.VSS in the configuration from the M9
# straps of the top's final layout. Pads are 16 um wide, every 50 um, VDD
# columns at x = 25 + 50k and VSS at x = 50 + 50k, rows at y = 16.15, 66.15
# and 116.15 um. A pad feeds each strap of its net that it covers, at its
# middle and 6 um to either side, where that lies on the die.

import re
import sys

PAD = 16.0
PITCH = 50.0
FIRST = {"VDD": 25.0, "VSS": 50.0}
ROWS = (16.15, 66.15, 116.15)
ALONG = (-6.0, 0.0, 6.0)

def_path, toml_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (int(v) / units for v in re.search(
    r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())

straps = {"VDD": set(), "VSS": set()}
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for xa, ya, xb, yb in re.findall(
            r"M9 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
        if xa == xb:
            straps[net].add(int(xa) / units)
for net, found in straps.items():
    if not found:
        sys.exit(f"power_sources: no M9 straps of {net} in {def_path}")

lines = []
for net in ("VDD", "VSS"):
    points = []
    for row in ROWS:
        for step in ALONG:
            y = row + step
            if not y0 <= y <= y1:
                continue
            column = FIRST[net]
            while column <= x1:
                for x in sorted(straps[net]):
                    if abs(x - column) <= PAD / 2 + 1e-6:
                        points.append(f'["M9", {x:.1f}, {y:.2f}]')
                column += PITCH
    if not points:
        sys.exit(f"power_sources: no pad of {net} covers a strap")
    lines.append(f"sources.{net} = [")
    for start in range(0, len(points), 10):
        lines.append("  " + ", ".join(points[start:start + 10]) + ",")
    lines.append("]")

config = open(toml_path).read()
pattern = re.compile(r"sources\.VDD = \[.*?\]\nsources\.VSS = \[.*?\]\n", re.S)
if not pattern.search(config):
    sys.exit(f"power_sources: {toml_path} has no sources.VDD and sources.VSS lists")
config = pattern.sub(lambda match: "\n".join(lines) + "\n", config, count=1)
open(toml_path, "w").write(config)
print(f"power_sources: {sum(line.count('M9') for line in lines)} points on a {x1 - x0:.3f} x {y1 - y0:.3f} um die")
