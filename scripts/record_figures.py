#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# record_figures.py : copy sign-off figures into runs/signoff.csv
# ---------------------------------------------------------------------------
# record_figures.py NAME REPORT_JSON [FIGURE ...]
# Rows of NAME take the report's values. New figures can be named; a figure
# that the report lacks stops the script.

import csv
import json
import sys

name, report = sys.argv[1], sys.argv[2]
extra = sys.argv[3:]
figures = json.load(open(report))["figures"]

with open("runs/signoff.csv") as source:
    rows = list(csv.reader(source))
header, body = rows[0], rows[1:]

wanted = [figure for row_name, figure, _ in body if row_name == name]
wanted += [figure for figure in extra if figure not in wanted]
missing = [figure for figure in wanted if figure not in figures]
if missing:
    sys.exit(f"record_figures: {report} has no {', '.join(missing)}")

body = [row for row in body if row[0] != name]
body += [[name, figure, f"{figures[figure]:.6g}" if isinstance(figures[figure], float) else str(figures[figure])]
         for figure in sorted(wanted)]
body.sort(key=lambda row: (row[0], row[1]))

with open("runs/signoff.csv", "w", newline="") as target:
    writer = csv.writer(target, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(body)
print(f"record_figures: {len(wanted)} figures of {name}")
