#!/usr/bin/env python3
"""Copy the routed entries of the listed nets into a DEF file, leaving every other line of it as it is."""
import argparse
import re
import sys

from def_nets import DefError, entry_text, read_names, read_sections, split_entry


def drop_rule(name, text, rule):
    """The routing session's spacing rule leaves the widths at their defaults, so its name goes from each wire."""
    text = re.sub(rf" TAPERRULE {re.escape(rule)}\s+", " ", text)
    text = text.replace(f" + NONDEFAULTRULE {rule}", "")
    if re.search(rf"\b{re.escape(rule)}\b", text):
        raise DefError(f"net {name} still names the rule {rule} after it was taken out")
    return text


def splice(base_path, routed_path, names, out_path, rule=None):
    lines, sections = read_sections(base_path)
    routed_lines, routed_sections = read_sections(routed_path)
    base_nets = sections["NETS"]
    routed_nets = routed_sections["NETS"]

    replaced = {}
    for name in names:
        if name not in base_nets:
            raise DefError(f"net {name} is not among the nets of {base_path}")
        if name not in routed_nets:
            raise DefError(f"net {name} is not among the regular nets of {routed_path}")
        old = entry_text(lines, base_nets[name])
        new = entry_text(routed_lines, routed_nets[name])
        if rule:
            new = drop_rule(name, new, rule)
        old_pins, _ = split_entry(old)
        new_pins, rest = split_entry(new)
        if sorted(old_pins) != sorted(new_pins):
            raise DefError(f"net {name} has other connections in {routed_path} than in {base_path}")
        if len(new_pins) > 1 and "+ ROUTED" not in rest:
            raise DefError(f"net {name} has {len(new_pins)} connections and no wire in {routed_path}")
        replaced[base_nets[name][0]] = (base_nets[name][1], new)

    with open(out_path, "w") as out:
        index = 0
        while index < len(lines):
            if index in replaced:
                stop, text = replaced[index]
                out.write(text)
                index = stop
            else:
                out.write(lines[index])
                index += 1
    return len(replaced)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF whose listed nets get the routed wiring")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="list of the routed nets, one a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-rule", help="routing rule of the session whose name is taken out of the wiring")
    args = parser.parse_args()
    try:
        count = splice(args.base, args.routed, read_names(args.nets), args.out, args.drop_rule)
    except DefError as error:
        print(f"splice_nets: {error}")
        sys.exit(1)
    print(f"splice_nets: {count} nets routed into {args.out}")


if __name__ == "__main__":
    main()
