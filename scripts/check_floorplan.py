#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SUPPLY_USES = {"POWER", "GROUND"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROW_CELL = re.compile(r"^g_row\[(\d+)\]\.u_mac_row\.")
OPERAND_BANKS = "*u_bank_*"

# Timing-driven placement after the guides are removed can draw part of a row out of its band, so a
# row passes with 80% of its cells in it.
BAND_SHARE = 0.8

# the floorplan sets the split between the bands on the 2.16 um grid of the macros
BAND_STEP = 2.16


def read_settings(path):
    settings = {}
    for line in open(path):
        included = re.match(r"^include\s+(\S+)\s*$", line)
        if included:
            settings.update(read_settings(included.group(1)))
            continue
        found = re.match(r"^([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def layer_index(name):
    found = re.fullmatch(r"M(\d+)", name)
    return int(found.group(1)) if found else None


def layer_range(text):
    low, high = text.split("-")
    return layer_index(low), layer_index(high)


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "block": False}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None:
                macros[name]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL", "x": []}
            elif pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT":
                macros[name]["pins"][pin]["x"] += [float(words[1]), float(words[3])]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def section(text, name):
    found = re.search(r"^%s\b.*?;\s*$(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*$", body, flags=re.M) if item.strip().startswith("-")]


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special": defaultdict(set)}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit(f"check_floorplan.py: no DIEAREA in {path}")
    design["die"] = tuple(int(value) for value in die.groups())
    rows = [tuple(int(value) for value in row.groups()) for row in re.finditer(
        r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    heights = sorted({y for _, y, _, _ in rows})
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    design["rows"] = [(x, y, x + count * step, y + height) for x, y, count, step in rows]
    design["site_rows"] = rows
    design["row_height"] = height
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        component = {"master": words[2], "status": None, "location": None, "orient": "N", "halo": None}
        placed = re.search(r"\+\s*(PLACED|FIRM|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if placed:
            component["status"] = placed.group(1)
            component["location"] = (int(placed.group(2)), int(placed.group(3)))
            component["orient"] = placed.group(4)
        halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", item)
        if halo:
            component["halo"] = tuple(int(value) for value in halo.groups())
        design["components"][clean(words[1])] = component
    for item in statements(section(text, "PINS")):
        words = item.split()
        pin = {"use": "SIGNAL", "layers": set(), "location": None}
        use = re.search(r"\+\s*USE\s+(\S+)", item)
        if use:
            pin["use"] = use.group(1)
        pin["layers"] = set(re.findall(r"\+\s*LAYER\s+(\S+)", item))
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if placed:
            pin["location"] = (int(placed.group(1)), int(placed.group(2)))
        design["pins"][clean(words[1])] = pin
    design["regions"] = [clean(item.split()[1]) for item in statements(section(text, "REGIONS"))]
    for item in statements(section(text, "SPECIALNETS")):
        name = clean(item.split()[1])
        design["special"][name] |= set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
    for item in statements(section(text, "NETS")):
        name = clean(item.split()[1])
        connections = [(clean(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", item))
        design["nets"][name] = {"pins": connections, "layers": layers}
    return design


def cell_area(lefs, master):
    width, height = lefs[master]["size"]
    return width * height


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_utilization(start, lefs, target, errors, notes, minimum=None):
    rows = start["rows"]
    if not rows:
        errors.append("start: the DEF has no rows, so the core is unknown")
        return
    dbu = start["dbu"]
    core = core_box(start)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    used = 0.0
    for name, component in start["components"].items():
        if component["master"] not in lefs:
            errors.append(f"start: no LEF for {component['master']} ({name})")
            return
        if not PHYSICAL.match(component["master"]):
            used += cell_area(lefs, component["master"])
    utilization = 100.0 * used / core_area
    notes.append(f"start utilization {utilization:.1f}% of a {core_area:.0f} um2 core (target {target:g}%)")
    if abs(utilization - target) > 2.0:
        errors.append(f"start utilization {utilization:.1f}% is not within 2 points of {target:g}%")
    if minimum is not None and utilization < minimum:
        errors.append(f"start utilization {utilization:.2f}% is below the least of {minimum:g}%")


def least_utilization(settings):
    text = settings.get("MIN_START_UTILIZATION", "")
    return float(text) if text else None


def check_outline(design, errors, notes):
    x1, y1, x2, y2 = design["die"]
    ratio = (x2 - x1) / (y2 - y1)
    notes.append(f"die {(x2 - x1) / design['dbu']:.3f} x {(y2 - y1) / design['dbu']:.3f} um, aspect {ratio:.3f}")
    if not 0.95 <= ratio <= 1.05:
        errors.append(f"outline aspect {ratio:.3f} is not nearly square (0.95 to 1.05)")


def placed_box(design, lefs, component):
    width, height = lefs[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    dbu = design["dbu"]
    return x, y, x + round(width * dbu), y + round(height * dbu)


def check_macros(design, lefs, halo_target, errors, notes):
    dbu = design["dbu"]
    die_center = (design["die"][0] + design["die"][2]) / 2
    macros = {name: c for name, c in design["components"].items() if lefs.get(c["master"], {}).get("block")}
    notes.append(f"{len(macros)} macros")
    if not macros:
        errors.append("no macros in the DEF")
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "PLACED") or component["location"] is None:
            errors.append(f"macro {name} is not placed")
            continue
        halo = component["halo"]
        if halo is None or min(halo) < round(halo_target * dbu) - 1:
            errors.append(f"macro {name} has no keep-out halo of {halo_target:g} um (halo {halo})")
        box = placed_box(design, lefs, component)
        keep = round(halo_target * dbu) - 1
        for row in design["rows"]:
            if row[0] < box[2] + keep and row[2] > box[0] - keep and row[1] < box[3] + keep and row[3] > box[1] - keep:
                errors.append(f"macro {name}: a row runs inside its keep-out")
                break
        pin_x = [x for pin in lefs[component["master"]]["pins"].values() if pin["use"] not in SUPPLY_USES
                 for x in pin["x"]]
        width = lefs[component["master"]]["size"][0]
        left_in_lef = sum(pin_x) / len(pin_x) < width / 2
        mirrored = component["orient"] in ("FN", "S")
        if component["orient"] not in ("N", "FN", "S", "FS"):
            errors.append(f"macro {name} is turned ({component['orient']}), so its pin edge is not upright")
            continue
        faces = "west" if left_in_lef != mirrored else "east"
        wanted = "east" if (box[0] + box[2]) / 2 < die_center else "west"
        if faces != wanted:
            errors.append(f"macro {name} has its pins facing {faces}, away from its logic toward the {faces} edge")


def mac_rows(design):
    rows = defaultdict(list)
    for name, component in design["components"].items():
        found = ROW_CELL.match(name)
        if found:
            rows[int(found.group(1))].append(component)
    return rows


def planned_band(row, extra_band):
    if row < 2:
        return "north"
    if row < 4:
        return "south"
    return extra_band


def cluster_edges(design, lefs):
    boxes = [placed_box(design, lefs, component) for name, component in design["components"].items()
             if fnmatch.fnmatchcase(name, OPERAND_BANKS) and lefs.get(component["master"], {}).get("block")
             and component["location"] is not None]
    if not boxes:
        return None
    return min(box[1] for box in boxes), max(box[3] for box in boxes)


def check_rows(design, start, lefs, settings, halo, errors, notes):
    extra_band = settings.get("EXTRA_ROW_BAND")
    if extra_band not in ("north", "south"):
        errors.append(f"EXTRA_ROW_BAND is {extra_band}, not north or south, so rows past 3 have no band")
        extra_band = None
    rows = mac_rows(design)
    numbers = sorted(rows)
    if not numbers:
        errors.append("no MAC row cells (g_row[N].u_mac_row) in the placed DEF")
        return
    if numbers != list(range(len(numbers))):
        errors.append(f"the MAC rows are numbered {numbers}, not 0 to {len(numbers) - 1}")
    for name in design["regions"]:
        errors.append(f"region {name} is left in the placed design, past the first global placement")
    edges = cluster_edges(design, lefs)
    if edges is None:
        errors.append("no operand bank macros, so the MAC row bands are unknown")
        return
    dbu = design["dbu"]
    bottom, top = edges
    shares = []
    for row in numbers:
        band = planned_band(row, extra_band)
        if band is None:
            continue
        placed = [component for component in rows[row] if component["location"] is not None]
        inside = 0
        for component in placed:
            middle = component["location"][1] + lefs[component["master"]]["size"][1] * dbu / 2
            inside += middle >= top if band == "north" else middle <= bottom
        share = inside / len(placed) if placed else 0.0
        shares.append(f"{row} {band} {100 * share:.0f}%")
        if share < BAND_SHARE:
            errors.append(f"MAC row {row} has {100 * share:.0f}% of its cells in the {band} band, "
                          f"less than {100 * BAND_SHARE:.0f}%")
    notes.append("MAC rows in their bands: " + ", ".join(shares))

    # band heights from the starting floorplan, against the split of the free height by the rows' cell area
    if not start["rows"] or cluster_edges(start, lefs) is None:
        errors.append("start: no rows or operand banks, so the band heights are unknown")
        return
    core = core_box(start)
    bottom, top = cluster_edges(start, lefs)
    reach = round(halo * dbu)
    height = {"north": (core[3] - top - reach) / dbu, "south": (bottom - reach - core[1]) / dbu}
    area = {"north": 0.0, "south": 0.0}
    for row, components in mac_rows(start).items():
        if planned_band(row, extra_band) is None:
            continue
        area[planned_band(row, extra_band)] += sum(cell_area(lefs, component["master"]) for component in components)
    if not all(area.values()):
        errors.append(f"start: a band holds no MAC row cells "
                      f"({area['north']:.0f} um2 north, {area['south']:.0f} um2 south)")
        return
    planned = (height["north"] + height["south"]) * area["north"] / (area["north"] + area["south"])
    notes.append(f"bands {height['north']:.2f} um north and {height['south']:.2f} um south, "
                 f"{planned:.2f} um north by row area")
    if abs(height["north"] - planned) > BAND_STEP:
        errors.append(f"the north band is {height['north']:.2f} um high, not {planned:.2f} um "
                      f"as the rows' cell area splits the height")


def check_pins(design, settings, signal_layers, supply_top, errors, notes):
    x1, y1, x2, y2 = design["die"]
    tolerance = design["dbu"]
    plan = {edge: settings.get(f"PINS_{edge.upper()}", "").split() for edge in ("west", "east", "north", "south")}
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            if pin["layers"] != {supply_top}:
                errors.append(f"supply pin {name} is on {sorted(pin['layers'])}, not on {supply_top} alone")
            continue
        wanted = [edge for edge, patterns in plan.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if len(wanted) != 1:
            errors.append(f"pin {name} has {len(wanted)} planned edges")
            continue
        if pin["location"] is None:
            errors.append(f"pin {name} is not placed")
            continue
        x, y = pin["location"]
        edges = [edge for edge, near in (("west", x - x1), ("east", x2 - x), ("south", y - y1), ("north", y2 - y))
                 if abs(near) <= tolerance]
        if wanted[0] not in edges:
            errors.append(f"pin {name} is on the {'/'.join(edges) or 'inside'} edge, planned {wanted[0]}")
        counts[wanted[0]] += 1
        for layer in pin["layers"]:
            index = layer_index(layer)
            if index is None or not signal_layers[0] <= index <= signal_layers[1]:
                errors.append(f"pin {name} is on {layer}, outside the signal layers")
    notes.append("pins " + ", ".join(f"{edge} {counts[edge]}" for edge in ("west", "east", "north", "south")))


def check_layers(design, settings, errors, notes):
    signal = layer_range(settings.get("SIGNAL_LAYERS", "M0-M0"))
    supply = [layer_index(name) for name in settings.get("SUPPLY_LAYERS", "").split()]
    notes.append(f"signal layers M{signal[0]} to M{signal[1]}, supply mesh on {settings.get('SUPPLY_LAYERS', 'none')}")
    if signal[0] < 1 or signal[1] != 7:
        errors.append(f"signal routing is set to {settings.get('SIGNAL_LAYERS')}, not up to M7")
    if sorted(supply) != [8, 9]:
        errors.append(f"the supply layers are {settings.get('SUPPLY_LAYERS')}, not M8 and M9")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        if not {"M8", "M9"} <= layers:
            errors.append(f"supply net {net} has no mesh on M8 and M9 (layers {sorted(layers)})")
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if layer_index(layer) > 7]
        if high:
            errors.append(f"signal net {name} is routed on {sorted(high)}")
            break
    return signal


def check_chains(design, lefs, settings, chains, errors, notes):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                continue
            master = components.get(inst, {}).get("master")
            direction = lefs.get(master, {}).get("pins", {}).get(pin, {}).get("direction")
            if direction == "INPUT":
                loads[name].append((inst, pin))
            elif direction == "OUTPUT":
                driver[name] = (inst, pin)
    port_net = {pin: net for (inst, pin), net in net_of.items() if inst == "PIN"}

    # a chain's end may reach its port through an AND with scan_mode, which holds the port low in functional mode
    def scan_mode_gated(inst, pin):
        net = net_of.get((inst, "B" if pin == "A" else "A"))
        inversions = 0
        while net in driver and re.match(r"(BUF|INV)", components[driver[net][0]]["master"]):
            inversions += components[driver[net][0]]["master"].startswith("INV")
            net = net_of.get((driver[net][0], "A"))
        return net is not None and net == port_net.get("scan_mode") and inversions % 2 == 0

    def next_stage(net):
        found = []
        seen = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                master = components[inst]["master"]
                if pin == "SI" or (master.startswith("DLL") and pin == "D"):
                    found.append(inst)
                elif re.match(r"(BUF|INV|CKINV|HB)", master) and pin == "A" and (inst, "Y") in net_of:
                    queue.append(net_of[(inst, "Y")])
                elif master.startswith("AND2") and (inst, "Y") in net_of and scan_mode_gated(inst, pin):
                    queue.append(net_of[(inst, "Y")])
            found += [f"PIN {pin}" for (inst, pin) in design["nets"][current]["pins"]
                      if inst == "PIN" and pin.startswith("scan_out")]
        return found

    exclude = settings.get("SCAN_EXCLUDE", "").split()
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDF")}
    stitched = set()
    lengths = []
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        if start is None:
            errors.append(f"scan_in[{chain}] drives no net")
            continue
        net = start
        flops = []
        end = None
        for _ in range(len(components) + 1):
            found = next_stage(net)
            if len(found) != 1:
                errors.append(f"chain {chain}: {len(found)} next stages after {flops[-1] if flops else 'scan_in'}")
                break
            if found[0].startswith("PIN "):
                end = found[0][4:]
                break
            inst = found[0]
            if inst in stitched:
                errors.append(f"chain {chain}: {inst} is in two chains or a loop")
                break
            master = components[inst]["master"]
            if master.startswith("SDF"):
                flops.append(inst)
                stitched.add(inst)
                net = net_of.get((inst, "QN"))
            else:
                net = net_of.get((inst, "Q"))
            if net is None:
                errors.append(f"chain {chain}: {inst} drives nothing")
                break
        if end != f"scan_out[{chain}]":
            errors.append(f"chain {chain} does not end at scan_out[{chain}] (ends at {end})")
        if flops and any(flops[-1].startswith(prefix + ".") for prefix in exclude):
            errors.append(f"chain {chain} ends on synchronizer flop {flops[-1]}")
        lengths.append(len(flops))
    notes.append(f"scan chains {len(lengths)}, lengths {lengths}, {len(stitched)} of {len(scan_flops)} scan flops")
    if len(lengths) > 1 and max(lengths) - min(lengths) > 1:
        errors.append(f"scan chains are not balanced: {min(lengths)} to {max(lengths)} flops")
    if stitched != scan_flops:
        errors.append(f"{len(scan_flops - stitched)} scan flops are in no chain")
    for chain in range(chains, chains + 8):
        if f"scan_in[{chain}]" in design["pins"]:
            errors.append(f"scan_in[{chain}] exists beyond the {chains} planned chains")
    return stitched


# spare cells by kind, each cluster's cells named after it, and the control region's second AOI21 and OAI21
# (Plan, Spare cells)
SPARE_KINDS = {"inv_0": "INVx1", "inv_1": "INVx1", "nand2_0": "NAND2x1", "nand2_1": "NAND2x1", "nor2_0": "NOR2x1",
               "nor2_1": "NOR2x1", "aoi21_0": "AOI21x1", "oai21_0": "OAI21x1", "xor2": "XOR2x1", "buf": "BUFx2",
               "flop": "SDFHx1", "tie": "TIELOx1"}
CONTROL_KINDS = {"aoi21_1": "AOI21x1", "oai21_1": "OAI21x1"}
SPARE_GATES = {"inv_0", "inv_1", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "aoi21_0", "oai21_0", "aoi21_1", "oai21_1",
               "xor2", "buf"}
SPARE_REGIONS = ("grid", "spine", "control")
SPARE_CLOCKS = ("clk", "lite_clk")
SPARE_REACH = 20.0

# the database's names of the DEF orientations, which a table may also use
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# cells that a clock or a scan path may pass without changing what it carries
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_spare_table(path):
    clusters = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"check_floorplan.py: {error.strerror}: {path}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            cells = []
            for word in words[5:]:
                instance, master, x, y, orient = word.split(":")
                cells.append({"name": instance, "master": master, "x": float(x), "y": float(y),
                              "orient": ORIENTATIONS.get(orient, orient)})
            clusters.append({"name": words[0], "region": words[1], "x": float(words[2]), "y": float(words[3]),
                             "clock": words[4], "cells": cells})
        except (ValueError, IndexError):
            sys.exit(f"check_floorplan.py: {path}:{number}: unparsed line: {line[:80]}")
    if not clusters:
        sys.exit(f"check_floorplan.py: {path} lists no spare cluster")
    return clusters


def read_names(path):
    try:
        return {line.strip() for line in open(path) if line.strip() and not line.startswith("#")}
    except OSError as error:
        sys.exit(f"check_floorplan.py: {error.strerror}: {path}")


def spare_kind(cluster, instance):
    prefix = cluster["name"] + "_"
    return instance[len(prefix):] if instance.startswith(prefix) else None


def check_spare_places(design, lefs, clusters, errors, notes):
    dbu = design["dbu"]
    components = design["components"]
    listed = set()
    regions = defaultdict(int)
    area = 0.0
    for cluster in clusters:
        name = cluster["name"]
        regions[cluster["region"]] += 1
        if cluster["region"] not in SPARE_REGIONS:
            errors.append(f"spare cluster {name} is in region {cluster['region']}, "
                          f"not one of {', '.join(SPARE_REGIONS)}")
        if cluster["clock"] not in SPARE_CLOCKS:
            errors.append(f"spare cluster {name} has clock {cluster['clock']}, not clk or lite_clk")
        kinds = [spare_kind(cluster, cell["name"]) for cell in cluster["cells"]]
        planned = dict(SPARE_KINDS, **(CONTROL_KINDS if cluster["region"] == "control" else {}))
        if sorted(kinds, key=str) != sorted(planned):
            errors.append(f"spare cluster {name} lists {len(kinds)} cells, not one each of "
                          f"{' '.join(name + '_' + kind for kind in planned)}")
        boxes = []
        missing = []
        moved = []
        for cell, kind in zip(cluster["cells"], kinds):
            instance = cell["name"]
            listed.add(instance)
            if kind in planned:
                family = planned[kind] + "_ASAP7_75t_"
                flavour = ("L" if cluster["region"] == "spine" else "R") if kind in SPARE_GATES else None
                if not cell["master"].startswith(family) or flavour and cell["master"] != family + flavour:
                    errors.append(f"spare {instance} is listed as {cell['master']}, not {family}{flavour or '*'}")
            component = components.get(instance)
            if component is None:
                missing.append(instance)
                continue
            origin = (round(cell["x"] * dbu), round(cell["y"] * dbu))
            if component["master"] != cell["master"]:
                errors.append(f"spare {instance} is {component['master']}, listed {cell['master']}")
            elif component["location"] != origin or component["orient"] != cell["orient"]:
                moved.append(f"{instance} at {component['location']} {component['orient']}, "
                             f"listed {origin} {cell['orient']}")
            if component["master"] in lefs and component["location"] is not None:
                boxes.append(placed_box(design, lefs, component))
                area += cell_area(lefs, component["master"])
        if missing:
            errors.append(f"spare cluster {name}: {len(missing)} cells not in the DEF, the first {missing[0]}")
        if moved:
            errors.append(f"spare cluster {name}: {len(moved)} cells off their listed place, the first {moved[0]}")
        if boxes:
            centre = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                      (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
            if abs(centre[0] - cluster["x"] * dbu) > 1 or abs(centre[1] - cluster["y"] * dbu) > 1:
                errors.append(f"spare cluster {name} is listed at ({cluster['x']:.3f}, {cluster['y']:.3f}) um, "
                              f"its cells' centre is ({centre[0] / dbu:.3f}, {centre[1] / dbu:.3f}) um")
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in listed)
    if unlisted:
        errors.append(f"{len(unlisted)} spare instances of the DEF are not in the table, the first {unlisted[0]}")
    counts = ", ".join(f"{region} {regions[region]}" for region in SPARE_REGIONS)
    notes.append(f"spare clusters {len(clusters)} ({counts}), {len(listed)} cells, {area:.1f} um2")


def check_spare_reach(design, clusters, errors, notes):
    # half database units, so that every site centre and cluster centre is a whole number
    dbu = design["dbu"]
    limit = round(SPARE_REACH * dbu * 2)
    height = design["row_height"]
    centres = [(round(cluster["x"] * dbu * 2), round(cluster["y"] * dbu * 2), cluster["name"]) for cluster in clusters]
    rows = defaultdict(list)
    for x, y, count, step in design["site_rows"]:
        rows[2 * y + height].append((2 * x + step, 2 * step, count))
    if not rows:
        errors.append("the DEF has no rows, so the spare reach is unknown")
        return

    sites = 0
    worst = (-1, None, None, None)
    far = []
    for y, segments in sorted(rows.items()):
        # the distance along the row is the lower envelope of one V per cluster, and only the clusters
        # that lie below the others somewhere on the row are kept, in order of x
        envelope = []
        for cx, dy, name in sorted((cx, abs(y - cy), name) for cx, cy, name in centres):
            if envelope and envelope[-1][1] + cx - envelope[-1][0] <= dy:
                continue
            while envelope and dy + cx - envelope[-1][0] <= envelope[-1][1]:
                envelope.pop()
            envelope.append((cx, dy, name))
        reach = sorted((cx - limit + dy, cx + limit - dy) for cx, dy, name in envelope if dy <= limit)

        for first, pitch, count in segments:
            sites += count

            # the farthest site: a row end, or a site beside the crossing of two neighbouring Vs
            candidates = {0, count - 1}
            for (ax, ady, _), (bx, bdy, _) in zip(envelope, envelope[1:]):
                index = (ax + bx + bdy - ady - 2 * first) // (2 * pitch)
                candidates |= {min(max(index, 0), count - 1), min(max(index + 1, 0), count - 1)}
            for index in candidates:
                x = first + index * pitch
                distance, name = min((abs(x - cx) + dy, name) for cx, dy, name in envelope)
                if distance > worst[0]:
                    worst = (distance, name, x, y)

            # sites outside every cluster's reach
            position = 0
            for low, high in reach:
                start = max(-(-(low - first) // pitch), 0)
                stop = min((high - first) // pitch, count - 1)
                if start > stop:
                    continue
                if start > position:
                    far.append((y, first + position * pitch, first + (start - 1) * pitch))
                position = max(position, stop + 1)
            if position < count:
                far.append((y, first + position * pitch, first + (count - 1) * pitch))

    def um(value):
        return value / dbu / 2

    distance, name, x, y = worst
    notes.append(f"spare reach: worst site {um(distance):.3f} um from the nearest cluster {name}, at "
                 f"({um(x):.3f}, {um(y):.3f}) um, of {sites} sites in {len(design['site_rows'])} rows")
    if not far:
        return

    # far sites gathered into areas of neighbouring rows, within a micron of each other along the rows
    pitch = 2 * design["site_rows"][0][3]
    areas = [[x1, y, x2, y, (x2 - x1) // pitch + 1] for y, x1, x2 in far]
    gap = round(2 * dbu)
    merged = True
    while merged:
        merged = False
        kept = []
        for area in areas:
            for other in kept:
                if other[1] - 2 * height <= area[3] and area[1] <= other[3] + 2 * height \
                        and area[0] <= other[2] + gap and area[2] >= other[0] - gap:
                    other[:] = [min(other[0], area[0]), min(other[1], area[1]), max(other[2], area[2]),
                                max(other[3], area[3]), other[4] + area[4]]
                    merged = True
                    break
            else:
                kept.append(area)
        areas = kept
    areas.sort(key=lambda area: -area[4])
    notes.append(f"spare reach: {sum(area[4] for area in areas)} sites further than {SPARE_REACH:g} um from every "
                 f"cluster, in {len(areas)} areas")
    for x1, y1, x2, y2, count in areas[:10]:
        notes.append(f"spare reach: {count} sites further than {SPARE_REACH:g} um within ({um(x1):.3f}, {um(y1):.3f}) "
                     f"to ({um(x2):.3f}, {um(y2):.3f}) um")
    errors.append(f"standard-cell sites lie further than {SPARE_REACH:g} um from every spare cluster's centre")


def connectivity(design, lefs):
    net_of = {}
    driver = {}
    for name, net in design["nets"].items():
        for inst, pin in net["pins"]:
            net_of[(inst, pin)] = name
            if inst == "PIN":
                driver.setdefault(name, ("PIN", pin))
                continue
            master = design["components"].get(inst, {}).get("master")
            if lefs.get(master, {}).get("pins", {}).get(pin, {}).get("direction") == "OUTPUT":
                driver[name] = (inst, pin)
    return net_of, driver


def pin_direction(design, lefs, inst, pin):
    master = design["components"].get(inst, {}).get("master")
    return lefs.get(master, {}).get("pins", {}).get(pin, {}).get("direction")


def signal_pins(design, lefs, inst, direction):
    master = design["components"].get(inst, {}).get("master")
    return sorted(pin for pin, data in lefs.get(master, {}).get("pins", {}).items()
                  if data["direction"] == direction and data["use"] not in SUPPLY_USES)


def trace_back(design, lefs, net_of, driver, net):
    """The port that a net comes from through buffers and inverters, and the cells passed."""
    passed = []
    for _ in range(len(design["components"]) + 1):
        if net not in driver:
            return None, passed
        inst, pin = driver[net]
        if inst == "PIN":
            return pin, passed
        master = design["components"][inst]["master"]
        passed.append(f"{inst} ({master})")
        inputs = signal_pins(design, lefs, inst, "INPUT")
        if not PASSING.match(master) or len(inputs) != 1:
            return None, passed
        net = net_of.get((inst, inputs[0]))
    return None, passed


def check_spare_nets(design, lefs, clusters, used, errors):
    net_of, driver = connectivity(design, lefs)
    components = design["components"]
    for cluster in clusters:
        instances = {cell["name"]: spare_kind(cluster, cell["name"]) for cell in cluster["cells"]
                     if cell["name"] in components}
        tie = cluster["name"] + "_tie"
        tie_net = net_of.get((tie, "L"))
        if tie in instances and tie not in used:
            if tie_net is None:
                errors.append(f"spare tie {tie} drives no net")
            else:
                for inst, pin in design["nets"][tie_net]["pins"]:
                    if (inst, pin) == (tie, "L"):
                        continue
                    if inst not in instances or pin_direction(design, lefs, inst, pin) != "INPUT":
                        errors.append(f"spare tie {tie} net {tie_net} drives {inst} {pin}, "
                                      f"not a spare input of its cluster")

        for inst, kind in sorted(instances.items()):
            if inst in used or (kind not in SPARE_KINDS and kind not in CONTROL_KINDS) or kind == "tie":
                continue

            # inputs tied
            for pin in ["D"] if kind == "flop" else signal_pins(design, lefs, inst, "INPUT"):
                net = net_of.get((inst, pin))
                if tie_net is None or net != tie_net:
                    errors.append(f"spare input {inst} {pin} is on {net or 'no net'}, not tied by {tie}")

            # outputs unloaded, but for the chain
            if kind != "flop":
                for pin in signal_pins(design, lefs, inst, "OUTPUT"):
                    net = net_of.get((inst, pin))
                    if net is not None and len(design["nets"][net]["pins"]) > 1:
                        errors.append(f"spare output {inst} {pin} is loaded on net {net}")
                continue
            net = net_of.get((inst, "QN"))
            found = None
            for _ in range(len(components) + 1):
                if net is None:
                    break
                others = [(other, pin) for other, pin in design["nets"][net]["pins"] if driver.get(net) != (other, pin)]
                if len(others) != 1:
                    found = f"{len(others)} loads on net {net}"
                    break
                other, pin = others[0]
                master = components.get(other, {}).get("master", "")
                if other == "PIN" and pin.startswith("scan_out") or pin == "SI" and master.startswith("SDF") \
                        or pin == "D" and master.startswith("DLL"):
                    break
                passing = PASSING.match(master) or master.startswith("AND2")
                if passing and pin_direction(design, lefs, other, pin) == "INPUT":
                    net = net_of.get((other, signal_pins(design, lefs, other, "OUTPUT")[0]))
                    continue
                found = f"{other} {pin}"
                break
            if found:
                errors.append(f"spare flop {inst} QN drives {found}, not the next scan element alone")


def check_spare_flops(design, lefs, clusters, stitched, errors):
    net_of, driver = connectivity(design, lefs)
    for cluster in clusters:
        flop = cluster["name"] + "_flop"
        if flop not in design["components"]:
            continue
        if flop not in stitched:
            errors.append(f"spare flop {flop} is in no scan chain")
        port, passed = trace_back(design, lefs, net_of, driver, net_of.get((flop, "SE")))
        if port != "scan_en":
            reached = port or (passed[-1] if passed else "no net")
            errors.append(f"spare flop {flop} SE is not on scan_en (reaches {reached})")
        port, passed = trace_back(design, lefs, net_of, driver, net_of.get((flop, "CLK")))
        gates = [cell for cell in passed if "(ICG" in cell]
        if gates:
            errors.append(f"spare flop {flop} clock passes the clock gate {gates[0]}")
        elif port is None:
            errors.append(f"spare flop {flop} clock reaches no port (stops at {passed[-1] if passed else 'no net'})")
        elif port != cluster["clock"]:
            errors.append(f"spare flop {flop} hangs on {port}, planned {cluster['clock']}")


def check_spares(design, lefs, table, used_list, stitched, errors, notes):
    clusters = read_spare_table(table)
    used = read_names(used_list) if used_list else set()
    cells = {cell["name"] for cluster in clusters for cell in cluster["cells"]}
    for name in sorted(used - cells):
        errors.append(f"used spare {name} is not in the spare table")
    if used_list:
        notes.append(f"spare cells used by a fix {len(used & cells)}, held to place, master, chain and clock alone")
    check_spare_places(design, lefs, clusters, errors, notes)
    check_spare_reach(design, clusters, errors, notes)
    check_spare_nets(design, lefs, clusters, used, errors)
    check_spare_flops(design, lefs, clusters, stitched, errors)


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF and the flow settings to the floorplan and scan targets; "
                    "start utilization comes from the DEF of --start, the rest from the placed DEF.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF at the start of placement, for utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", metavar="TABLE", help="spare cluster table that the placed DEF is held to")
    parser.add_argument("--spares-used", metavar="FILE",
                        help="spare instances that a fix used, held only to their place, master, chain and clock")
    args = parser.parse_args()
    if args.spares_used and not args.spares:
        parser.error("--spares-used needs --spares")

    settings = read_settings(args.settings)
    lefs = read_lefs(args.lef)
    placed = read_def(args.placed)
    start = read_def(args.start)
    errors = []
    notes = []

    check_utilization(start, lefs, float(settings["CORE_UTILIZATION"]), errors, notes, least_utilization(settings))
    check_outline(placed, errors, notes)
    check_macros(placed, lefs, float(settings["MACRO_HALO"]), errors, notes)
    signal = check_layers(placed, settings, errors, notes)
    supply_top = "M" + str(max(layer_index(name) for name in settings["SUPPLY_LAYERS"].split()))
    check_pins(placed, settings, signal, supply_top, errors, notes)
    check_rows(placed, start, lefs, settings, float(settings["MACRO_HALO"]), errors, notes)
    stitched = check_chains(placed, lefs, settings, int(settings["SCAN_CHAINS"]), errors, notes)
    if args.spares:
        check_spares(placed, lefs, args.spares, args.spares_used, stitched, errors, notes)

    for note in notes:
        print(note)
    for error in errors:
        print(f"FAIL {error}")
    met = "floorplan, scan and spare targets met" if args.spares else "floorplan and scan targets met"
    print(f"{len(errors)} rules broken" if errors else met)
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
