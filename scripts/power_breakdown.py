#!/usr/bin/env python3
"""Standard-cell power of a sign-off run by group, by unit and by threshold voltage.

Reads the per-instance table and the instance groups that the sign-off's power step writes into its run
folder (power/instances.tsv, power/clocks.log). Several runs can be given side by side as LABEL=FOLDER.
"""
import argparse
import collections
import pathlib
import re
import sys

GROUPS = ("clock", "sequential", "combinational")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def unit_of(instance):
    """The top-level unit that an instance belongs to, from its flattened name."""
    first = re.split(r"[./]", instance, maxsplit=1)[0]
    if first.startswith("g_row["):
        return "mac " + first[2:]
    if "." in instance or "/" in instance:
        return first
    return "top level"


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def units_by_connection(netlist, named):
    """Units of the cells without a unit in their name: each takes the unit of the nearest named cell that its
    outputs reach, found breadth first backwards from the named cells."""
    drivers = {}
    inputs = {}
    text = pathlib.Path(netlist).read_text()
    for statement in text.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = match.group(2).strip().lstrip("\\")
        nets = []
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.strip()
            pin_base = re.sub(r"\[.*", "", pin)
            if pin_base in OUTPUT_PINS:
                drivers[net] = name
            else:
                nets.append(net)
        inputs[name] = nets
    if not inputs:
        sys.exit(f"FAIL power_breakdown: no instances read from {netlist}")
    unit = dict(named)
    queue = collections.deque(name for name in named if name in inputs)
    while queue:
        name = queue.popleft()
        for net in inputs.get(name, ()):
            driver = drivers.get(net)
            if driver is not None and driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)
    return unit


def read_run(folder, netlist=None):
    folder = pathlib.Path(folder)
    table = folder / "power" / "instances.tsv"
    groups_log = folder / "power" / "clocks.log"
    for path in (table, groups_log):
        if not path.is_file():
            sys.exit(f"FAIL power_breakdown: {path} is missing")
    group_of = {}
    for line in groups_log.read_text().splitlines():
        words = line.split(" ", 2)
        if words[0] == "GROUP" and len(words) == 3:
            group_of[words[2].replace("\\", "")] = words[1]
    if not group_of:
        sys.exit(f"FAIL power_breakdown: no GROUP lines in {groups_log}")
    by_group = collections.Counter()
    by_unit = collections.defaultdict(collections.Counter)
    by_flavour = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    lines = table.read_text().splitlines()
    unit_by_connection = {}
    if netlist:
        named = {}
        for line in lines[1:]:
            instance = line.split("\t", 1)[0]
            if unit_of(instance) != "top level" and group_of.get(instance) != "clock":
                named[instance] = unit_of(instance)
        unit_by_connection = units_by_connection(netlist, named)
    if not lines or not lines[0].startswith("instance\tcell\tinternal_w"):
        sys.exit(f"FAIL power_breakdown: {table} has no header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"FAIL power_breakdown: {table} line {number} is not understood")
        instance, cell = fields[0], fields[1]
        try:
            total = float(fields[5])
        except ValueError:
            sys.exit(f"FAIL power_breakdown: {table} line {number} has no number")
        if cell.startswith("fakeram"):
            continue
        group = group_of.get(instance, "combinational")
        flavour_tag = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        flavour = FLAVOURS[flavour_tag.group(1)] if flavour_tag else "other"
        if group == "clock":
            unit = "clock tree"
        else:
            unit = unit_by_connection.get(instance, unit_of(instance))
        milliwatts = total * 1e3
        by_group[group] += milliwatts
        by_unit[unit][group] += milliwatts
        by_flavour[flavour][group] += milliwatts
        if total > 0 or not cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            cells[flavour] += 1
    return by_group, by_unit, by_flavour, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="LABEL=FOLDER of a sign-off run, or LABEL=FOLDER=NETLIST to give "
                        "each unnamed cell the unit of the nearest named cell that it drives")
    args = parser.parse_args()
    runs = []
    for item in args.runs:
        label, _, rest = item.partition("=")
        folder, _, netlist = rest.partition("=")
        if not folder:
            sys.exit(f"FAIL power_breakdown: {item} is not LABEL=FOLDER")
        runs.append((label, read_run(folder, netlist or None)))
    labels = [label for label, _ in runs]
    width = max(12, *(len(label) for label in labels)) + 2

    def row(name, values):
        return f"{name:<24}" + "".join(f"{value:>{width}.3f}" for value in values)

    print("standard-cell power in mW at TT on the workload, from the sign-off's per-instance table")
    print("units: the cell's name, or the unit of the nearest named cell that it drives where a netlist is given")
    print()
    print(f"{'group':<24}" + "".join(f"{label:>{width}}" for label in labels))
    for group in GROUPS:
        print(row(group, [data[0][group] for _, data in runs]))
    print(row("total", [sum(data[0][group] for group in GROUPS) for _, data in runs]))
    print()
    print(f"{'unit':<24}" + "".join(f"{label:>{width}}" for label in labels))
    units = sorted({unit for _, data in runs for unit in data[1]},
                   key=lambda unit: -max(sum(data[1][unit].values()) for _, data in runs))
    for unit in units:
        print(row(unit, [sum(data[1][unit].values()) for _, data in runs]))
    print()
    print(f"{'threshold voltage':<24}" + "".join(f"{label:>{width}}" for label in labels))
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        if any(flavour in data[2] for _, data in runs):
            print(row(flavour, [sum(data[2][flavour].values()) for _, data in runs]))
            for group in GROUPS:
                print(row("  " + group, [data[2][flavour][group] for _, data in runs]))


if __name__ == "__main__":
    main()
