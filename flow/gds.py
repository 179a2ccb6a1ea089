# ---------------------------------------------------------------------------
# gds.py : final DEF streamed to GDS with each cell's own layout
# ---------------------------------------------------------------------------
# klayout -zz -r flow/gds.py, with DEF, GDS, LEFS, GDS_FILES, LAYER_MAP and
# GDS_ALLOW_EMPTY (a pattern of cells that have no layout) in the environment.

import os
import re
import sys

import pya


def paths(name):
    return [os.path.abspath(path) for path in os.environ[name].split()]


def lef_macros(files):
    names = set()
    for path in files:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


lefs = paths("LEFS")
def_file = os.path.abspath(os.environ["DEF"])
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# The technology file gives the layer map. Its own LEF list is relative to
# the DEF's folder, so the LEF files are named here in full, and no LEF
# that happens to lie beside the DEF is read.
technology = pya.Technology()
technology.load(os.path.abspath(os.environ["LAYER_MAP"]))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: {def_file} read, top cell {top.name}")

# Cells and blocks keep only what their GDS holds, not their LEF pins.
masters = lef_macros(lefs)
used = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in masters:
        used.add(cell.name)
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in paths("GDS_FILES"):
    layout.read(path, merge)
    print(f"gds: {path} merged")

empty = sorted(name for name in used if layout.cell(name).bbox().empty() and not allow_empty.fullmatch(name))
allowed = sorted(name for name in used if layout.cell(name).bbox().empty() and allow_empty.fullmatch(name))
if empty:
    print(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:20])}")
    sys.exit(1)
if allowed:
    print(f"gds: left empty, as allowed: {' '.join(allowed)}")

# Only the design's own tree is written, not the rest of the libraries, and
# without time stamps, so that a rebuild writes the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
out = os.path.abspath(os.environ["GDS"])
layout.write(out + ".part", save)
os.replace(out + ".part", out)
print(f"gds: {out} written, {len(used)} cells from their libraries")
