#!/usr/bin/env python3
"""Count the hold buffers of a routed netlist that feed SRAM inputs, alone or in chains, by macro."""
import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the buffers' area")
    parser.add_argument("--macros", default="fakeram", help="prefix of the SRAM cells")
    parser.add_argument("--buffers", default="hold", help="prefix of the hold buffers' instance names")
    args = parser.parse_args()

    sizes = {}
    for path in args.lef:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])

    text = open(args.netlist).read()
    loads = defaultdict(list)
    buffers = {}
    macros = 0
    for cell, name, body in INSTANCE.findall(text):
        pins = dict((pin, net.strip()) for pin, net in CONNECTION.findall(body))
        if cell.startswith(args.macros):
            macros += 1
            for pin, net in pins.items():
                if pin not in ("rd_out",) and not pin.startswith("rd_out") and net:
                    loads[net].append(("macro", name))
        elif name.lstrip("\\").startswith(args.buffers):
            if "A" not in pins or "Y" not in pins or cell not in sizes:
                sys.exit(f"sram_hold_buffers.py: cannot read hold buffer {name} ({cell})")
            buffers[name] = (cell, pins["A"], pins["Y"])
            loads[pins["A"]].append(("buffer", name))
    if not macros or not buffers:
        sys.exit(f"sram_hold_buffers.py: {macros} SRAMs and {len(buffers)} hold buffers in {args.netlist}")

    def reached(name, seen):
        found = set()
        for kind, load in loads[buffers[name][2]]:
            if kind == "macro":
                found.add(load)
            elif load not in seen:
                seen.add(load)
                found |= reached(load, seen)
        return found

    count = defaultdict(int)
    area = defaultdict(float)
    for name, (cell, _, _) in buffers.items():
        for macro in reached(name, {name}):
            count[macro] += 1
            area[macro] += sizes[cell]
    for macro in sorted(count):
        print(f"{macro:52s} {count[macro]:4d} buffers {area[macro]:6.2f} um2")
    total = sum(1 for name in buffers if reached(name, {name}))
    print(f"hold buffers {len(buffers)}, {total} of them on SRAM inputs, "
          f"{sum(area.values()):.2f} um2 counted at each SRAM that they reach")


if __name__ == "__main__":
    main()
