#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drc_windows.py : die windows that sign-off DRC runs have drawn
# ---------------------------------------------------------------------------
# Usage: drc_windows.py DEF DRC_FOLDER...  (run with KLayout's Python)
#        drc_windows.py --current RUN_FOLDER
#
# The first form fails unless every window to cover was drawn. The second
# tells whether a sign-off drc run is complete, passed, and read the files
# that are there now, by the hashes of its report.
#
# Each sign-off DRC run cuts its windows into drc/windowN.gds. A cut keeps
# whole every shape that touches its window, so the window is taken as the
# middle of the spread of its small shapes (vias, pins and cut metal). The
# windows to cover are every window of a partition's die, and those of a
# die with partitions that hold one of its own signal wires or a partition
# edge.

import hashlib
import json
import math
import multiprocessing
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
SMALL_UM = 1.5


def read_def(path):
    """Die size, partitions and the windows of the level's own signal wires."""
    die = None
    blocks = {}
    segments = []
    section = None
    for line in open(path):
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / 1000, numbers[3] / 1000)
        elif re.match(r"^(COMPONENTS|NETS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (kc_bank|kc_lookup) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                blocks[match.group(1)] = (match.group(2), int(match.group(3)) / 1000,
                                          int(match.group(4)) / 1000, match.group(5))
        elif section == "NETS":
            points = []
            last = (0, 0)
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", line):
                last = (last[0] if x == "*" else int(x) / 1000, last[1] if y == "*" else int(y) / 1000)
                points.append(last)
            segments.extend(zip(points, points[1:]) if len(points) > 1 else [(point, point) for point in points])
    if die is None:
        sys.exit(f"drc_windows: no DIEAREA in {path}")
    return die, blocks, segments


class Grid:
    def __init__(self, width, height):
        self.columns = math.ceil(width / WINDOW_UM)
        self.rows = math.ceil(height / WINDOW_UM)
        self.dx = width / self.columns
        self.dy = height / self.rows

    def cells(self, x0, y0, x1, y1):
        columns = range(max(0, int(min(x0, x1) // self.dx)), min(self.columns - 1, int(max(x0, x1) // self.dx)) + 1)
        rows = range(max(0, int(min(y0, y1) // self.dy)), min(self.rows - 1, int(max(y0, y1) // self.dy)) + 1)
        return {(column, row) for column in columns for row in rows}

    def all(self):
        return {(column, row) for column in range(self.columns) for row in range(self.rows)}


def block_size(master, lefs):
    for lef in lefs:
        text = Path(lef).read_text()
        match = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
        if match:
            return float(match.group(1)), float(match.group(2))
    sys.exit(f"drc_windows: no LEF gives the size of {master}")


def needed(grid, blocks, segments, lefs):
    """Windows that hold a signal wire of the level or a partition edge."""
    if not blocks:
        return grid.all()
    found = set()
    for (x0, y0), (x1, y1) in segments:
        found |= grid.cells(x0, y0, x1, y1)
    for master, x, y, orient in blocks.values():
        width, height = block_size(master, lefs)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for edge in ((x, y, x + width, y), (x, y + height, x + width, y + height),
                     (x, y, x, y + height), (x + width, y, x + width, y + height)):
            found |= grid.cells(*edge)
    return found


def drawn(grid, folder):
    """The window of every cut that a run wrote."""
    windows = set()
    files = sorted(Path(folder).glob("window*.gds"))
    if not files:
        raise ValueError(f"drc_windows: {folder} holds no window cuts")
    for path in files:
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        limit = int(SMALL_UM / layout.dbu)
        xs, ys = [], []
        for layer in layout.layer_indexes():
            shapes = top.begin_shapes_rec(layer)
            while not shapes.at_end():
                shape = shapes.shape().bbox().transformed(shapes.trans())
                if shape.width() < limit and shape.height() < limit:
                    xs.append(shape.center().x * layout.dbu)
                    ys.append(shape.center().y * layout.dbu)
                shapes.next()
        if len(xs) < 100:
            raise ValueError(f"drc_windows: {path} holds too few small shapes to place it by")
        # The cut also holds the tap cell nearest to its window, which can
        # lie outside it, so the extremes are read a few shapes in.
        xs.sort()
        ys.sort()
        skip = len(xs) // 200
        middle = ((xs[skip] + xs[-1 - skip]) / 2, (ys[skip] + ys[-1 - skip]) / 2)
        windows.add((min(grid.columns - 1, int(middle[0] // grid.dx)), min(grid.rows - 1, int(middle[1] // grid.dy))))
    if len(windows) != len(files):
        raise ValueError(f"drc_windows: {len(files)} cuts in {folder} fall in {len(windows)} windows")
    return windows


def current(folder):
    """Whether a drc run is complete, passed, and read the present inputs."""
    report = Path(folder) / "report.json"
    if not report.exists():
        return f"{folder}: no report"
    data = json.loads(report.read_text())
    if data.get("checks", {}).get("drc", {}).get("status") != "pass":
        return f"{folder}: drc did not pass"
    inputs = data.get("inputs")
    if not inputs:
        return f"{folder}: the report lists no inputs"
    for path, digest in inputs.items():
        if not Path(path).exists() or hashlib.sha256(Path(path).read_bytes()).hexdigest() != digest:
            return f"{folder}: {path} changed"
    return None


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--current":
        reason = current(sys.argv[2])
        print(reason or f"{sys.argv[2]}: current")
        sys.exit(1 if reason else 0)
    if len(sys.argv) < 3:
        sys.exit("usage: drc_windows.py DEF DRC_FOLDER...")
    die, blocks, segments = read_def(sys.argv[1])
    grid = Grid(*die)
    lefs = sorted(Path(sys.argv[1]).parent.parent.glob("*/kc_*.lef"))
    wanted = needed(grid, blocks, segments, lefs)
    covered = set()
    print(f"die {die[0]} x {die[1]} um, {grid.columns} x {grid.rows} windows of {grid.dx:.3f} x {grid.dy:.3f} um, "
          f"{len(wanted)} to cover")
    try:
        with multiprocessing.Pool(4) as pool:
            runs = pool.starmap(drawn, [(grid, folder) for folder in sys.argv[2:]])
    except ValueError as error:
        sys.exit(str(error))
    for folder, windows in zip(sys.argv[2:], runs):
        new = (windows & wanted) - covered
        covered |= windows
        print(f"run {folder}: {len(windows)} windows, {len(new)} new, "
              f"{len(covered & wanted)} of {len(wanted)} covered")
    missing = sorted(wanted - covered)
    print(f"covered {len(covered & wanted)} of {len(wanted)}; missing {len(missing)}"
          + (": " + " ".join(f"{column},{row}" for column, row in missing) if missing else ""))
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
