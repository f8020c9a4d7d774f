#!/usr/bin/env python3
"""Copy the integration notes with the first insertion delay of a level moved by a number of picoseconds."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("notes")
    parser.add_argument("copy")
    parser.add_argument("--level", required=True)
    parser.add_argument("--by", type=float, required=True, help="ps added to the figure")
    args = parser.parse_args()

    lines = open(args.notes).read().splitlines(keepends=True)
    # a row of the insertion delay table, whose label names a clock and a basis
    row = f"   * - ``{args.level}``\n"
    starts = [index for index, line in enumerate(lines[:-1])
              if line == row and re.match(r"     - ``\w+``, ", lines[index + 1])]
    if not starts:
        sys.exit(f"shift_insertion_delay.py: no insertion delay row of level {args.level} in {args.notes}")

    # the row's label, then its first corner's figures
    index = starts[0] + 2
    found = re.fullmatch(r"(     - )([\d.]+)( to .*\n)", lines[index])
    if not found:
        sys.exit(f"shift_insertion_delay.py: unread line {index + 1} of {args.notes}: {lines[index].rstrip()}")
    lines[index] = f"{found.group(1)}{float(found.group(2)) + args.by:.1f}{found.group(3)}"
    open(args.copy, "w").write("".join(lines))
    print(f"line {index + 1}: {lines[index].strip()}")


if __name__ == "__main__":
    main()
