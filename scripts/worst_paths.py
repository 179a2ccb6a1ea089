#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# worst_paths.py : worst endpoints of a sign-off run, for run records
# ---------------------------------------------------------------------------
# worst_paths.py SIGNOFF_DIR [COUNT]
# Lists the worst setup endpoints at the slow corner and the worst hold
# endpoints at the fast corner, each endpoint once at its worst mode, from
# the facts that the sign-off timer wrote.

import glob
import os
import sys

folder = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 10
found = {"max": [], "min": []}
files = glob.glob(os.path.join(folder, "timing", "*", "*", "sta.tsv"))
if not files:
    sys.exit(f"worst_paths: no timing facts under {folder}")
for path in files:
    mode, corner = path.split(os.sep)[-3:-1]
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        side, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
        if (side, corner) in (("max", "SS"), ("max", "WC"), ("min", "FF"), ("min", "BC")):
            found[side].append((slack, mode, corner, start, end))
for side, title in (("max", "setup"), ("min", "hold")):
    worst = {}
    for row in sorted(found[side]):
        worst.setdefault(row[4], row)
    rows = sorted(worst.values())[:count]
    if not rows:
        sys.exit(f"worst_paths: no {title} endpoints under {folder}")
    print(f"{title}: slack (ps), mode, corner, start, end")
    for slack, mode, corner, start, end in rows:
        print(f"  {slack * 1000:7.1f}  {mode:5} {corner}  {start}  ->  {end}")
