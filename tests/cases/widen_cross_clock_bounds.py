#!/usr/bin/env python3
"""Copy the integration notes with a level's four skew bounds between clk and lite_clk widened by some picoseconds."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("notes")
    parser.add_argument("copy")
    parser.add_argument("--level", required=True)
    parser.add_argument("--by", type=float, required=True, help="ps added to each bound")
    args = parser.parse_args()

    lines = open(args.notes).read().splitlines(keepends=True)
    widened = []
    for index, line in enumerate(lines[:-3]):
        if line != f"   * - ``{args.level}``\n" or not re.fullmatch(r"     - ``lite_clk`` (late|early) at most\n",
                                                                   lines[index + 1]):
            continue
        for row in (index + 2, index + 3):
            found = re.fullmatch(r"(     - )([\d.]+)( ps\n)", lines[row])
            if not found:
                sys.exit(f"widen_cross_clock_bounds.py: unread line {row + 1} of {args.notes}: {lines[row].rstrip()}")
            lines[row] = f"{found.group(1)}{float(found.group(2)) + args.by:.1f}{found.group(3)}"
            widened.append(lines[row].strip()[2:])
    if len(widened) != 4:
        sys.exit(f"widen_cross_clock_bounds.py: {len(widened)} bounds of level {args.level} in {args.notes}, not four")
    open(args.copy, "w").write("".join(lines))
    print(f"bounds of {args.level}: {', '.join(widened)}")


if __name__ == "__main__":
    main()
