#!/usr/bin/env python3
"""Copy a VCD of a flat netlist's nets with each net also declared as every cell pin on it."""
import argparse
import re
import shutil
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^(){}\s]+)\s*\)", re.S)
NAME = re.compile(r"\\\S+\s|[^\s,{}]+")


def sta_name(name):
    # The timer keeps a netlist's escaped names with their brackets escaped.
    name = name.strip()
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:])
    return name


def cell_pins(netlist):
    pins = {}
    statements = open(netlist).read().split(";")
    for statement in statements:
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        instance = sta_name(found.group(2))
        for pin, expression in CONNECTION.findall(found.group(3)):
            if expression.startswith("{"):
                bits = NAME.findall(expression[1:-1])
                for index, net in enumerate(bits):
                    pins.setdefault(net.strip(), []).append(f"{instance}/{pin}[{len(bits) - 1 - index}]")
            else:
                pins.setdefault(expression.strip(), []).append(f"{instance}/{pin}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("copy")
    args = parser.parse_args()

    # The power analysis takes activity by cell pin, and the simulator dumps the nets, so every net's
    # code is declared again under the name of each pin on it.
    pins = cell_pins(args.netlist)
    declared = 0
    nets = 0
    with open(args.vcd) as source, open(args.copy, "w") as copy:
        for line in source:
            if line.startswith("$enddefinitions"):
                copy.write(line)
                break
            found = re.match(r"\$var\s+\w+\s+1\s+(\S+)\s+(\\\S+|\S+)\s+\$end", line.strip())
            copy.write(line)
            if found and found.group(2) in pins:
                nets += 1
                for pin in pins[found.group(2)]:
                    copy.write(f"$var wire 1 {found.group(1)} {pin} $end\n")
                    declared += 1
        else:
            sys.exit(f"activity_pins.py: no end of definitions in {args.vcd}")
        shutil.copyfileobj(source, copy, 1 << 24)
    print(f"{nets} nets of {args.vcd} declared on {declared} cell pins")


if __name__ == "__main__":
    main()
