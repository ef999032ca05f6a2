#!/usr/bin/env python3
"""Copy a netlist with some output ports of its top made into plain wires."""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_ports.py NETLIST COPY TOP PORT...")
    source, copy, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = ", ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", body, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port}")
    text = text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
