#!/usr/bin/env python3
"""Cell density of a placed DEF in square bins over the core, counting the free area of each bin."""
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import check_floorplan  # noqa: E402


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0) * max(height, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--bin", type=float, default=10.8, help="bin side, um")
    parser.add_argument("--halo", type=float, default=2.16, help="macro keep-out, um")
    args = parser.parse_args()

    lefs = check_floorplan.read_lefs(args.lef)
    design = check_floorplan.read_def(args.def_file)
    dbu = design["dbu"]
    core = check_floorplan.core_box(design)
    side = round(args.bin * dbu)
    columns = -(-(core[2] - core[0]) // side)
    rows = -(-(core[3] - core[1]) // side)
    bins = [(core[0] + i * side, core[1] + j * side, min(core[0] + (i + 1) * side, core[2]),
             min(core[1] + (j + 1) * side, core[3])) for j in range(rows) for i in range(columns)]
    free = [(b[2] - b[0]) * (b[3] - b[1]) for b in bins]
    used = [0.0] * len(bins)
    keep = round(args.halo * dbu)
    for name, component in design["components"].items():
        master = component["master"]
        if component["location"] is None or master not in lefs:
            sys.exit(f"bin_density.py: {name} is unplaced or has no LEF ({master})")
        box = check_floorplan.placed_box(design, lefs, component)
        if lefs[master]["block"]:
            blocked = (box[0] - keep, box[1] - keep, box[2] + keep, box[3] + keep)
            for index, area in enumerate(bins):
                free[index] -= overlap(blocked, area)
            continue
        if check_floorplan.PHYSICAL.match(master):
            continue
        column = min((box[0] + box[2]) // 2 - core[0], core[2] - core[0] - 1) // side
        row = min((box[1] + box[3]) // 2 - core[1], core[3] - core[1] - 1) // side
        used[row * columns + column] += (box[2] - box[0]) * (box[3] - box[1])
    densities = sorted((used[i] / free[i], i) for i in range(len(bins)) if free[i] > 0.25 * side * side)
    top, index = densities[-1]
    hot = bins[index]
    print(f"bins {len(densities)} of {args.bin:g} um with a quarter or more free area")
    print(f"bin density max {top:.2f} at ({hot[0] / dbu:.1f}, {hot[1] / dbu:.1f}) um, "
          f"99th percentile {densities[int(0.99 * (len(densities) - 1))][0]:.2f}, "
          f"median {densities[len(densities) // 2][0]:.2f}")


if __name__ == "__main__":
    main()
