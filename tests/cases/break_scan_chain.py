#!/usr/bin/env python3
"""Copy a gate netlist with one scan flop bypassed: its scan input is moved to the net that feeds the flop before it."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
DRIVERS = {"QN", "Q", "Y"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--flop", required=True, help="scan flop to bypass, as the chain list names it")
    args = parser.parse_args()

    text = open(args.netlist).read()
    statements = text.split(";")
    pins = {}
    masters = {}
    where = {}
    driver = {}
    for index, statement in enumerate(statements):
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        name = found.group(2).lstrip("\\").strip()
        masters[name] = found.group(1)
        where[name] = index
        pins[name] = {pin: net.strip() for pin, net in PIN.findall(found.group(3))}
        for pin, net in pins[name].items():
            if pin in DRIVERS:
                driver[net] = name

    flop = args.flop.replace("\\", "")
    if flop not in pins or "SI" not in pins[flop]:
        sys.exit(f"break_scan_chain.py: no scan flop {flop} in {args.netlist}")

    # back through buffers and lockup latches to the scan flop before it
    net = pins[flop]["SI"]
    while True:
        source = driver.get(net)
        if source is None:
            sys.exit(f"break_scan_chain.py: {flop} is first in its chain, so it has no flop before it")
        if masters[source].startswith("SDF"):
            break
        net = pins[source].get("A", pins[source].get("D"))

    bypass = pins[source]["SI"]
    index = where[flop]
    statements[index] = re.sub(r"\.SI\s*\(\s*" + re.escape(pins[flop]["SI"]) + r"\s*\)",
                               lambda _: f".SI({bypass}{' ' if bypass.startswith(chr(92)) else ''})",
                               statements[index], count=1)
    with open(args.copy, "w") as handle:
        handle.write(";".join(statements))
    print(f"{flop} now takes its scan input from {bypass}, bypassing {source}")


if __name__ == "__main__":
    main()
