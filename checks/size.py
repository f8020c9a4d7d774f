#!/usr/bin/env python3
"""Hold the placed design to the planned size, the ceiling of cells, the starting floorplan and the SLVT share."""
import argparse
import pathlib
import re
import subprocess
import sys
import tomllib

NAME = "size"
SCRIPTS = pathlib.Path(__file__).resolve().parent.parent / "scripts"
sys.path.insert(0, str(SCRIPTS))

import check_floorplan  # noqa: E402


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def figure(text, pattern, what, source):
    found = re.search(pattern, text, re.M)
    if not found:
        fail(f"no {what} in {source}")
    return float(found.group(1).replace(",", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed netlist")
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF at the start of placement")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the planned size, %%")
    args = parser.parse_args()

    for path in [args.netlist, args.placed, args.start, args.settings, args.plan, args.limits]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    print(f"netlist {args.netlist}, placed {args.placed}, start {args.start}")

    # cells by kind and flavour
    report = subprocess.run([sys.executable, str(SCRIPTS / "cell_report.py"), args.netlist, *args.libs],
                            capture_output=True, text=True)
    if report.returncode != 0:
        fail(f"cell_report.py failed: {report.stderr.strip() or report.stdout.strip()}")
    cells = int(figure(report.stdout, r"^standard cells\s+(\d+)", "standard cell count", "the cell report"))
    slvt = figure(report.stdout, r"^SLVT share\s+([\d.]+)%", "SLVT share", "the cell report")

    planned = int(figure(open(args.plan).read(), r"about ([\d,]+) standard cells", "planned size", args.plan))
    try:
        ceiling = int(tomllib.load(open(args.limits, "rb"))["cells"])
    except (KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no cell ceiling in {args.limits} ({error})")
    settings = check_floorplan.read_settings(args.settings)
    slvt_limit = float(settings["SLVT_MAX_SHARE"])

    # starting utilization and outline, as the floorplan check figures them
    lefs = check_floorplan.read_lefs(args.lef)
    errors = []
    notes = []
    check_floorplan.check_utilization(check_floorplan.read_def(args.start), lefs,
                                      float(settings["CORE_UTILIZATION"]), errors, notes,
                                      check_floorplan.least_utilization(settings))
    check_floorplan.check_outline(check_floorplan.read_def(args.placed), errors, notes)
    notes_text = "\n".join(notes)
    utilization = figure(notes_text, r"start utilization ([\d.]+)%", "start utilization", "the floorplan check")
    aspect = figure(notes_text, r"aspect ([\d.]+)", "outline aspect", "the floorplan check")

    distance = 100.0 * (cells - planned) / planned
    print(f"FIGURE placed_cells {cells}")
    print(f"FIGURE planned_cells {planned}")
    print(f"FIGURE placed_cells_from_plan_pct {distance:.1f}")
    print(f"FIGURE cells_ceiling {ceiling}")
    print(f"FIGURE start_utilization_pct {utilization:.1f}")
    print(f"FIGURE outline_aspect {aspect:.3f}")
    print(f"FIGURE slvt_share_pct {slvt:.1f}")

    if abs(distance) > args.tolerance:
        errors.append(f"{cells} cells placed, {distance:+.1f}% from the planned {planned} "
                      f"({args.tolerance:g}% allowed)")
    if cells > ceiling:
        errors.append(f"{cells} cells placed, over the ceiling of {ceiling}")
    if slvt > slvt_limit:
        errors.append(f"SLVT share {slvt:.1f}% is over {slvt_limit:g}%")
    for error in errors:
        print(f"miss: {error}")
    if errors:
        fail(f"{len(errors)} size and floorplan targets missed")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
