#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# join_spef.py : nets across partition edges, joined into one SPEF
# ---------------------------------------------------------------------------
"""join_spef.py OUT TOP_SPEF INSTANCE=PARTITION_SPEF ...

Every net of the top that reaches a partition pin is written as one *D_NET
that holds the top's wire and the wire of each partition port net on it,
joined at the partition pin. Names are written in full from the top, so the
file is read at the top after the level files and replaces those nets.

Exits 1 on a line that it cannot parse, a port net that reaches several
ports, or a joined net whose capacitance differs from its pieces.
"""

import re
import sys

HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_SCALE = {"PF": 1.0, "FF": 1e-3}
RES_SCALE = {"OHM": 1.0, "KOHM": 1e3}
MAP_REF = re.compile(r"^\*\d+$")
TOLERANCE = 1e-3


class SpefError(Exception):
    pass


class Spef:
    """The header, name map and chosen *D_NET sections of one file."""

    def __init__(self, path, keep):
        self.path = path
        self.header = {}
        self.names = {}
        self.nets = {}
        self.read(keep)

    def fail(self, number, text):
        raise SpefError(f"{self.path}:{number}: {text}")

    def resolve(self, token, number):
        if MAP_REF.match(token):
            if token not in self.names:
                self.fail(number, f"no name map entry for {token}")
            return self.names[token]
        return token

    def split_node(self, token, number):
        """(prefix, suffix) of PREFIX:SUFFIX with the prefix resolved, or (None, port)."""
        delimiter = self.header.get("*DELIMITER", [":"])[0]
        position = len(token)
        while True:
            position = token.rfind(delimiter, 0, position)
            if position <= 0 or token[position - 1] != "\\":
                break
        if position <= 0:
            return None, self.resolve(token, number)
        return self.resolve(token[:position], number), token[position + 1:]

    def value(self, text, number):
        try:
            return float(text)
        except ValueError:
            self.fail(number, f"value '{text}' is not a single number")

    def read(self, keep):
        state = "header"
        net = None
        with open(self.path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words or words[0].startswith("//"):
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    state = "map"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    state = "ports"
                elif key == "*D_NET":
                    if len(words) != 3:
                        self.fail(number, "unparsed *D_NET line")
                    net = {"name": self.resolve(words[1], number), "line": number,
                           "total": self.value(words[2], number), "P": [], "I": [], "CAP": [], "RES": []}
                    state = "conn"
                elif key in ("*CONN", "*CAP", "*RES") and net is not None:
                    state = key
                elif key == "*END" and net is not None:
                    if keep(self, net):
                        self.nets[net["name"]] = net
                    net = None
                    state = "between"
                elif state == "header" and key in HEADER_KEYS:
                    self.header[key] = words[1:]
                elif state == "map" and len(words) == 2 and MAP_REF.match(key):
                    self.names[key] = words[1]
                elif state == "ports" and not key.startswith("*"):
                    pass
                elif state == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                    net[key[1]].append((words[1], words[2]))
                elif state == "*CAP" and len(words) in (3, 4):
                    net["CAP"].append((number, words[1:-1], self.value(words[-1], number)))
                elif state == "*RES" and len(words) == 4:
                    net["RES"].append((number, words[1:3], self.value(words[3], number)))
                else:
                    self.fail(number, f"unparsed line '{line.strip()}'")
        if net is not None:
            self.fail(net["line"], f"*D_NET {net['name']} has no *END")
        for unit in ("*C_UNIT", "*R_UNIT"):
            if unit not in self.header:
                self.fail(1, f"no {unit} in the header")
        self.cap_scale = self.unit_scale("*C_UNIT", CAP_SCALE)
        self.res_scale = self.unit_scale("*R_UNIT", RES_SCALE)

    def unit_scale(self, key, scales):
        words = self.header[key]
        if len(words) != 2 or words[1].upper() not in scales:
            self.fail(1, f"unknown unit {key} {' '.join(words)}")
        return float(words[0]) * scales[words[1].upper()]


# ===========================================================================
# One piece of a joined net
# ===========================================================================

def piece(spef, net, rename):
    """Ground caps by node and resistors of one level's part of a net.

    A coupling cap is grounded at its own net's end at full value, as the
    timer does for every other net when it reads without coupling.
    """
    own_pins = set()
    for token, _ in net["I"] + net["P"]:
        own_pins.add(spef.split_node(token, net["line"]))

    def own(node):
        prefix, suffix = node
        return node in own_pins or (prefix == net["name"] and suffix.isdigit())

    caps = {}
    for number, nodes, value in net["CAP"]:
        nodes = [spef.split_node(token, number) for token in nodes]
        mine = [node for node in nodes if own(node)]
        if not mine:
            spef.fail(number, f"capacitor on no node of net {net['name']}")
        for node in mine:
            name = rename(node)
            caps[name] = caps.get(name, 0.0) + value * spef.cap_scale
    resistors = []
    for number, nodes, value in net["RES"]:
        nodes = [spef.split_node(token, number) for token in nodes]
        if not all(own(node) for node in nodes):
            spef.fail(number, f"resistor off net {net['name']}")
        resistors.append((rename(nodes[0]), rename(nodes[1]), value * spef.res_scale))
    return caps, resistors


def main(arguments):
    if len(arguments) < 3 or any("=" not in argument for argument in arguments[2:]):
        sys.exit(__doc__.split("\n\n")[0])
    out_path, top_path = arguments[0], arguments[1]
    partitions = dict(argument.split("=", 1) for argument in arguments[2:])

    # level files
    top = Spef(top_path, lambda spef, net: any(
        spef.split_node(token, net["line"])[0] in partitions for token, _ in net["I"]))
    levels = {}
    for instance, path in partitions.items():
        if path not in levels:
            levels[path] = Spef(path, lambda spef, net: bool(net["P"]))
    ports = {}
    for path, spef in levels.items():
        ports[path] = {}
        for net in spef.nets.values():
            if len(net["P"]) > 1:
                spef.fail(net["line"], f"port net {net['name']} reaches {len(net['P'])} ports")
            ports[path][spef.split_node(net["P"][0][0], net["line"])[1]] = net
    divider = top.header.get("*DIVIDER", ["/"])[0]
    delimiter = top.header.get("*DELIMITER", [":"])[0]
    for spef in levels.values():
        for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
            if "".join(spef.header.get(key, [])) != "".join(top.header.get(key, [])):
                spef.fail(1, f"{key} differs from the top's")

    # joined nets
    joined = []
    used = set()
    bare = set()
    for name, net in top.nets.items():
        def top_name(node):
            prefix, suffix = node
            return suffix if prefix is None else f"{prefix}{delimiter}{suffix}"
        caps, resistors = piece(top, net, top_name)
        total = net["total"] * top.cap_scale
        connections = []
        for token, direction in net["P"]:
            connections.append(("P", top_name(top.split_node(token, net["line"])), direction))
        for token, direction in net["I"]:
            node = top.split_node(token, net["line"])
            if node[0] not in partitions:
                connections.append(("I", top_name(node), direction))
                continue
            # A port without a net in its level's file has no wire there, and
            # the timer's annotation report shows any load that this loses.
            instance, port = node
            path = partitions[instance]
            if port not in ports[path]:
                bare.add((instance, port))
                continue
            used.add((instance, port))
            part = ports[path][port]
            spef = levels[path]

            def part_name(node, instance=instance):
                prefix, suffix = node
                if prefix is None:
                    return f"{instance}{delimiter}{suffix}"
                return f"{instance}{divider}{prefix}{delimiter}{suffix}"
            part_caps, part_resistors = piece(spef, part, part_name)
            for node, value in part_caps.items():
                caps[node] = caps.get(node, 0.0) + value
            resistors += part_resistors
            total += part["total"] * spef.cap_scale
            for token, direction in part["I"]:
                connections.append(("I", part_name(spef.split_node(token, part["line"])), direction))
        written = sum(caps.values())
        if abs(written - total) > TOLERANCE * total + 1e-9:
            top.fail(net["line"], f"joined {name} holds {written:.6g} pF, its pieces {total:.6g} pF")
        joined.append((name, total, connections, caps, resistors))

    # output
    header = [("*SPEF", '"ieee 1481-1999"'), ("*DESIGN", '""'), ("*DATE", '""'), ("*VENDOR", '""'),
              ("*PROGRAM", '"join_spef.py"'), ("*VERSION", '""'), ("*DESIGN_FLOW", '"NAME_SCOPE LOCAL"'),
              ("*DIVIDER", divider), ("*DELIMITER", delimiter), ("*BUS_DELIMITER", "[]"),
              ("*T_UNIT", "1 NS"), ("*C_UNIT", "1 PF"), ("*R_UNIT", "1 OHM"), ("*L_UNIT", "1 HENRY")]
    kept = ("*SPEF", "*DESIGN", "*DESIGN_FLOW", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT")
    with open(out_path, "w") as out:
        for key, default in header:
            value = " ".join(top.header[key]) if key in kept and key in top.header else default
            out.write(f"{key} {value}\n")
        for name, total, connections, caps, resistors in joined:
            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            for kind, pin, direction in connections:
                out.write(f"*{kind} {pin} {direction}\n")
            out.write("*CAP\n")
            for index, (node, value) in enumerate(caps.items(), 1):
                out.write(f"{index} {node} {value:.6g}\n")
            out.write("*RES\n")
            for index, (node1, node2, value) in enumerate(resistors, 1):
                out.write(f"{index} {node1} {node2} {value:.6g}\n")
            out.write("*END\n")

    unjoined = sum(1 for instance, path in partitions.items() for port in ports[path] if (instance, port) not in used)
    print(f"join_spef: {len(joined)} nets joined at {len(used)} partition pins, {len(bare)} partition pins "
          f"without wire inside, {unjoined} partition ports on no top net, in {out_path}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (SpefError, OSError) as error:
        sys.exit(f"join_spef: {error}")
