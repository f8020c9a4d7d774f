#!/usr/bin/env python3
"""Hold the clock insertion delays quoted in the integration notes to the routed layout's timing."""
import argparse
import pathlib
import re
import sys

NAME = "clock_insertion"
TOLERANCE_PS = 1.0
TABLE = "Insertion delay, clock pin to registers and SRAMs"
CORNERS = {"SS": "slow", "FF": "fast"}
SCRIPTS = pathlib.Path(__file__).resolve().parent.parent / "scripts"
sys.path.insert(0, str(SCRIPTS))

import check_handoff  # noqa: E402

# The views carry the routed tree's delay without derates, so their rows are held to the routed timing
# without derates, which the notes give as agreeing with the views to 0.1 ps.
BASES = {
    "in the views": ("without derates", ""),
    "routed timing with the SDC's derates": ("with derates", "derated_"),
}


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def list_tables(text):
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].startswith(".. list-table::"):
            index += 1
            continue
        rows = []
        index += 1
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            cell = lines[index].strip()
            if cell.startswith("* - "):
                rows.append([cell[4:]])
            elif cell.startswith("- ") and rows:
                rows[-1].append(cell[2:])
            elif cell and not cell.startswith(":") and rows:
                rows[-1][-1] += " " + cell
            index += 1
        tables.append(rows)
    return tables


def figure_name(clock, basis, corner, side):
    return f"{clock}_insertion_{BASES[basis][1]}{corner.lower()}_{side}_ps"


def quoted_figures(path, level):
    """Return {figure name: quoted ps} of the level, failing on a missing table or an unparsed row."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{error.strerror}: {path}")
    tables = [rows for rows in list_tables(text) if rows and TABLE in rows[0]]
    if len(tables) != 1:
        fail(f"{path} has {len(tables)} tables headed '{TABLE}', not one")
    header, *body = tables[0]
    if header[:2] != ["Level", TABLE] or len(header) < 3 or any(column not in CORNERS for column in header[2:]):
        fail(f"unparsed header of the insertion delay table in {path}: {' | '.join(header)}")

    quoted = {}
    for row in body:
        label = re.fullmatch(r"``(\w+)``, (.+)", row[1]) if len(row) == len(header) else None
        values = [re.fullmatch(r"([\d.]+) to ([\d.]+) ps", cell.replace(",", "")) for cell in row[2:]]
        if not re.fullmatch(r"``\w+``", row[0]) or not label or label.group(2) not in BASES or not all(values):
            fail(f"unparsed row of the insertion delay table in {path}: {' | '.join(row)}")
        if row[0].strip("`") != level:
            continue
        clock, basis = label.groups()
        for corner, found in zip(header[2:], values):
            for side, value in zip(("min", "max"), found.groups()):
                name = figure_name(clock, basis, corner, side)
                if name in quoted:
                    fail(f"{name} is quoted twice for level {level} in {path}")
                quoted[name] = float(value)
    return quoted


def measure(args, corner, errors):
    """Return {figure name: ps} of one corner, from a timer session of its own."""
    libraries = " ".join("{" + path + "}" for path in getattr(args, f"{CORNERS[corner]}_libs"))
    script = (f"set libraries [list {libraries}]\n"
              f"set netlist {{{args.netlist}}}\n"
              f"set top {args.top}\n"
              f"set spef {{{getattr(args, CORNERS[corner] + '_spef')}}}\n"
              f"set sdc {{{args.sdc}}}\n"
              f"source {{{args.script}}}\n")
    output, failure = check_handoff.run_sta(script, args.work, f"insertion_{CORNERS[corner]}", args.threads)
    if output is not None:
        check_handoff.session_errors(output, f"timing at {corner}", errors)
    if failure:
        errors.append(f"timing at {corner}: {failure}")
        return {}

    clocks = re.findall(r"^CLOCK (\S+)$", output, re.M)
    if not clocks:
        errors.append(f"timing at {corner}: the constraints define no clock")
    latency = check_handoff.clock_latency(output)
    measured = {}
    for clock in clocks:
        for basis, (reported, _) in BASES.items():
            if (clock, reported) not in latency:
                errors.append(f"timing at {corner}: no rising latency of {clock} {reported} in the report")
                continue
            for side, value in zip(("min", "max"), latency[(clock, reported)]):
                measured[figure_name(clock, basis, corner, side)] = value
    return measured


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--quoted-level", help="level whose rows the layout is held to, the level itself by default")
    parser.add_argument("--notes", required=True, help="integration notes")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints without input drivers")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_suffix(".tcl")))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    for path in [args.notes, args.netlist, args.slow_spef, args.fast_spef, args.sdc, args.script]:
        if not pathlib.Path(path).is_file():
            fail(f"{path} is missing")
    quoted_level = args.quoted_level or args.level
    quoted = quoted_figures(args.notes, quoted_level)
    held = f", held to the rows of {quoted_level}" if quoted_level != args.level else ""
    print(f"level {args.level}, netlist {args.netlist}, notes {args.notes}{held}")

    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    errors = []
    measured = {}
    for corner in CORNERS:
        measured.update(measure(args, corner, errors))
    for name, value in measured.items():
        print(f"FIGURE {name} {value:.1f}")
    for error in errors:
        print(f"miss: {error}")
    if errors:
        fail(f"the routed layout's insertion delays could not be measured in full ({len(errors)} faults)")
    if not quoted:
        fail(f"no quoted figures for level {quoted_level} in {args.notes}")

    print(f"{'figure':38} {'quoted':>8} {'measured':>9} {'difference':>10}")
    misses = 0
    for name in sorted(set(quoted) | set(measured)):
        if name not in measured:
            print(f"miss: {name} is quoted, but the routed layout has no such clock")
        elif name not in quoted:
            print(f"miss: {name} has no quoted figure for level {quoted_level}")
        else:
            difference = quoted[name] - measured[name]
            print(f"{name:38} {quoted[name]:8.1f} {measured[name]:9.3f} {difference:+10.3f}")
            if abs(difference) <= TOLERANCE_PS:
                continue
            print(f"miss: {name} differs from the routed layout by more than {TOLERANCE_PS:g} ps")
        misses += 1
    if misses:
        fail(f"{misses} of {len(set(quoted) | set(measured))} insertion delays of level {args.level} "
             f"differ from the integration notes")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
