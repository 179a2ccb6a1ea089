#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# output_tables.py : a timing model's clock to output tables set to the
# sign-off timer's figures for the routed level
# ---------------------------------------------------------------------------
# output_tables.py --plan MODEL PLAN
# output_tables.py MODEL TIMING OUT
#
# MODEL is the Liberty view as the router wrote it. The plan gives the grid
# of loads, 0 and every load that an output table indexes past its first
# column, and then each output that has arcs, for output_timing.tcl to time
# into TIMING.
#
# A model output's load index counts its pin's own capacitance, the wire
# inside the level, which the timer adds to the load set on it: a column at
# load x stands for the layout with x less that capacitance at its port.
#
# Each output has two arcs from its clock, the earliest first: the timer
# takes the later of them for setup and the earlier for hold. At each grid
# load the difference between the layout's figure and the table's first row
# (clock slew 0, read between its columns as the timer reads it) is taken,
# and each column of the table is moved by that difference, read between
# the grid loads at the column's load. The tables keep their indexes and
# their rise with the clock slew. Any other arc, table or line that this
# does not expect stops the script.

import bisect
import re
import sys

COLUMN = {"cell_rise": ("arrival", "rise"), "cell_fall": ("arrival", "fall"),
          "rise_transition": ("slew", "rise"), "fall_transition": ("slew", "fall")}
FIGURES = [("max", "rise"), ("max", "fall"), ("min", "rise"), ("min", "fall")]
PIN = r'(?m)^(    pin\("[^"]+"\) \{\n)'
ARC = r'(?m)^(      timing\(\) \{\n)'
TABLE = r'(?m)^( *)(\w+)\((\w+)\) \{\n *values\(([^;]*)\);\n *\}'


def fail(message):
    sys.exit(f"output_tables: {message}")


def numbers(text):
    return [float(value) for value in text.split(",")]


def read_templates(text):
    templates = {}
    for name, body in re.findall(r'lu_table_template\(([^)]*)\)\s*\{([^}]*)\}', text):
        variables = dict(re.findall(r'variable_(\d) : (\w+);', body))
        indexes = {key: numbers(values) for key, values in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        if set(variables) != set(indexes):
            fail(f"template {name} unparsed")
        templates[name] = [(variables[key], indexes[key]) for key in sorted(variables)]
    return templates


def pins(text):
    """(head, body, name, direction) of each pin; a bus's own lines follow
    the pin before it, so a pin's first direction is its own."""
    parts = re.split(PIN, text)
    yield parts[0], None, None, None
    for head, body in zip(parts[1::2], parts[2::2]):
        name = re.match(r'    pin\("([^"]+)"\)', head).group(1)
        direction = re.search(r'direction : (\w+);', body)
        if not direction:
            fail(f"pin {name} without a direction")
        yield head, body, name, direction.group(1)


def load_axis(templates, template, port):
    axes = templates.get(template)
    if axes is None:
        fail(f"output {port}: unknown template {template}")
    if axes[-1][0] != "total_output_net_capacitance":
        fail(f"output {port}: template {template} is not indexed by load last")
    return axes


def interpolate(xs, ys, x):
    """Piecewise linear, extended along the end segments, as the timer
    reads a table."""
    if len(xs) == 1:
        return ys[0]
    index = min(max(bisect.bisect_right(xs, x) - 1, 0), len(xs) - 2)
    x0, x1, y0, y1 = xs[index], xs[index + 1], ys[index], ys[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def plan(model, out):
    text = open(model).read()
    templates = read_templates(text)
    grid = {0.0}
    outputs = []
    for head, body, port, direction in pins(text):
        if direction != "output" or "timing()" not in body:
            continue
        used = re.findall(r'(?m)^ *(?:cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{', body)
        if not used:
            fail(f"output {port} has arcs without tables")
        for template in used:
            grid.update(load_axis(templates, template, port)[-1][1][1:])
        outputs.append(port)
    if not outputs:
        fail(f"{model} has no output with arcs")
    with open(out, "w") as handle:
        handle.write(" ".join(["loads"] + [repr(load) for load in sorted(grid)]) + "\n")
        handle.write("\n".join(outputs) + "\n")
    print(f"output_tables: {len(outputs)} outputs at {len(grid)} loads planned from {model}")


def read_timing(path):
    """{port: (clock, [loads], {(side, edge): ([arrivals], [slews])})}"""
    timing = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if len(fields) != 11:
                    raise ValueError
                port, clock, load = fields[0], fields[1], float(fields[2])
                values = [float(value) for value in fields[3:]]
            except ValueError:
                fail(f"{path} line {number} unparsed: {line.strip()[:60]}")
            entry = timing.setdefault(port, (clock, [], {key: ([], []) for key in FIGURES}))
            if entry[0] != clock or (entry[1] and load <= entry[1][-1]):
                fail(f"{path} line {number}: clock or load out of order")
            entry[1].append(load)
            for index, key in enumerate(FIGURES):
                entry[2][key][0].append(values[2 * index])
                entry[2][key][1].append(values[2 * index + 1])
    if not timing:
        fail(f"{path} holds no figures")
    return timing


def rewrite(group, port, side, capacitance, measured, templates):
    """One arc's four tables, as the router writes them: the bracket lines
    indented and the values at the line's start."""
    loads, figures = measured
    count = 0

    def table(match):
        nonlocal count
        count += 1
        indent, kind, template, values = match.group(1, 2, 3, 4)
        if kind not in COLUMN:
            fail(f"output {port}: unexpected table {kind}")
        quantity, edge = COLUMN[kind]
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values)]
        axes = load_axis(templates, template, port)
        columns = axes[-1][1]
        if len(axes) == 2:
            if axes[0][0] != "input_net_transition" or axes[0][1][0] != 0.0:
                fail(f"output {port}: {kind} does not start at clock slew 0")
            if len(rows) != len(axes[0][1]):
                fail(f"output {port}: {kind} does not fit its template")
        elif len(axes) != 1 or len(rows) != 1:
            fail(f"output {port}: {kind} does not fit its template")
        if any(len(row) != len(columns) for row in rows):
            fail(f"output {port}: {kind} does not fit its template")
        arrivals, slews = figures[(side, edge)]
        layout = arrivals if quantity == "arrival" else slews
        shifts = [value - interpolate(columns, rows[0], load + capacitance)
                  for load, value in zip(loads, layout)]
        for column, index in enumerate(columns):
            load = index - capacitance
            if load < -0.01 or load > loads[-1] + 0.01:
                fail(f"output {port}: {kind} column {index} lies outside the timed loads")
            shift = interpolate(loads, shifts, load)
            for row in rows:
                row[column] += shift
        lines = ['"' + ",".join(f"{value:.5g}" for value in row) + '"' for row in rows]
        return f"{indent}{kind}({template}) {{\n values(" + ",\\\n ".join(lines) + f");\n{indent}}}"

    result = re.sub(TABLE, table, group)
    if count != 4:
        fail(f"output {port}: {count} tables in an arc, not 4")
    return result


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--plan":
        plan(*sys.argv[2:])
        return
    if len(sys.argv) != 4:
        fail("usage: output_tables.py MODEL TIMING OUT, or --plan MODEL PLAN")
    model, timing_file, out = sys.argv[1:]
    text = open(model).read()
    templates = read_templates(text)
    timing = read_timing(timing_file)
    result = []
    used = set()
    changed = 0
    for head, body, port, direction in pins(text):
        if port is None:
            result.append(head)
            continue
        if direction != "output" or "timing()" not in body:
            result += [head, body]
            continue
        capacitance = re.search(r'(?m)^      capacitance : ([0-9.]+);', body)
        if not capacitance:
            fail(f"output {port} without a capacitance")
        groups = re.split(ARC, body)
        arcs = []
        for index in range(2, len(groups), 2):
            related = re.search(r'related_pin : "([^"]+)";', groups[index])
            kind = re.search(r'timing_type : (\w+);', groups[index])
            if not related or not kind or kind.group(1) != "rising_edge":
                fail(f"output {port} has an arc other than rising_edge from a clock")
            arcs.append((index, related.group(1)))
        if len(arcs) != 2 or arcs[0][1] != arcs[1][1]:
            fail(f"output {port} has not two arcs from one clock")
        if port not in timing:
            fail(f"no timing of output {port}")
        clock, loads, figures = timing[port]
        if clock != arcs[0][1]:
            fail(f"output {port}: timed from {clock}, its arcs from {arcs[0][1]}")
        firsts = [float(re.search(r'cell_rise\(\w+\) \{\s*values\("([^,"]+)', groups[index]).group(1))
                  for index, _ in arcs]
        if firsts[0] > firsts[1]:
            fail(f"output {port}: the arcs are not earliest first")
        for side, (index, _) in zip(("min", "max"), arcs):
            groups[index] = rewrite(groups[index], port, side, float(capacitance.group(1)),
                                    (loads, figures), templates)
            changed += 1
        used.add(port)
        result += [head, "".join(groups)]
    if set(timing) != used:
        fail(f"{len(set(timing) - used)} timed outputs have no arcs in the model")
    with open(out, "w") as handle:
        handle.write("".join(result))
    print(f"output_tables: {changed} arcs of {len(used)} outputs set from {timing_file}")


if __name__ == "__main__":
    main()
