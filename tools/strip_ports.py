#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# strip_ports.py : turns named output ports of a netlist into wires
# ---------------------------------------------------------------------------
"""Copies a flat netlist with the named output ports made internal wires.

Usage: strip_ports.py IN.v OUT.v PORT...
"""

import re
import sys


def main():
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    opening = text.index("(")
    closing = text.index(");")
    names = [name.strip() for name in text[opening + 1:closing].split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"strip_ports: {sorted(missing)} not in the module header")
    kept = [name for name in names if name not in ports]
    body = text[closing:]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda match: "wire" + (match.group(1) or "") + " " + port + ";", body)
        if not count:
            sys.exit(f"strip_ports: no output declaration of {port}")
    open(target, "w").write(text[:opening + 1] + ",\n    ".join(kept) + body)


if __name__ == "__main__":
    main()
