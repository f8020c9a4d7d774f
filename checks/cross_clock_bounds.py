#!/usr/bin/env python3
"""Hold the skew bounds between clk and lite_clk of a routed layout to those that the integration notes quote."""
import argparse
import re
import sys

NAME = "cross_clock_bounds"
SECTION = "Clocks"
CORNERS = {"slow": "SS", "fast": "FF"}
SIDES = ("late", "early")

# The notes give the bounds in prose, FF first, each as how far a lite_clk edge may reach its pin after and
# before the clk edge.
QUOTED = re.compile(r"At FF a ``lite_clk`` edge may reach its pin at most ([\d.]+) ps after the ``clk`` edge"
                    r".*? at most ([\d.]+) ps before it.*? At SS the bounds are ([\d.]+) and ([\d.]+) ps\.")
ROW = re.compile(r"(\w+)\s+(-?[\d.]+) ps\s+(-?[\d.]+) ps")


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def section(text, title):
    """Return the body of the section with this title, up to the next heading of any level."""
    lines = text.splitlines()
    starts = [index for index in range(len(lines) - 1)
              if lines[index] == title and re.fullmatch(r"-{3,}", lines[index + 1])]
    if len(starts) != 1:
        return None
    body = []
    for index in range(starts[0] + 2, len(lines)):
        if index + 1 < len(lines) and lines[index].strip() and re.fullmatch(r"[-=~^]{3,}", lines[index + 1]):
            break
        body.append(lines[index])
    return "\n".join(body)


def quoted_bounds(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{error.strerror}: {path}")
    body = section(text, SECTION)
    if body is None:
        fail(f"{path} has no single section headed '{SECTION}'")
    found = QUOTED.findall(" ".join(body.split()))
    if len(found) != 1:
        fail(f"{len(found)} statements of the bounds between clk and lite_clk in section {SECTION} of {path}, not one")
    fast_late, fast_early, slow_late, slow_early = (float(value) for value in found[0])
    return {("fast", "late"): fast_late, ("fast", "early"): fast_early,
            ("slow", "late"): slow_late, ("slow", "early"): slow_early}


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

    quoted = quoted_bounds(args.notes)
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
