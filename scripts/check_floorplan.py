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
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        component = {"master": words[2], "status": None, "location": None, "orient": "N", "halo": None}
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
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


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF and the flow settings to the floorplan and scan targets; "
                    "start utilization comes from the DEF of --start, the rest from the placed DEF.")
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--start", required=True, help="DEF at the start of placement, for utilization")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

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
    check_chains(placed, lefs, settings, int(settings["SCAN_CHAINS"]), errors, notes)

    for note in notes:
        print(note)
    for error in errors:
        print(f"FAIL {error}")
    print(f"{len(errors)} rules broken" if errors else "floorplan and scan targets met")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
