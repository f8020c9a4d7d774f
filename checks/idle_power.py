#!/usr/bin/env python3
"""Divide the idle run's standard-cell power by the workload run's and hold the share to its limit."""
import argparse
import re
import sys

NAME = "idle_power"
MIN_ANNOTATED_PCT = 95.0


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def read(path):
    try:
        return open(path, errors="replace").read()
    except OSError as error:
        fail(f"{error.strerror}: {path}")


def window(log_path, run):
    """Return the window that the activity run dumped, after checking it against the bench's own marks."""
    text = read(log_path)
    start = re.search(rf"^FIGURE {run}_start_ns ([\d.]+)$", text, re.M)
    dumped = re.search(r"^ACTIVITY from ([\d.]+) ns$", text, re.M)
    ended = re.search(r"^ACTIVITY to ([\d.]+) ns$", text, re.M)
    if not (start and dumped and ended):
        fail(f"the {run} run of the netlist did not reach the end of its window ({log_path})")
    if abs(float(start.group(1)) - float(dumped.group(1))) > 0.05:
        fail(f"the {run} run of the netlist marks its start at {start.group(1)} ns, "
             f"but its activity was taken from {dumped.group(1)} ns")
    errors = re.findall(r"^(?:ERROR|BENCH FAIL).*$", text, re.M)
    if errors:
        fail(f"the {run} run of the netlist failed: {errors[0]}")
    return float(dumped.group(1)), float(ended.group(1))


def standard_cell_power(report_path):
    text = read(report_path)
    values = {}
    for key, pattern in (("netlist", r"^POWER netlist (\S+)$"), ("parasitics", r"^POWER parasitics (\S+)$"),
                         ("clocks", r"^POWER clocks (propagated|ideal)$"),
                         ("activity", r"^POWER activity (\S+)$"), ("macros", r"^POWER macros (\d+)$"),
                         ("annotated", r"^vcd\s+(\d+)$"), ("unannotated", r"^unannotated\s+(\d+)$"),
                         ("total", r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)")):
        found = re.search(pattern, text, re.M)
        if not found:
            fail(f"no {key} in {report_path}")
        values[key] = found.group(1)
    macros = int(values["macros"])
    section = text.split(f"POWER macros {macros}", 1)[1]
    number = r"(\d[\d.]*(?:e[+-]\d+)?)"
    rows = re.findall(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+\S+\s*$", section, re.M)
    macro_power = [float(row[3]) for row in rows]
    if macros == 0 or len(macro_power) != macros:
        fail(f"{len(macro_power)} of {macros} macro rows read in {report_path}")
    try:
        total = float(values["total"])
    except ValueError:
        fail(f"unreadable total power in {report_path}")
    pins = int(values["annotated"]) + int(values["unannotated"])
    values["annotated_pct"] = 100.0 * int(values["annotated"]) / pins
    values["macro_w"] = sum(macro_power)
    values["standard_w"] = total - sum(macro_power)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--idle", required=True, help="power report of the idle window")
    parser.add_argument("--idle-log", required=True, help="netlist simulation of the idle window")
    parser.add_argument("--idle-run", default="idle", help="bench run whose marks bound the idle window")
    parser.add_argument("--full", required=True, help="power report of the workload window")
    parser.add_argument("--full-log", required=True, help="netlist simulation of the workload window")
    parser.add_argument("--limit", type=float, required=True, help="largest idle share, %%")
    parser.add_argument("--before-clock-tree", action="store_true", help="the netlist is placed, without a clock tree")
    args = parser.parse_args()

    idle_window = window(args.idle_log, args.idle_run)
    full_window = window(args.full_log, "workload")
    idle = standard_cell_power(args.idle)
    full = standard_cell_power(args.full)
    for values, label in ((idle, "idle"), (full, "workload")):
        if values["annotated_pct"] < MIN_ANNOTATED_PCT:
            fail(f"the {label} activity covers only {values['annotated_pct']:.1f}% of the pins")
    for key in ("netlist", "parasitics", "clocks"):
        if idle[key] != full[key]:
            fail(f"the two runs read different inputs ({key} {idle[key]} and {full[key]})")
    if full["standard_w"] <= 0.0:
        fail(f"no standard-cell power in the workload window ({full['standard_w']} W)")

    print(f"netlist {full['netlist']}")
    print(f"idle window {idle_window[0]:.1f} to {idle_window[1]:.1f} ns of the {args.idle_run} run, "
          f"activity {idle['activity']}")
    print(f"workload window {full_window[0]:.1f} to {full_window[1]:.1f} ns of the workload run, "
          f"activity {full['activity']}")
    print(f"typical libraries, {idle['macros']} macros taken off by instance")
    if full["parasitics"] == "none":
        print("estimate: no extracted parasitics, so net loads are pin capacitance alone")
    else:
        print(f"parasitics {full['parasitics']}")
    if args.before_clock_tree:
        print("estimate: the placed netlist has no clock tree, so the tree's buffers are left out")
    if args.before_clock_tree != (full["clocks"] == "ideal"):
        fail(f"{full['clocks']} clocks on a netlist {'without' if args.before_clock_tree else 'with'} its clock tree")
    print(f"{full['clocks']} clocks")
    print("estimate: the activity comes from a zero-delay simulation, so glitches are not counted")

    ratio = 100.0 * idle["standard_w"] / full["standard_w"]
    print(f"FIGURE idle_window_ns {idle_window[1] - idle_window[0]:.1f}")
    print(f"FIGURE workload_window_ns {full_window[1] - full_window[0]:.1f}")
    print(f"FIGURE idle_annotated_pins_pct {idle['annotated_pct']:.1f}")
    print(f"FIGURE workload_annotated_pins_pct {full['annotated_pct']:.1f}")
    print(f"FIGURE idle_standard_cell_power_mw {1000.0 * idle['standard_w']:.4f}")
    print(f"FIGURE workload_standard_cell_power_mw {1000.0 * full['standard_w']:.4f}")
    print(f"FIGURE workload_macro_power_mw {1000.0 * full['macro_w']:.4f}")
    print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
    if ratio > args.limit:
        fail(f"idle standard-cell power is {ratio:.1f}% of the workload's, over {args.limit:g}%")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
