#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into inner wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports.py: no module header in {source}")
    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_ports.py: {port} is not a port of {source}")
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        if not declaration.search(text):
            sys.exit(f"drop_ports.py: {port} is not declared as an output in {source}")
        text = declaration.sub(r"\1wire\2", text, count=1)
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    with open(copy, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
