#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# model_check.py : one timing arc of a model changed on purpose
# ---------------------------------------------------------------------------
"""usage: model_check.py IN.lib OUT.lib PIN TIMING_TYPE late|early scale:F|shift:PS|delete"""

import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opened at start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("model_check.py: unclosed group at %d" % start)


# The bad cases of the model check scale, shift or delete one timing group
# of a pin. Early groups carry an sdf_cond and late ones none, and the group
# must be found exactly once.
def edit(in_path, out_path, pin, timing_type, kind, action):
    with open(in_path) as handle:
        text = handle.read()
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        sys.exit("model_check.py: no pin %s in %s" % (pin, in_path))
    pin_end = group_end(text, match.start())
    found = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[match.start():pin_end]):
        start = match.start() + timing.start()
        end = group_end(text, start)
        body = text[start:end]
        early = "sdf_cond" in body
        if re.search(r"timing_type\s*:\s*%s\s*;" % timing_type, body) and early == (kind == "early"):
            found.append((start, end))
    if len(found) != 1:
        sys.exit("model_check.py: %d %s %s groups at pin %s" % (len(found), kind, timing_type, pin))
    start, end = found[0]
    body = text[start:end]
    if action == "delete":
        body = ""
    else:
        operation, _, amount = action.partition(":")
        amount = float(amount)
        change = {"scale": lambda value: value * amount, "shift": lambda value: value + amount}[operation]

        def table(match):
            return re.sub(r'values\s*\(([^)]*)\)', lambda values: "values(%s)" % re.sub(
                r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", lambda number: "%g" % change(float(number.group())),
                values.group(1)), match.group())

        body, count = re.subn(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\([^)]*\)\s*\{[^}]*\}",
                              table, body)
        if not count:
            sys.exit("model_check.py: no delay or constraint table in the %s %s group at pin %s" % (kind, timing_type, pin))
    with open(out_path, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print("model_check.py: %s %s group at pin %s: %s, written to %s" % (kind, timing_type, pin, action, out_path))


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    edit(*sys.argv[1:])


if __name__ == "__main__":
    main()
