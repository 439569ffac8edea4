#!/usr/bin/env python3
"""Copy of a flat netlist in which an output port of the top is an inner wire."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_output.py PORT NETLIST COPY")
    port, source, copy = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"^module ldpc_tile\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("no module ldpc_tile in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"ldpc_tile has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")

    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
