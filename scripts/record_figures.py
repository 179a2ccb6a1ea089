#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# record_figures.py : copy sign-off figures into runs/signoff.csv
# ---------------------------------------------------------------------------
# record_figures.py NAME REPORT_JSON [--run LABEL] [FIGURE ...]
# Rows of NAME take the report's values. New figures can be named; a figure
# that the report lacks stops the script. LABEL names the run and commit
# that the rows come from, in a fourth column that sign-off's record check
# does not read. Sign-off's own --record writes the file again without it.

import csv
import json
import sys

name, report = sys.argv[1], sys.argv[2]
extra = sys.argv[3:]
run = None
if extra[:1] == ["--run"]:
    if len(extra) < 2:
        sys.exit("record_figures: --run needs a label")
    run, extra = extra[1], extra[2:]
figures = json.load(open(report))["figures"]

with open("runs/signoff.csv") as source:
    rows = list(csv.reader(source))
header, body = rows[0], rows[1:]
if header[:3] != ["name", "figure", "value"] or len(header) > 4:
    sys.exit(f"record_figures: runs/signoff.csv has the columns {header}")
if run is not None or len(header) == 4:
    header = ["name", "figure", "value", "run"]
    body = [row + [""] * (4 - len(row)) for row in body]

wanted = [row[1] for row in body if row[0] == name]
wanted += [figure for figure in extra if figure not in wanted]
missing = [figure for figure in wanted if figure not in figures]
if missing:
    sys.exit(f"record_figures: {report} has no {', '.join(missing)}")

label = [run or ""] if len(header) == 4 else []
body = [row for row in body if row[0] != name]
body += [[name, figure, f"{figures[figure]:.6g}" if isinstance(figures[figure], float) else str(figures[figure])] + label
         for figure in sorted(wanted)]
body.sort(key=lambda row: (row[0], row[1]))

with open("runs/signoff.csv", "w", newline="") as target:
    writer = csv.writer(target, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(body)
print(f"record_figures: {len(wanted)} figures of {name}")
