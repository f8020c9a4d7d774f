#!/usr/bin/env python3
"""Hold the skew bounds between clk and lite_clk of a routed layout to those that the integration notes quote."""
import argparse
import re
import sys

from clock_insertion import list_tables

NAME = "cross_clock_bounds"
TABLE = "Skew bound at the pins"
CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = ("late", "early")
ROW = re.compile(r"(\w+)\s+(-?[\d.]+) ps\s+(-?[\d.]+) ps")
SIDE_LABEL = re.compile(r"``lite_clk`` (late|early) at most")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def quoted_bounds(path, level):
    """Return {(corner, side): ps} of the level's rows in the notes' table of skew bounds."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{error.strerror}: {path}")
    tables = [rows for rows in list_tables(text) if rows and TABLE in rows[0]]
    if len(tables) != 1:
        fail(f"{path} has {len(tables)} tables headed '{TABLE}', not one")
    header, *body = tables[0]
    columns = {value: corner for corner, value in CORNERS.items()}
    if header[:2] != ["Level", TABLE] or sorted(header[2:]) != sorted(columns):
        fail(f"unparsed header of the skew bound table in {path}: {' | '.join(header)}")

    quoted = {}
    for row in body:
        side = SIDE_LABEL.fullmatch(row[1]) if len(row) == len(header) else None
        values = [re.fullmatch(r"(-?[\d.]+) ps", cell) for cell in row[2:]]
        if not re.fullmatch(r"``\w+``", row[0]) or not side or not all(values):
            fail(f"unparsed row of the skew bound table in {path}: {' | '.join(row)}")
        if row[0].strip("`") != level:
            continue
        for column, found in zip(header[2:], values):
            key = (columns[column], side.group(1))
            if key in quoted:
                fail(f"the {side.group(1)} bound at {column} is quoted twice for level {level} in {path}")
            quoted[key] = float(found.group(1))
    missing = [f"{side} at {CORNERS[corner]}" for corner in CORNERS for side in SIDES if (corner, side) not in quoted]
    if missing:
        fail(f"no quoted bound of level {level} in {path}: {', '.join(missing)}")
    return quoted


def measured_bounds(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{error.strerror}: {path}")
    if not lines or not lines[0].startswith("corner "):
        fail(f"{path} has no header line")
    measured = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        found = ROW.fullmatch(line.strip())
        if not found or found.group(1) not in CORNERS or any((found.group(1), side) in measured for side in SIDES):
            fail(f"unparsed line of {path}: {line.strip()}")
        for side, value in zip(SIDES, found.groups()[1:]):
            measured[(found.group(1), side)] = float(value)
    missing = [corner for corner in CORNERS if (corner, "late") not in measured]
    if missing:
        fail(f"{path} has no bounds at {', '.join(missing)}")
    return measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="bounds measured on the routed layout, in ps")
    parser.add_argument("--notes", required=True, help="integration notes")
    parser.add_argument("--level", required=True, help="level of the layout")
    parser.add_argument("--quoted-level", required=True, help="level whose bounds the notes quote")
    args = parser.parse_args()

    quoted = quoted_bounds(args.notes, args.quoted_level)
    measured = measured_bounds(args.report)
    print(f"level {args.level}, report {args.report}, held to the bounds of {args.quoted_level} in {args.notes}")
    print(f"{'bound':28} {'quoted':>8} {'measured':>9}")

    # Both sides come rounded to 0.1 ps, so a bound is tighter only where its rounded figure is lower.
    misses = 0
    for corner, side in sorted(quoted):
        label = f"lite_clk {side} at {CORNERS[corner]}"
        print(f"FIGURE cross_clock_{side}_{CORNERS[corner].lower()}_ps {measured[(corner, side)]:.1f}")
        print(f"{label:28} {quoted[(corner, side)]:8.1f} {measured[(corner, side)]:9.1f}")
        if round(measured[(corner, side)], 1) < round(quoted[(corner, side)], 1):
            print(f"miss: {label} is bounded at {measured[(corner, side)]:.1f} ps, tighter than "
                  f"{quoted[(corner, side)]:.1f} ps")
            misses += 1
    if misses:
        fail(f"{misses} of {len(quoted)} bounds of level {args.level} are tighter than those of {args.quoted_level}")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
