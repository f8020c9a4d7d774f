#!/usr/bin/env python3
"""Copy the hand-off views with faults: in the LEF a pin removed, one turned round, one moved to the far edge
and the supply on M8; in the slow view one setup arc 2 ps short and one clock-to-output 60 ps long; as the
fast view the slow one, renamed, as a session with both corners could write it; in the fast parasitics the
net of one port left out."""
import argparse
import re
import sys

REMOVED = "m_axis_tvalid"
TURNED = "irq"
MOVED = "s_axis_tready"
SUPPLY = "VDD"

SHORT_SETUP = ("s_axis_tvalid", -2.0)
LONG_OUTPUT = ("m_axis_tlast", 60.0)
LOST_NET = "m_axis_tvalid"


def break_lef(text):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    width = float(size.group(1))
    pins = re.split(r"(?m)^(?=  PIN )", text)
    found = set()
    kept = []
    for block in pins:
        name = block.split()[1] if block.startswith("  PIN ") else None
        if name == REMOVED:
            found.add(name)
            continue
        if name == TURNED:
            block = re.sub(r"DIRECTION OUTPUT", "DIRECTION INPUT", block)
            found.add(name)
        if name == MOVED:
            def mirror(rect):
                x1, y1, x2, y2 = (float(value) for value in rect.groups())
                return f"RECT  {width - x2:g} {y1:g} {width - x1:g} {y2:g}"
            block = re.sub(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", mirror, block)
            found.add(name)
        if name == SUPPLY:
            block = block.replace("LAYER M9", "LAYER M8")
            found.add(name)
        kept.append(block)
    missing = {REMOVED, TURNED, MOVED, SUPPLY} - found
    if missing:
        sys.exit(f"break_handoff_views.py: the LEF has no pin {' '.join(sorted(missing))}")
    return "".join(kept)


def shift_values(group, table, amount):
    """Add amount to every value of the named tables in one timing group."""
    def shifted(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + amount:.2f}", match.group(2))
        return match.group(1) + values + match.group(3)
    return re.subn(rf"({table}\(\w+\) {{\s*values\()(.*?)(\);)", shifted, group, flags=re.S)


def break_timing_group(text, pin, pick, table, amount):
    start = text.find(f'pin("{pin}")')
    following = re.compile(r"\n    (?:pin|bus)\(").search(text, start + 1)
    end = following.start() if following else -1
    if start < 0 or end < 0:
        sys.exit(f"break_handoff_views.py: the view has no pin {pin}")
    block = text[start:end]
    groups = re.split(r"(?m)^(?=      timing\(\) {)", block)
    changed = 0
    for index, group in enumerate(groups):
        if group.startswith("      timing() {") and pick(group):
            groups[index], count = shift_values(group, table, amount)
            changed += count
    if not changed:
        sys.exit(f"break_handoff_views.py: no {table} table of {pin} to change")
    return text[:start] + "".join(groups) + text[end:]


def break_slow_view(text):
    pin, amount = SHORT_SETUP
    text = break_timing_group(text, pin, lambda group: "timing_type : setup_rising;" in group,
                              "rise_constraint", amount)
    # the late arc is the group without an sdf_cond
    pin, amount = LONG_OUTPUT
    return break_timing_group(text, pin, lambda group: "rising_edge" in group and "sdf_cond" not in group,
                              "cell_rise", amount)


def break_spef(text, net):
    number = re.search(rf"(?m)^(\*\d+) {re.escape(net)}$", text)
    if not number:
        sys.exit(f"break_handoff_views.py: the SPEF names no net {net}")
    section = re.search(rf"(?ms)^\*D_NET {re.escape(number.group(1))} .*?^\*END\n", text)
    if not section:
        sys.exit(f"break_handoff_views.py: the SPEF has no parasitics of {net}")
    return text[:section.start()] + text[section.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs=2, metavar=("LEF", "COPY"), required=True)
    parser.add_argument("--slow-view", nargs=3, metavar=("LIB", "SLOW_COPY", "FAST_COPY"), required=True)
    parser.add_argument("--spef", nargs=2, metavar=("SPEF", "COPY"), required=True)
    args = parser.parse_args()

    lef, lef_copy = args.lef
    open(lef_copy, "w").write(break_lef(open(lef).read()))

    slow, slow_copy, fast_copy = args.slow_view
    text = open(slow).read()
    open(slow_copy, "w").write(break_slow_view(text))
    text, count = re.subn(r"^library \((\w+)_ss\)", r"library (\1_ff)", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"break_handoff_views.py: {slow} names no slow library")
    open(fast_copy, "w").write(text)

    spef, spef_copy = args.spef
    open(spef_copy, "w").write(break_spef(open(spef).read(), LOST_NET))

    print(f"{lef_copy}: {REMOVED} removed, {TURNED} turned to an input, {MOVED} on the far edge, {SUPPLY} on M8")
    print(f"{slow_copy}: setup of {SHORT_SETUP[0]} {-SHORT_SETUP[1]:g} ps short, "
          f"late clock to {LONG_OUTPUT[0]} {LONG_OUTPUT[1]:g} ps long")
    print(f"{fast_copy}: the slow view under the fast view's name")
    print(f"{spef_copy}: no parasitics of net {LOST_NET}")


if __name__ == "__main__":
    main()
