#!/usr/bin/env python3
"""Judge bench runs with the gate enable checker bound: every run passes, no gate's enable differs from the plan's
rule, and the runs together open, force and close every finer gate that the level adds."""
import argparse
import re
import sys
from collections import defaultdict

NAME = "gate_enables"

# the level's gates by kind, as the plan's table gives them, with the number of each
KINDS = {
    "crossbar_word": "rows",
    "crossbar_window": "rows",
    "bank_address": 1,
    "lane_stage_1": "rows",
    "lane_stage_2": "rows",
    "lane_stage_3": "rows",
    "lane_stage_4": "rows",
    "lane_stage_5": "rows",
    "sram_hold": 8,
    "ingress_mask_word": 1,
    "ingress_length": 1,
    "ingress_error": 1,
    "ingress_tile": 1,
    "compressor_half": 1,
}
EDGES = ("condition", "clear", "closed")
COUNTS = re.compile(r"gate (\S+) kind (\S+) condition (\d+) clear (\d+) closed (\d+) mismatches (\d+)")
MISMATCH = re.compile(r"ERROR at [0-9.]+ ns: gate enable (\S+) \((\S+)\): ")


def read_lines(path, what, problems):
    try:
        return open(path, errors="replace").read().splitlines()
    except OSError as error:
        problems.append(f"no {what} ({error.strerror}: {path})")
        return None


def rows_of(package):
    found = re.search(r"localparam int ROWS = (\d+);", open(package).read())
    if not found:
        print(f"FAIL {NAME}: no ROWS in {package}")
        sys.exit(1)
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, help="the RTL package that sets ROWS")
    parser.add_argument("--work", required=True, help="folder with RUN.log, RUN.exit and RUN.counts of each run")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    rows = rows_of(args.package)
    problems = []
    edges = defaultdict(lambda: dict.fromkeys(EDGES, 0))
    kind_of = {}
    differing = {}

    for run in args.runs:
        log = read_lines(f"{args.work}/{run}.log", f"log of run {run}", problems)
        code = read_lines(f"{args.work}/{run}.exit", f"exit code of run {run}", problems)
        counts = read_lines(f"{args.work}/{run}.counts", f"gate counts of run {run}, so the checker did not run",
                            problems)
        if log is None or code is None or counts is None:
            continue

        verdict = [line for line in log if not line.startswith("- ")][-1:] or ["(empty log)"]
        print(f"run {run}: {verdict[0]}")
        for line in log:
            found = MISMATCH.match(line)
            if found:
                print(line)
                differing.setdefault(found.group(1), found.group(2))
        if code != ["0"] or verdict != ["BENCH PASS"]:
            problems.append(f"run {run} ended with exit code {' '.join(code)} and '{verdict[0]}'")

        for line in counts:
            found = COUNTS.fullmatch(line)
            if not found:
                problems.append(f"unparsed line in the gate counts of run {run}: {line}")
                continue
            gate, kind = found.group(1), found.group(2)
            kind_of[gate] = kind
            for index, edge in enumerate(EDGES):
                edges[gate][edge] += int(found.group(3 + index))
            if int(found.group(6)) > 0:
                differing.setdefault(gate, kind)

    for gate, kind in sorted(differing.items()):
        problems.append(f"{gate} ({kind}) enable differs from the plan's rule")

    # every kind of the table with its number of gates, each opened, forced open by engine_clear and closed
    for kind, number in KINDS.items():
        gates = sorted(gate for gate, found in kind_of.items() if found == kind)
        wanted = rows if number == "rows" else number
        if len(gates) != wanted:
            problems.append(f"{len(gates)} {kind} gates checked, the level has {wanted}")
        total = {edge: sum(edges[gate][edge] for gate in gates) for edge in EDGES}
        print(f"kind {kind}: {len(gates)} gates, edges {total['condition']} by condition, "
              f"{total['clear']} by engine_clear alone, {total['closed']} closed")
        for gate in gates:
            for edge in EDGES:
                if edges[gate][edge] == 0:
                    problems.append(f"{gate} ({kind}) has no edge {edge} in runs {' '.join(args.runs)}")
    for gate, kind in sorted(kind_of.items()):
        if kind not in KINDS:
            problems.append(f"{gate} has a kind that the plan's table lacks: {kind}")

    for problem in problems:
        print(f"FAIL {NAME}: {problem}")
    if problems:
        print(f"FAIL {NAME}: {len(problems)} problems in {len(kind_of)} gates and {len(args.runs)} runs")
        sys.exit(1)
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
