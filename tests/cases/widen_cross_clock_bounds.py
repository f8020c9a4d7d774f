#!/usr/bin/env python3
"""Copy the integration notes with the four skew bounds between clk and lite_clk widened by a number of picoseconds."""
import argparse
import re
import sys

# the statement as the notes wrap it, with a group for each bound
STATEMENT = r"\s+".join([
    r"At FF a ``lite_clk`` edge may reach its pin at most", r"([\d.]+)", r"ps after the ``clk`` edge",
    r"[^.]*? at most", r"([\d.]+)", r"ps before it", r"[^.]*?\. At SS the bounds are", r"([\d.]+)", r"and",
    r"([\d.]+)", r"ps\."]).replace(" ", r"\s+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("notes")
    parser.add_argument("copy")
    parser.add_argument("--by", type=float, required=True, help="ps added to each bound")
    args = parser.parse_args()

    text = open(args.notes).read()
    found = list(re.finditer(STATEMENT, text))
    if len(found) != 1:
        sys.exit(f"widen_cross_clock_bounds.py: {len(found)} statements of the bounds in {args.notes}, not one")
    pieces = []
    end = 0
    for group in range(1, 5):
        pieces += [text[end:found[0].start(group)], f"{float(found[0].group(group)) + args.by:.1f}"]
        end = found[0].end(group)
    pieces.append(text[end:])
    open(args.copy, "w").write("".join(pieces))
    print("bounds " + ", ".join(f"{float(found[0].group(group)) + args.by:.1f}" for group in range(1, 5)) + " ps")


if __name__ == "__main__":
    main()
