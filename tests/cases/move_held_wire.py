#!/usr/bin/env python3
"""Copy a routed DEF with the first wire point of one held signal net and one held clock net moved by one track."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

from def_nets import DefError, read_names, read_sections  # noqa: E402

POINT = re.compile(r"(\+ ROUTED \S+ \( )(-?\d+)( )")
TRACK = 36


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("copy")
    parser.add_argument("--changed", required=True, help="list of the changed nets, which are left alone")
    args = parser.parse_args()
    try:
        changed = set(read_names(args.changed))
        lines, sections = read_sections(args.def_file)
    except DefError as error:
        sys.exit(f"move_held_wire.py: {error}")

    moved = {}
    for name, (first, stop) in sections["NETS"].items():
        if name in changed:
            continue
        kind = "clock" if "+ USE CLOCK" in lines[first] else "signal"
        if kind in moved:
            continue
        for index in range(first, stop):
            if POINT.search(lines[index]):
                lines[index] = POINT.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + TRACK}{found.group(3)}",
                                         lines[index], count=1)
                moved[kind] = name
                break
        if len(moved) == 2:
            break
    if len(moved) != 2:
        sys.exit(f"move_held_wire.py: {args.def_file} has no routed held signal net and clock net")

    with open(args.copy, "w") as out:
        out.writelines(lines)
    for kind, name in sorted(moved.items()):
        print(f"moved the first wire point of {kind} net {name} by {TRACK} database units")


if __name__ == "__main__":
    main()
