#!/usr/bin/env python3
"""Copy the hand-off views with faults: in the LEF a pin removed, one turned round, one moved to the far edge
and the supply on M8; as the fast view the slow one, renamed, as a session with both corners could write it."""
import argparse
import re
import sys

REMOVED = "m_axis_tvalid"
TURNED = "irq"
MOVED = "s_axis_tready"
SUPPLY = "VDD"


def break_lef(text):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    width = float(size.group(1))
    pins = re.split(r"(?m)^(?=  PIN )", text)
    found = set()
    kept = []
    for block in pins:
        name = block.split()[1] if block.startswith("  PIN ") else None
        if name == REMOVED:
            found.add(name)
            continue
        if name == TURNED:
            block = re.sub(r"DIRECTION OUTPUT", "DIRECTION INPUT", block)
            found.add(name)
        if name == MOVED:
            def mirror(rect):
                x1, y1, x2, y2 = (float(value) for value in rect.groups())
                return f"RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g}"
            block = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", mirror, block)
            found.add(name)
        if name == SUPPLY:
            block = block.replace("LAYER M9", "LAYER M8")
            found.add(name)
        kept.append(block)
    missing = {REMOVED, TURNED, MOVED, SUPPLY} - found
    if missing:
        sys.exit(f"break_handoff_views.py: the LEF has no pin {' '.join(sorted(missing))}")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("LEF", "COPY"), required=True)
    parser.add_argument("--slow-view", nargs=2, metavar=("LIB", "COPY"), required=True)
    args = parser.parse_args()

    lef, lef_copy = args.lef
    open(lef_copy, "w").write(break_lef(open(lef).read()))

    slow, fast_copy = args.slow_view
    text, count = re.subn(r"^library \((\w+)_ss\)", r"library (\1_ff)", open(slow).read(), count=1, flags=re.M)
    if count != 1:
        sys.exit(f"break_handoff_views.py: {slow} names no slow library")
    open(fast_copy, "w").write(text)
    print(f"{lef_copy}: {REMOVED} removed, {TURNED} turned to an input, {MOVED} on the far edge, {SUPPLY} on M8")
    print(f"{fast_copy}: the slow view under the fast view's name")


if __name__ == "__main__":
    main()
