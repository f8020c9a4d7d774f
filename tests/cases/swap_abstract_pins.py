#!/usr/bin/env python3
"""Copy an abstract LEF with two neighbouring pins swapped along their edge, and optionally a pin taken to another
edge or other layers."""
import argparse
import re
import sys

RECT = re.compile(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
PIN = re.compile(r"(?ms)^[ \t]*PIN (\S+)[ \t]*\n.*?^[ \t]*END \1[ \t]*\n")
EDGES = ("west", "east", "north", "south")


def fail(reason):
    sys.exit(f"swap_abstract_pins.py: {reason}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("copy")
    parser.add_argument("--swap", nargs=2, metavar="PIN", required=True,
                        help="two signal pins next to each other on one edge")
    parser.add_argument("--move", nargs=3, metavar=("PIN", "EDGE", "AT"),
                        help="put a one-rectangle signal pin on another edge, its lower end AT um along it")
    parser.add_argument("--layer", nargs=2, metavar=("PIN", "LAYER"), action="append", default=[],
                        help="put every shape of a pin on another layer")
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    database = re.search(r"\bDATABASE\s+MICRONS\s+(\d+)", text)
    if not size or not database:
        fail(f"{args.lef} has no SIZE or no DATABASE MICRONS")
    if re.search(r"\bORIGIN\b", text) or "POLYGON" in text:
        fail(f"{args.lef} has an ORIGIN or a polygon, and only rectangles from 0 0 are moved")
    width, height = float(size.group(1)), float(size.group(2))
    grid = int(database.group(1))
    blocks = {found.group(1): found.group(0) for found in PIN.finditer(text)}

    def length(value):
        return f"{round(value * grid) / grid:.{len(str(grid)) - 1}f}".rstrip("0").rstrip(".")

    def rects(name):
        return [tuple(float(value) for value in found) for found in RECT.findall(blocks[name])]

    def edge_of(name):
        shapes = rects(name)
        touches = {"west": lambda x1, y1, x2, y2: x1 == 0, "east": lambda x1, y1, x2, y2: x2 == width,
                   "north": lambda x1, y1, x2, y2: y2 == height, "south": lambda x1, y1, x2, y2: y1 == 0}
        found = [edge for edge in EDGES if shapes and all(touches[edge](*rect) for rect in shapes)]
        return found[0] if len(found) == 1 else None

    def signal(name):
        if name not in blocks:
            fail(f"{args.lef} has no pin {name}")
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", blocks[name]):
            fail(f"pin {name} is a supply pin")
        if edge_of(name) is None:
            fail(f"pin {name} does not stand on exactly one edge")
        return name

    def centre(name, axis):
        shapes = rects(name)
        return (min(rect[axis] for rect in shapes) + max(rect[axis + 2] for rect in shapes)) / 2

    def shifted(name, axis, offset):
        def move(found):
            values = [float(value) for value in found.groups()]
            values[axis] += offset
            values[axis + 2] += offset
            return "RECT  " + " ".join(length(value) for value in values)
        return RECT.sub(move, blocks[name])

    # swap two neighbours
    first, second = (signal(name) for name in args.swap)
    edge = edge_of(first)
    if edge_of(second) != edge:
        fail(f"pins {first} and {second} are not on one edge")
    axis = 1 if edge in ("west", "east") else 0
    low, high = sorted((centre(first, axis), centre(second, axis)))
    between = [name for name in blocks if name not in (first, second) and edge_of(name) == edge
               and not re.search(r"\bUSE\s+(POWER|GROUND)\b", blocks[name]) and low <= centre(name, axis) <= high]
    if low == high or between:
        fail(f"pins {first} and {second} are not neighbours on the {edge} edge: {' '.join(between)}")
    offset = centre(second, axis) - centre(first, axis)
    blocks[first], blocks[second] = shifted(first, axis, offset), shifted(second, axis, -offset)
    changes = [f"pins {first} and {second} swapped on the {edge} edge"]

    # another edge
    if args.move:
        name, target, at = signal(args.move[0]), args.move[1], float(args.move[2])
        shapes = rects(name)
        if target not in EDGES or target == edge_of(name):
            fail(f"{target} is not an edge other than pin {name}'s")
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} rectangles, and only a one-rectangle pin is moved")
        x1, y1, x2, y2 = shapes[0]
        if edge_of(name) in ("west", "east"):
            depth, span = x2 - x1, y2 - y1
        else:
            depth, span = y2 - y1, x2 - x1
        limit = width if target in ("north", "south") else height
        if at < 0 or at + span > limit:
            fail(f"pin {name} at {at:g} um leaves the {target} edge")
        rect = {"west": (0, at, depth, at + span), "east": (width - depth, at, width, at + span),
                "south": (at, 0, at + span, depth), "north": (at, height - depth, at + span, height)}[target]
        layer = re.search(r"\bLAYER\s+(\S+)", blocks[name]).group(1)
        for other, block in blocks.items():
            if other != name and re.search(rf"\bLAYER\s+{re.escape(layer)}\b", block) and any(
                    rect[0] < x2 and x1 < rect[2] and rect[1] < y2 and y1 < rect[3] for x1, y1, x2, y2 in rects(other)):
                fail(f"pin {name} at {at:g} um on the {target} edge overlaps pin {other}")
        blocks[name] = RECT.sub("RECT  " + " ".join(length(value) for value in rect), blocks[name])
        changes.append(f"pin {name} moved to the {target} edge at {at:g} um")

    # other layers
    for name, layer in args.layer:
        if name not in blocks:
            fail(f"{args.lef} has no pin {name}")
        blocks[name] = re.sub(r"\bLAYER\s+\S+", f"LAYER {layer}", blocks[name])
        changes.append(f"pin {name} put on {layer}")

    text = PIN.sub(lambda found: blocks[found.group(1)], text)
    open(args.copy, "w").write(text)
    print(f"{args.copy}: {', '.join(changes)}")


if __name__ == "__main__":
    main()
