#!/usr/bin/env python3
"""Fail unless every line of the expected file appears in the report, in any order."""
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: expect_lines.py REPORT EXPECTED")
    report = set(open(sys.argv[1]).read().splitlines())
    expected = [line for line in open(sys.argv[2]).read().splitlines() if line.strip()]
    missing = [line for line in expected if line not in report]
    for line in missing:
        print(f"missing: {line}")
    print(f"{len(expected) - len(missing)} passed, {len(missing)} failed")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
