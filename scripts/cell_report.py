#!/usr/bin/env python3
"""Count the cells of a gate netlist by kind and threshold flavour, with their Liberty areas."""
import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def instance_masters(path):
    masters = Counter()
    text = open(path).read()
    body = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"cell_report.py: no module in {path}")
    for statement in body.group(1).split(";"):
        found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "reg", "logic"):
            masters[found.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--slvt-max", type=float, default=35.0)
    args = parser.parse_args()

    areas = liberty_areas(args.libs)
    masters = instance_masters(args.netlist)
    unknown = sorted(master for master in masters if master not in areas and not PHYSICAL.match(master))
    if unknown:
        sys.exit(f"cell_report.py: no Liberty area for {', '.join(unknown[:10])}")

    cells = Counter()
    area = Counter()
    flavours = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            cells["physical"] += count
            continue
        kind = "macro" if master.startswith("fake") else "sequential" if SEQUENTIAL.match(master) else "logic"
        cells[kind] += count
        area[kind] += count * areas[master]
        if kind != "macro":
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            flavours[FLAVOURS[flavour.group(1)] if flavour else "other"] += count

    standard = cells["logic"] + cells["sequential"]
    print(f"standard cells        {standard}")
    print(f"  sequential          {cells['sequential']}")
    print(f"  logic               {cells['logic']}")
    print(f"macros                {cells['macro']}")
    print(f"taps and fill         {cells['physical']}")
    print(f"standard cell area    {area['logic'] + area['sequential']:.1f} um2")
    print(f"macro area            {area['macro']:.1f} um2")
    for name in ("LVT", "RVT", "SLVT", "other"):
        if flavours[name]:
            print(f"{name:<6} cells           {flavours[name]} ({100.0 * flavours[name] / standard:.1f}%)")
    share = 100.0 * flavours["SLVT"] / standard if standard else 0.0
    verdict = "within" if share <= args.slvt_max else "over"
    print(f"SLVT share            {share:.1f}% ({verdict} the limit of {args.slvt_max:g}%)")


if __name__ == "__main__":
    main()
