#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# class_slack.py : worst slack by path class, for run records
# ---------------------------------------------------------------------------
# class_slack.py LEVEL SIGNOFF_DIR | LEVEL STAGE.slack
# Reads the endpoint facts that the sign-off timer wrote and gives the worst
# setup slack at the slow corner and hold slack at the fast corner of each
# path class of the level. Every endpoint falls in the first class whose
# start and end patterns it matches. Scan shift is the shift mode whole. A
# stage's file from stage_slack.tcl holds the functional mode alone, timed
# at the corners that the stage loads.

import glob
import os
import re
import sys

CLASSES = {
    "kc_bank": [
        ("macro read to syndrome", r".*u_macro/.*", r".*"),
        ("tag compare to counter select", r"s5_.*", r"s6_.*"),
        ("write-back to counter macros", r"wb_.*", r".*"),
        ("request in", r"(req_.*|rst_n)", r".*"),
        ("results out", r".*", r"(res_.*|sweeping|scan_out.*)"),
        ("internal", r".*", r".*"),
    ],
    "kc_lookup": [
        ("counter bypass", r".*", r"s9_.*"),
        ("bank results in", r"bank_res_.*", r".*"),
        ("write-back out", r".*", r"wb_.*"),
        ("request in", r"(req_.*|rst_n)", r".*"),
        ("outputs", r".*", r"[a-z_]+(\[\d+\])?"),
        ("internal", r".*", r".*"),
    ],
    "kc_slice": [
        ("lookup interface in", r"lkp_.*", r".*"),
        ("lookup interface out", r".*", r"lkp_.*"),
        ("ring", r"(ring_.*|u_ring_.*)", r".*"),
        ("ring", r".*", r"(ring_.*|u_ring_.*)"),
        ("scan ports", r"(scan_.*|test_mode)", r".*"),
        ("scan ports", r".*", r"scan_out.*"),
        ("resets", r"(rst_n|ring_rst_n)", r".*"),
        ("into partitions", r".*", r"u_(bank\d|lookup)/.*"),
        ("out of partitions", r"u_(bank\d|lookup)/.*", r".*"),
        ("internal", r".*", r".*"),
    ],
}


def endpoints(folder, mode, corner, side):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if os.path.isfile(folder):
        path = folder
    if not os.path.exists(path):
        sys.exit(f"class_slack: no timing facts at {path}")
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == side:
            rows.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not rows:
        sys.exit(f"class_slack: no {side} slacks in {path}")
    return rows


def classify(level, start, end):
    for name, start_pattern, end_pattern in CLASSES[level]:
        if re.fullmatch(start_pattern, start) and re.fullmatch(end_pattern, end):
            return name
    return "internal"


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in CLASSES:
        sys.exit("usage: class_slack.py kc_bank|kc_lookup|kc_slice SIGNOFF_DIR")
    level, folder = sys.argv[1], sys.argv[2]
    order = []
    for name, _, _ in CLASSES[level]:
        if name not in order:
            order.append(name)
    worst = {}
    for side, corner in (("max", "SS"), ("min", "FF")):
        for slack, end, start in endpoints(folder, "func", corner, side):
            key = (classify(level, start, end), side)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, start, end)
    print(f"{'class':32} {'setup':>9} {'hold':>9}  worst setup path")
    for name in order:
        setup = worst.get((name, "max"))
        hold = worst.get((name, "min"))
        setup_text = f"{setup[0]:9.1f}" if setup else f"{'--':>9}"
        hold_text = f"{hold[0]:9.1f}" if hold else f"{'--':>9}"
        path = f"{setup[1]} -> {setup[2]}" if setup else ""
        print(f"{name:32} {setup_text} {hold_text}  {path}")
    if os.path.isfile(folder):
        return
    shift = min(endpoints(folder, "shift", "SS", "max"))
    shift_hold = min(endpoints(folder, "shift", "FF", "min"))
    print(f"{'scan shift (shift mode)':32} {shift[0]:9.1f} {shift_hold[0]:9.1f}  {shift[2]} -> {shift[1]}")


main()
