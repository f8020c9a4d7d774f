#!/usr/bin/env python3
"""Judge a shift simulation: each chain must return its input after as many shifts as it has flops."""
import argparse
import re
import sys

NAME = "scan_shift"


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def listed_lengths(path):
    lengths = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no chain list ({error.strerror}: {path})")
    for found in re.finditer(r"^chain (\d+): (\d+) flops", text, re.M):
        lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        fail(f"no chain in {path}")
    return lengths


def shifted_bits(path, chains):
    outputs = [[] for _ in range(chains)]
    inputs = [[] for _ in range(chains)]
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no simulation log ({error.strerror}: {path})")
    for line in lines:
        if line == "SHIFT done":
            finished = True
            continue
        found = re.fullmatch(r"SHIFT (\d+) out ([01xz]+) in ([01]+)", line)
        if not found:
            continue
        if int(found.group(1)) != len(outputs[0]) or len(found.group(2)) != chains or len(found.group(3)) != chains:
            fail(f"unexpected shift line: {line}")
        for chain in range(chains):
            outputs[chain].append(found.group(2)[chains - 1 - chain])
            inputs[chain].append(found.group(3)[chains - 1 - chain])
    if not finished:
        fail(f"the shift simulation did not finish (last lines: {' | '.join(lines[-3:])})")
    return inputs, outputs


def mismatches(inputs, outputs, length, inverted):
    flip = {"0": "1", "1": "0"}
    bad = []
    for shift in range(length, len(outputs)):
        expected = flip[inputs[shift - length]] if inverted else inputs[shift - length]
        if outputs[shift] != expected:
            bad.append(shift)
    return bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="output of the shift simulation")
    parser.add_argument("chains", help="chain list of the scan stitching")
    args = parser.parse_args()

    lengths = listed_lengths(args.chains)
    count = max(lengths) + 1
    if sorted(lengths) != list(range(count)):
        fail(f"chain list is not numbered 0 to {count - 1}: {sorted(lengths)}")
    inputs, outputs = shifted_bits(args.log, count)
    shifts = len(outputs[0])
    if shifts < 2 * max(lengths.values()):
        fail(f"{shifts} shifts cannot flush twice through a chain of {max(lengths.values())}")
    print(f"chain list {args.chains}, {shifts} shifts")

    # Every scan flop gives out QN, so a chain with an odd count of flops returns its input inverted.
    problems = []
    for chain in range(count):
        length = lengths[chain]
        inverted = length % 2 == 1
        bad = mismatches(inputs[chain], outputs[chain], length, inverted)
        print(f"FIGURE scan_chain_{chain}_flops {length}")
        print(f"FIGURE scan_chain_{chain}_mismatches {len(bad)}")
        if not bad:
            continue
        found = [(delay, flip) for delay in range(shifts // 2) for flip in (False, True)
                 if not mismatches(inputs[chain], outputs[chain], delay, flip)]
        if found:
            delay, flip = found[0]
            problems.append(f"chain {chain} shifts through {delay} stages{' inverted' if flip else ''}, "
                            f"listed {length} flops{' inverted' if inverted else ''}")
        else:
            first = bad[0]
            problems.append(f"chain {chain} returns {outputs[chain][first]} on shift {first} for "
                            f"{inputs[chain][first - length]} put in on shift {first - length}, "
                            f"{len(bad)} of {shifts - length} bits wrong")

    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} of {count} chains do not shift as listed")
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
