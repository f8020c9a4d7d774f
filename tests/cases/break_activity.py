#!/usr/bin/env python3
"""Copy the register activity counts with one vector's line left out, and the marks run's log without its window marks."""
import argparse
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--counts", required=True)
    parser.add_argument("--marks-log", required=True)
    parser.add_argument("--vector", required=True, help="vector whose counters are left out")
    parser.add_argument("--run", default="workload")
    parser.add_argument("--out", required=True, help="folder for the two copies")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    counts = pathlib.Path(args.counts).read_text().splitlines(keepends=True)
    kept = [line for line in counts if not line.startswith(f"vector {args.vector} ")]
    if len(kept) != len(counts) - 1:
        sys.exit(f"break_activity.py: {args.vector} is not counted once in {args.counts}")
    (out / "counts.txt").write_text("".join(kept))

    log = pathlib.Path(args.marks_log).read_text().splitlines(keepends=True)
    unmarked = [line for line in log if not line.startswith(f"FIGURE {args.run}_start_ns ")
                and not line.startswith(f"FIGURE {args.run}_end_ns ")]
    if len(unmarked) != len(log) - 2:
        sys.exit(f"break_activity.py: {args.marks_log} does not hold both window marks once")
    (out / "marks.log").write_text("".join(unmarked))


if __name__ == "__main__":
    main()
