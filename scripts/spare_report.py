#!/usr/bin/env python3
"""Spare cells of a layout by type, the used ones with their distance from the pins that they connect, and the
free ones within reach of given points."""
import argparse
import re
from collections import defaultdict

from check_floorplan import placed_box, read_def, read_lefs, read_names, read_spare_table

TYPES = ("INV", "NAND2", "NOR2", "AOI21", "OAI21", "XOR2", "BUF", "flop", "tie")

# a flop's clock, scan enable and scan input say nothing of where its logic is
SKIPPED_PINS = {"CLK", "SE", "SI"}


def spare_type(cluster, instance):
    kind = re.sub(r"_\d+$", "", instance[len(cluster["name"]) + 1:])
    return kind if kind in ("flop", "tie") else kind.upper()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="spare cluster table")
    parser.add_argument("def_file", help="layout DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--used", help="spare instances that a fix used, one a line")
    parser.add_argument("--points", help="points to count free spares around, one 'NAME X_UM Y_UM' a line; "
                                         "each used spare's pins' centre where none is given")
    parser.add_argument("--reach", type=float, default=30.0, help="um of Manhattan distance")
    args = parser.parse_args()

    clusters = read_spare_table(args.table)
    design = read_def(args.def_file)
    lefs = read_lefs(args.lef)
    used = read_names(args.used) if args.used else set()
    dbu = design["dbu"]

    def centre(instance):
        if instance == "PIN":
            return None
        component = design["components"].get(instance)
        if component is None or component["location"] is None:
            return None
        box = placed_box(design, lefs, component)
        return (box[0] + box[2]) / 2 / dbu, (box[1] + box[3]) / 2 / dbu

    spares = {}
    for cluster in clusters:
        for cell in cluster["cells"]:
            place = centre(cell["name"])
            if place is None:
                raise SystemExit(f"spare_report.py: spare {cell['name']} is not placed in {args.def_file}")
            spares[cell["name"]] = (spare_type(cluster, cell["name"]), place)
    for name in sorted(used - set(spares)):
        raise SystemExit(f"spare_report.py: used spare {name} is not in {args.table}")

    # spares by type
    totals = defaultdict(lambda: [0, 0])
    for name, (kind, _) in spares.items():
        totals[kind][name in used] += 1
    print(f"spares in {len(clusters)} clusters: type total used free")
    for kind in TYPES:
        print(f"  {kind} {sum(totals[kind])} {totals[kind][1]} {totals[kind][0]}")

    # used spares against the centre of the pins on their nets
    nets = defaultdict(list)
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            nets[inst].append((pin, name))
    points = []
    if used:
        print("used spares: instance type distance_um pins centre_um")
    for name in sorted(used, key=lambda item: (spares[item][0], item)):
        kind, (x, y) = spares[name]
        places = []
        for pin, net in nets[name]:
            if pin in SKIPPED_PINS:
                continue
            for inst, other in design["nets"][net]["pins"]:
                if inst == "PIN":
                    location = design["pins"].get(other, {}).get("location")
                    place = location and (location[0] / dbu, location[1] / dbu)
                else:
                    place = None if inst == name else centre(inst)
                if place:
                    places.append(place)
        if not places:
            print(f"  {name} {kind} - 0 no pins")
            continue
        px = sum(place[0] for place in places) / len(places)
        py = sum(place[1] for place in places) / len(places)
        print(f"  {name} {kind} {abs(x - px) + abs(y - py):.3f} {len(places)} ({px:.3f}, {py:.3f})")
        points.append((name, px, py))

    # free spares within reach
    if args.points:
        points = []
        for line in open(args.points):
            words = line.split()
            if words and not words[0].startswith("#"):
                points.append((words[0], float(words[1]), float(words[2])))
    if points:
        print(f"free spares within {args.reach:g} um: point " + " ".join(TYPES))
    for label, px, py in points:
        near = defaultdict(int)
        for name, (kind, (x, y)) in spares.items():
            if name not in used and abs(x - px) + abs(y - py) <= args.reach:
                near[kind] += 1
        print(f"  {label} ({px:.3f}, {py:.3f}) " + " ".join(str(near[kind]) for kind in TYPES))


if __name__ == "__main__":
    main()
