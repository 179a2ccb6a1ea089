#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_cells.py : cell counts, flavours and area of a netlist
# ---------------------------------------------------------------------------
"""Counts the cells of a flat gate netlist by kind and threshold flavour.

Exits 1 when SLVT cells exceed the specification's share (32% of cells).
"""

import glob
import os
import re
import sys
from collections import Counter

SLVT_LIMIT = 0.32
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def cell_sizes():
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    sizes = {}
    for lef in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        with open(lef) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py NETLIST")
    cells = Counter()
    with open(sys.argv[1]) as text:
        for line in text:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells[match.group(1)] += 1
    if not cells:
        sys.exit("count_cells: no cell instances found")

    sizes = cell_sizes()
    flavours = Counter()
    kinds = Counter()
    area = 0.0
    macro_area = 0.0
    for cell, count in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        size = sizes.get(cell, 0.0) * count
        if match:
            flavours[FLAVOURS[match.group(1)]] += count
            area += size
            if cell.startswith("TAPCELL"):
                kinds["taps"] += count
            elif cell.startswith(("FILLER", "DECAP")):
                kinds["fill"] += count
            elif cell.startswith(("DFF", "SDF")):
                kinds["flip-flops"] += count
            elif cell.startswith("ICG"):
                kinds["clock gates"] += count
            else:
                kinds["logic"] += count
        elif cell.startswith("fake"):
            kinds["macros"] += count
            macro_area += size
        else:
            kinds["other (" + cell + ")"] += count

    standard = sum(flavours.values())
    print(f"{'instances':<16}{sum(cells.values()):>9}")
    for kind, count in sorted(kinds.items()):
        print(f"{kind:<16}{count:>9}")
    for flavour in ("LVT", "RVT", "SLVT"):
        share = flavours[flavour] / standard if standard else 0.0
        print(f"{flavour:<16}{flavours[flavour]:>9}{100 * share:>8.1f} %")
    print(f"{'cell area um2':<16}{area:>9.1f}")
    print(f"{'macro area um2':<16}{macro_area:>9.1f}")
    slvt = flavours["SLVT"] / standard if standard else 0.0
    if slvt > SLVT_LIMIT:
        print(f"FAIL: SLVT share {100 * slvt:.1f} % is over {100 * SLVT_LIMIT:.0f} %")
        sys.exit(1)


if __name__ == "__main__":
    main()
