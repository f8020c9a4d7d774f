#!/usr/bin/env python3
"""Hold every net outside the changed list to its entry in the start DEF, byte for byte.

A regular net must keep its whole entry. A supply net must keep its wiring, and its connections may differ only in
the cells that the lists name as added or removed.
"""
import argparse
import sys

from def_nets import DefError, entry_text, plain_name, read_names, read_sections, split_entry

NAME = "held_nets"


def compare(start_path, result_path, changed, removed, cells):
    start_lines, start = read_sections(start_path)
    result_lines, result = read_sections(result_path)
    faults = []

    nets = start["NETS"]
    routed = result["NETS"]
    held = [name for name in nets if name not in changed and name not in removed]
    same = 0
    for name in removed:
        if name in routed:
            faults.append(f"listed as removed, but still there: {name}")
    for name in held:
        if name not in routed:
            faults.append(f"removed: {name}")
        elif entry_text(start_lines, nets[name]) != entry_text(result_lines, routed[name]):
            faults.append(f"differs: {name}")
        else:
            same += 1
    for name in routed:
        if name not in nets and name not in changed:
            faults.append(f"added: {name}")

    supplies = start["SPECIALNETS"]
    for name, span in supplies.items():
        if name not in result["SPECIALNETS"]:
            faults.append(f"removed supply: {name}")
            continue
        old_pins, old_rest = split_entry(entry_text(start_lines, span))
        new_pins, new_rest = split_entry(entry_text(result_lines, result["SPECIALNETS"][name]))
        if old_rest != new_rest:
            faults.append(f"supply wiring differs: {name}")
        moved = set(old_pins) ^ set(new_pins)
        strangers = sorted({plain_name(instance) for instance, _ in moved} - cells)
        for instance in strangers:
            faults.append(f"supply connection differs: {name} {instance}")
    for name in result["SPECIALNETS"]:
        if name not in supplies:
            faults.append(f"added supply: {name}")

    return len(held), same, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("result", help="DEF of the result")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--removed", help="list of the nets that the change took out")
    parser.add_argument("--cells", nargs="+", default=[], help="lists of the cells added and removed")
    args = parser.parse_args()
    try:
        changed = set(read_names(args.changed))
        removed = set(read_names(args.removed)) if args.removed else set()
        cells = set()
        for path in args.cells:
            cells.update(read_names(path))
        held, same, faults = compare(args.start, args.result, changed, removed, cells)
    except DefError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)

    print(f"{NAME}: {args.result} against {args.start}")
    print(f"{NAME}: {len(changed)} changed and {len(removed)} removed nets excepted, {held} nets held, "
          f"{same} of them identical")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"FAIL {NAME}: {len(faults)} differences outside the changed list")
        sys.exit(1)
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
