#!/usr/bin/env python3
"""Copy an abstract LEF with one signal pin moved along the edge that it stands on."""
import argparse
import re
import sys

RECT = re.compile(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")


def fail(reason):
    sys.exit(f"move_abstract_pin.py: {reason}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("copy")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--offset", type=float, required=True, help="um along the edge, toward larger x or y")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    database = re.search(r"\bDATABASE\s+MICRONS\s+(\d+)", text)
    name = re.escape(args.pin)
    block = re.search(rf"(?ms)^[ \t]*PIN {name}[ \t]*\n.*?^[ \t]*END {name}[ \t]*\n", text)
    if not size or not database:
        fail(f"{args.lef} has no SIZE or no DATABASE MICRONS")
    if not block:
        fail(f"{args.lef} has no pin {args.pin}")
    pin = block.group(0)
    if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin):
        fail(f"pin {args.pin} is a supply pin")
    if "POLYGON" in pin:
        fail(f"pin {args.pin} has a polygon, and only rectangles are moved")

    width, height = float(size.group(1)), float(size.group(2))
    grid = int(database.group(1))
    rects = [tuple(float(value) for value in found) for found in RECT.findall(pin)]
    if not rects:
        fail(f"pin {args.pin} has no shape")
    edges = {"west": (1, height, lambda x1, y1, x2, y2: x1 == 0),
             "east": (1, height, lambda x1, y1, x2, y2: x2 == width),
             "south": (0, width, lambda x1, y1, x2, y2: y1 == 0),
             "north": (0, width, lambda x1, y1, x2, y2: y2 == height)}
    found = [edge for edge, (axis, limit, touches) in edges.items() if all(touches(*rect) for rect in rects)]
    if len(found) != 1:
        fail(f"pin {args.pin} does not stand on exactly one edge")
    edge = found[0]
    axis, limit, _ = edges[edge]

    def length(value):
        return f"{round(value * grid) / grid:.{len(str(grid)) - 1}f}".rstrip("0").rstrip(".")

    def moved(found):
        values = [float(value) for value in found.groups()]
        values[axis] += args.offset
        values[axis + 2] += args.offset
        if values[axis] < 0 or values[axis + 2] > limit:
            fail(f"pin {args.pin} moved by {args.offset:g} um leaves the outline")
        return "RECT  " + " ".join(length(value) for value in values)

    text = text[:block.start()] + RECT.sub(moved, pin) + text[block.end():]
    open(args.copy, "w").write(text)
    print(f"{args.copy}: pin {args.pin} moved {args.offset:g} um along the {edge} edge")


if __name__ == "__main__":
    main()
