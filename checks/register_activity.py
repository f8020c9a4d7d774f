#!/usr/bin/env python3
"""Register activity on the workload, per RTL register vector, from the counts of the register netlist's run."""
import argparse
import json
import pathlib
import re
import sys

CANDIDATE_FLOPS = 16
CANDIDATE_LOW_SHARE = 0.25

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL register_activity: {message}")


def read(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError:
        fail(f"no {what} at {path}")
        return None


def verdict(log, path):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"the run in {path} did not end with BENCH PASS")


def marks(log, run):
    found = {}
    for edge in ("start", "end"):
        values = re.findall(rf"^FIGURE {run}_{edge}_ns (\S+)$", log, re.M)
        found[edge] = values[0] if len(values) == 1 else None
    return found


def parse_counts(text, path):
    vectors = {}
    clocks = {}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if len(words) == 7 and words[0] == "vector" and all(word.isdigit() for word in words[2:]):
            if words[1] in vectors:
                fail(f"{words[1]} is counted twice in {path}")
            vectors[words[1]] = dict(zip(("clocked", "enable_low", "changed", "unknown", "changed_while_low"),
                                         map(int, words[2:])))
        elif len(words) == 3 and words[0] == "clock" and words[1].isdigit() and words[2].isdigit():
            clocks[int(words[1])] = int(words[2])
        else:
            fail(f"line {number} of {path} is not a count: {line!r}")
    return vectors, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vectors", required=True, help="vector table of the register netlist")
    parser.add_argument("--netlist", required=True, help="the register netlist, named in the report")
    parser.add_argument("--marks-log", required=True, help="log of the run that gives the window marks")
    parser.add_argument("--log", required=True, help="log of the counting run")
    parser.add_argument("--counts", required=True, help="counts written by the counting run")
    parser.add_argument("--run", default="workload", help="bench run whose window is counted")
    arguments = parser.parse_args()

    # window marks and both runs' verdicts
    window = {"start": None, "end": None}
    marks_log = read(arguments.marks_log, "log of the marks run")
    if marks_log is not None:
        verdict(marks_log, arguments.marks_log)
        window = marks(marks_log, arguments.run)
        if None in window.values():
            fail(f"no window marks FIGURE {arguments.run}_start_ns and _end_ns in {arguments.marks_log}")
    count_log = read(arguments.log, "log of the counting run")
    if count_log is not None:
        verdict(count_log, arguments.log)
        if None not in window.values():
            if marks(count_log, arguments.run) != window:
                fail(f"the counting run {arguments.log} does not print the marks of {arguments.marks_log}")
            if f"ACTIVITY window {window['start']} to {window['end']} ns" not in count_log.splitlines():
                fail(f"the counting run {arguments.log} did not count the window {window['start']} to {window['end']} ns")

    table = json.loads(read(arguments.vectors, "vector table") or '{"clocks": [], "vectors": []}')
    counts, edges = {}, {}
    counts_text = read(arguments.counts, "counts")
    if counts_text is not None:
        counts, edges = parse_counts(counts_text, arguments.counts)

    # every vector and clock counted once, and the counters consistent with each other
    clocks = {clock["net"]: clock for clock in table["clocks"]}
    for net in clocks:
        if net not in edges:
            fail(f"clock net {net} ({clocks[net]['gate']} on {clocks[net]['clock']}) has no edge count")
    for net in edges:
        if net not in clocks:
            fail(f"clock net {net} in {arguments.counts} is not in {arguments.vectors}")
    port_edges = {clock["clock"]: edges.get(net, 0) for net, clock in clocks.items() if clock["gate"] == "free"}
    for port, count in sorted(port_edges.items()):
        if count == 0:
            fail(f"{port} has no rising edge in the window")
    names = {row["vector"] for row in table["vectors"]}
    for name in sorted(set(counts) - names):
        fail(f"{name} in {arguments.counts} is no vector of {arguments.vectors}")
    rows = []
    for row in table["vectors"]:
        count = counts.get(row["vector"])
        if count is None:
            fail(f"{row['vector']} has no counters in {arguments.counts}")
            continue
        net_edges = edges.get(row["clock_net"])
        if net_edges is not None and count["clocked"] != net_edges:
            fail(f"{row['vector']} counts {count['clocked']} clocked cycles, its clock net {net_edges}")
        if count["clocked"] == 0 and port_edges.get(row["clock"], 0) > 0 and row["gate"] == "free":
            fail(f"{row['vector']} has no clocked cycle, although {row['clock']} runs")
        if count["enable_low"] + count["unknown"] > count["clocked"] or count["changed"] > count["clocked"]:
            fail(f"{row['vector']} has more enable-low or changed cycles than clocked cycles")
        if row["enable_nets"] == 0 and count["enable_low"] + count["unknown"]:
            fail(f"{row['vector']} has no enable, but enable-low cycles")
        if count["changed_while_low"]:
            fail(f"{row['vector']} changed in {count['changed_while_low']} cycles with its enable low, so its enable is wrong")
        least = count["enable_low"]
        most = count["enable_low"] + count["unknown"]
        wide = row["flops"] >= CANDIDATE_FLOPS

        def candidate(low):
            return wide and count["clocked"] > 0 and low > CANDIDATE_LOW_SHARE * count["clocked"]

        if candidate(least) != candidate(most):
            fail(f"{row['vector']} has its enable unknown in {count['unknown']} cycles, which decide its candidacy")
        rows.append({**row, **count, "candidate": "yes" if candidate(least) else "no"})

    # report
    rows.sort(key=lambda row: (-row["flops"] * row["clocked"], row["vector"]))
    flops = sum(row["flops"] for row in rows)
    print(f"register activity of the {arguments.run} run")
    print(f"netlist {arguments.netlist}, {len(table['vectors'])} vectors, "
          f"{sum(row['flops'] for row in table['vectors'])} flops, {len(clocks)} clock nets")
    print(f"window {window['start']} to {window['end']} ns, from the marks of {arguments.marks_log}")
    print(f"counts {arguments.counts}, from {arguments.log}")
    print("rising edges in the window: " + ", ".join(f"{port} {count}" for port, count in sorted(port_edges.items())))
    print("enable: the condition under which the vector loads rather than holds, as the elaborated RTL feeds it "
          "back through a multiplexer, resets and clears included, with names relative to the vector's scope")
    print("changed: clocked cycles after which the value differs, where the first load of a register that starts "
          "unknown counts as a change")
    print(f"candidate: at least {CANDIDATE_FLOPS} flops with the enable low in more than "
          f"{CANDIDATE_LOW_SHARE:.0%} of clocked cycles")
    print()
    header = ("vector", "flops", "clock", "gate", "enable", "clocked", "enable_low", "changed", "candidate")
    cells = [header] + [(row["vector"], str(row["flops"]), row["clock"], row["gate"], row["enable"], str(row["clocked"]),
                         str(row["enable_low"]), str(row["changed"]), row["candidate"]) for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    for line in cells:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())

    notes = []
    for row in rows:
        if row["unknown"]:
            notes.append(f"{row['vector']} has its enable unknown in {row['unknown']} clocked cycles, counted as "
                         "neither low nor high; its candidacy does not hang on them")
        if row["constant_flops"]:
            notes.append(f"{row['vector']} has {row['constant_flops']} flops with a constant input, counted as flops "
                         "that never change")
        if row["clocked"] == 0:
            notes.append(f"{row['gate']} did not open in the window, so {row['vector']} was never clocked")
    if notes:
        print()
        print("notes")
        for note in notes:
            print(f"  {note}")
    print()
    print("flops by gate")
    gates = {}
    for row in rows:
        entry = gates.setdefault((row["gate"], row["clock"]), {"flops": 0, "vectors": 0, "edges": row["clocked"]})
        entry["flops"] += row["flops"]
        entry["vectors"] += 1
    width = max((len(gate) for gate, _ in gates), default=0)
    for (gate, port), entry in sorted(gates.items(), key=lambda item: (-item[1]["flops"], item[0])):
        print(f"  {gate.ljust(width)}  {port:<8}  {entry['flops']:>5} flops  {entry['vectors']:>3} vectors  "
              f"{entry['edges']:>6} edges")
    free = {port: sum(row["flops"] for row in rows if row["gate"] == "free" and row["clock"] == port)
            for port in sorted(port_edges)}
    print("flops on free clocks: " + ", ".join(f"{port} {count}" for port, count in free.items()))
    print(f"flops in all: {flops} in {len(rows)} vectors")
    chosen = [row for row in rows if row["candidate"] == "yes"]
    print(f"candidates: {len(chosen)} vectors, {sum(row['flops'] for row in chosen)} flops")

    if failures:
        print(f"FAIL register_activity: {len(failures)} problem{'s' if len(failures) > 1 else ''}, "
              "so the report above is not complete")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
