#!/usr/bin/env python3
"""Write three copies of a placed DEF and its spare table that break the spare rules: the spine's clusters left out,
one spare input untied, and one spare flop taken out of its chain."""
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))

from def_nets import DefError, entries, plain_name, read_lines, read_names, section_bounds, split_entry  # noqa: E402


def read_table(path):
    lines = read_lines(path)
    clusters = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 6:
            raise DefError(f"{path}: unparsed line: {line.strip()[:80]}")
        clusters.append({"name": words[0], "region": words[1], "cells": [word.split(":")[0] for word in words[5:]],
                         "line": line})
    return lines, clusters


class Design:
    def __init__(self, path):
        self.lines = read_lines(path)
        start, end = section_bounds(self.lines, "COMPONENTS", path)
        self.components = [(plain_name(name), self.lines[first:stop]) for name, first, stop in
                           entries(self.lines, start, end, path)]
        self.head = self.lines[:start]
        self.middle_start = end
        start, end = section_bounds(self.lines, "NETS", path)
        self.middle = self.lines[self.middle_start:start]
        self.tail = self.lines[end:]
        self.nets = {}
        for name, first, stop in entries(self.lines, start, end, path):
            connections, rest = split_entry("".join(self.lines[first:stop]))
            self.nets[name] = {"pins": list(connections), "rest": rest}

    def net_of(self, instance, pin):
        for name, net in self.nets.items():
            if (instance, pin) in [(plain_name(inst), each) for inst, each in net["pins"]]:
                return name
        return None

    def take(self, instance, pin):
        name = self.net_of(instance, pin)
        if name is not None:
            self.nets[name]["pins"] = [(inst, each) for inst, each in self.nets[name]["pins"]
                                       if (plain_name(inst), each) != (instance, pin)]
        return name

    def bypass(self, flop):
        """Connect what the flop's scan input comes from straight to what its output feeds."""
        source = self.net_of(flop, "SI")
        output = self.take(flop, "QN")
        if source is None or output is None:
            raise DefError(f"spare flop {flop} has no scan input or output net")
        self.nets[source]["pins"] += self.nets.pop(output)["pins"]
        return source

    def remove(self, instances):
        self.components = [(name, text) for name, text in self.components if name not in instances]
        for name in list(self.nets):
            pins = [(inst, pin) for inst, pin in self.nets[name]["pins"] if plain_name(inst) not in instances]
            if pins:
                self.nets[name]["pins"] = pins
            else:
                del self.nets[name]

    def write(self, path):
        with open(path, "w") as out:
            out.writelines(self.head)
            out.write(f"COMPONENTS {len(self.components)} ;\n")
            for _, text in self.components:
                out.writelines(text)
            out.writelines(self.middle)
            out.write(f"NETS {len(self.nets)} ;\n")
            for name, net in self.nets.items():
                connections = " ".join(f"( {inst} {pin} )" for inst, pin in net["pins"])
                out.write(f"    - {name} {connections}{net['rest'] or ' ;' + chr(10)}")
            out.writelines(self.tail)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="placed DEF with spare cells")
    parser.add_argument("table", help="its spare cluster table")
    parser.add_argument("out", help="folder for spine, untied and unchained .def and .txt, and names.sed")
    parser.add_argument("--used", help="spare instances that a fix used, which are left alone")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    try:
        table, clusters = read_table(args.table)
        used = set(read_names(args.used)) if args.used else set()

        # the spine's clusters left out, each flop's chain closed over it
        design = Design(args.def_file)
        spine = [cluster for cluster in clusters if cluster["region"] == "spine"]
        if not spine:
            raise DefError(f"{args.table} lists no spine cluster")
        for cluster in spine:
            design.bypass(cluster["name"] + "_flop")
        design.remove({cell for cluster in spine for cell in cluster["cells"]})
        design.write(out / "spine.def")
        with open(out / "spine.txt", "w") as copy:
            copy.writelines(line for line in table if all(line is not cluster["line"] for cluster in spine))

        # one spare input moved off its tie onto a net of its own
        free = [cluster["name"] for cluster in clusters if not used & set(cluster["cells"])]
        if not free:
            raise DefError("every cluster has a used spare")
        gate = free[0] + "_nand2_0"
        design = Design(args.def_file)
        if design.take(gate, "B") is None:
            raise DefError(f"{gate} B is on no net")
        design.nets[gate + "_B"] = {"pins": [(gate, "B")], "rest": " + USE SIGNAL ;\n"}
        design.write(out / "untied.def")
        (out / "untied.txt").write_text("".join(table))

        # one spare flop out of its chain, its scan input tied
        flop = free[0] + "_flop"
        design = Design(args.def_file)
        design.bypass(flop)
        design.take(flop, "SI")
        tie = design.net_of(free[0] + "_tie", "L")
        if tie is None:
            raise DefError(f"{free[0]}_tie drives no net")
        design.nets[tie]["pins"].append((flop, "SI"))
        design.write(out / "unchained.def")
        (out / "unchained.txt").write_text("".join(table))
    except DefError as error:
        sys.exit(f"break_spares.py: {error}")

    (out / "names.sed").write_text(f"s/@CLUSTER@/{free[0]}/g\n")
    print(f"left out {len(spine)} spine clusters, untied {gate} B, took {flop} out of its chain")


if __name__ == "__main__":
    main()
