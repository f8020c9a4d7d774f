#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SUPPLY_USES = {"POWER", "GROUND"}
EDGE_TOLERANCE = 0.1
STA_TIMEOUT = 1800


def edge_of(rects, width, height):
    best = None
    for x1, y1, x2, y2 in rects:
        for gap, edge in ((x1, "west"), (width - x2, "east"), (y1, "south"), (height - y2, "north")):
            if best is None or gap < best[0]:
                best = (gap, edge)
    if best is None or best[0] > EDGE_TOLERANCE:
        return None
    return best[1]


def read_def_ports(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        sys.exit(f"check_handoff.py: {path} has no PINS section")
    ports = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        port = {"direction": direction, "use": use.group(1) if use else "SIGNAL", "layers": set(), "rects": []}
        for group in entry.split("+ PORT")[1:] or [entry]:
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", group)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", group)
            if place and place.group(3) != "N":
                sys.exit(f"check_handoff.py: pin {name} is placed {place.group(3)}, and only N is read")
            for layer, *corners in shapes:
                port["layers"].add(layer)
                if place:
                    x, y = float(place.group(1)), float(place.group(2))
                    x1, y1, x2, y2 = [float(value) for value in corners]
                    port["rects"].append(((x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units))
        ports[name] = port
    return (die[2] - die[0], die[3] - die[1]), ports


def read_lef_macro(path, top):
    size = None
    block = False
    pins = {}
    pin = None
    inside = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == top
        elif not inside:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            inside = False
        elif words[0] == "CLASS" and pin is None:
            block = words[1] == "BLOCK"
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set(), "rects": []}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif pin and words[0] == "LAYER":
            pins[pin]["layers"].add(words[1])
        elif pin and words[0] == "RECT":
            pins[pin]["rects"].append(tuple(float(value) for value in words[1:5]))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return size, block, pins


def check_abstract(args, die, ports, errors, notes):
    size, block, pins = read_lef_macro(args.lef, args.top)
    if size is None:
        errors.append(f"the LEF has no macro {args.top}")
        return
    if not block:
        errors.append(f"macro {args.top} is not CLASS BLOCK")
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        errors.append(f"the LEF's size {size[0]:.3f} x {size[1]:.3f} um is not the die's {die[0]:.3f} x {die[1]:.3f} um")

    edges = {}
    for name, port in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            errors.append(f"port {name} has no pin in the LEF")
            continue
        if pin["direction"] != port["direction"]:
            errors.append(f"pin {name} is {pin['direction']} in the LEF, {port['direction']} in the layout")
        if pin["use"] != port["use"]:
            errors.append(f"pin {name} has use {pin['use']} in the LEF, {port['use']} in the layout")
        if pin["layers"] != port["layers"]:
            errors.append(f"pin {name} is on {sorted(pin['layers'])} in the LEF, {sorted(port['layers'])} in the layout")
        if port["use"] in SUPPLY_USES:
            continue
        edge = edge_of(pin["rects"], *size)
        planned = edge_of(port["rects"], *die)
        if edge is None or edge != planned:
            errors.append(f"pin {name} is on the {edge or 'no'} edge in the LEF, {planned} in the layout")
        edges[edge] = edges.get(edge, 0) + 1
    for name in sorted(set(pins) - set(ports)):
        errors.append(f"LEF pin {name} is no port of the layout")

    supplies = [f"{name} on {' '.join(sorted(pin['layers']))}" for name, pin in sorted(pins.items())
                if pin["use"] in SUPPLY_USES]
    counts = ", ".join(f"{edge} {edges.get(edge, 0)}" for edge in ("west", "east", "north", "south"))
    notes.append(f"LEF: {len(pins)} pins, signal pins by edge {counts}, supplies {', '.join(supplies) or 'none'}")


def run_sta(script, folder, name, threads):
    path = os.path.join(folder, f"{name}.tcl")
    with open(path, "w") as handle:
        handle.write(f"sta::set_thread_count {threads}\n")
        handle.write(script)
    log = os.path.join(folder, f"{name}.log")
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", path], capture_output=True, text=True,
                                timeout=STA_TIMEOUT)
    except FileNotFoundError:
        return None, "sta is not installed"
    except subprocess.TimeoutExpired:
        return None, f"sta ran past {STA_TIMEOUT} s"
    output = result.stdout + result.stderr
    open(log, "w").write(output)
    if result.returncode != 0:
        return output, f"sta exited with {result.returncode}, see {log}"
    return output, None


def arrival(output, side):
    found = re.search(rf"Path Type: {side}\n(.*?)(-?[\d.]+)\s+data arrival time", output, re.S)
    if not found:
        return None, False
    return float(found.group(2)), "(propagated)" in found.group(1)


def clock_to_output(output, what, errors):
    figures = {}
    for side, label in (("max", "late"), ("min", "early")):
        value, propagated = arrival(output, side)
        if value is None:
            errors.append(f"{what}: no {label} path to the port")
            return None
        if not propagated:
            errors.append(f"{what}: the {label} path has no propagated clock")
        figures[label] = value
    return figures


def wrapper(top, ports):
    buses = {}
    for name, port in ports.items():
        if port["use"] in SUPPLY_USES:
            continue
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = buses.setdefault(base, {"direction": port["direction"].lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    lines = [f"module view_top ({', '.join(buses)});"]
    for base, entry in buses.items():
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        lines.append(f"  {entry['direction']} {width}{base};")
    lines.append(f"  {top} u_view ({', '.join(f'.{base}({base})' for base in buses)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def check_view(args, corner, path, ports, load, errors, notes):
    script = f"""
if {{[catch {{read_liberty {path}}} message]}} {{
    puts "LIBERTY ERROR $message"
    exit 1
}}
foreach pin [get_lib_pins -of_objects [get_lib_cells */{args.top}]] {{
    puts "PIN [get_name $pin] [get_property $pin direction]"
}}
read_verilog {os.path.join(args.work, 'view_top.v')}
link_design view_top
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_load {load} [get_ports {args.port}]
set_output_delay 0 -clock clk [get_ports {args.port}]
report_checks -to [get_ports {args.port}] -path_delay max -digits 2
report_checks -to [get_ports {args.port}] -path_delay min -digits 2
"""
    output, failure = run_sta(script, args.work, f"view_{corner}", args.threads)
    if output is not None:
        for line in output.splitlines():
            if line.startswith("Error") or line.startswith("LIBERTY ERROR"):
                errors.append(f"{corner} view: {line}")
    if failure:
        errors.append(f"{corner} view: {failure}")
        return None

    pins = {}
    for name, direction in re.findall(r"^PIN (\S+) (\w+)$", output, re.M):
        pins[name] = direction
    buses = {name for name in pins if any(other.startswith(name + "[") for other in pins)}
    signal = {name: port["direction"].lower() for name, port in ports.items() if port["use"] not in SUPPLY_USES}
    for name in sorted(set(signal) - set(pins)):
        errors.append(f"{corner} view has no pin {name}")
    for name in sorted(set(pins) - set(signal) - buses):
        errors.append(f"{corner} view pin {name} is no port of the layout")
    for name in sorted(set(signal) & set(pins)):
        if pins[name] != signal[name]:
            errors.append(f"{corner} view pin {name} is {pins[name]}, the port is {signal[name]}")

    figures = clock_to_output(output, f"{corner} view", errors)
    if figures:
        notes.append(f"{corner} view: {len(pins) - len(buses)} pins, clock to {args.port} "
                     f"{figures['early']:.1f} to {figures['late']:.1f} ps at {load} fF")
    return figures


def sdc_load(path, port):
    load = None
    for line in open(path):
        found = re.match(r"\s*set_load\s+(\S+)\s+\[(all_outputs|get_ports\s+\{?([^\]\}]+)\}?)\]", line)
        if found and (found.group(2) == "all_outputs" or port in found.group(3).split()):
            load = float(found.group(1))
    return load


def routed_reference(args, load, errors, notes):
    libraries = "\n".join(f"read_liberty {path}" for path in args.slow_libs)
    # The views' SDC leaves the input drivers out, so the reference is timed from it too.
    script = f"""
{libraries}
read_verilog {args.netlist}
link_design {args.top}
read_spef {args.spef}
set ::clock_tree_built 1
read_sdc {args.sdc}
set_propagated_clock [all_clocks]
report_checks -to [get_ports {args.port}] -path_delay max -digits 2
report_checks -to [get_ports {args.port}] -path_delay min -digits 2
"""
    output, failure = run_sta(script, args.work, "routed_slow", args.threads)
    if failure:
        errors.append(f"routed timing: {failure}")
        return None
    figures = clock_to_output(output, "routed timing", errors)
    if figures:
        notes.append(f"routed timing at the slow corner, with on-chip variation: clock to {args.port} "
                     f"{figures['early']:.1f} to {figures['late']:.1f} ps at {load} fF")
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="Check the hand-off views against the routed layout: the abstract's pins and the timing views.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--slow-view", required=True)
    parser.add_argument("--fast-view", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="SDC that the views were written from")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--port", required=True, help="registered output whose clock-to-output is compared")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    for path in [args.layout, args.lef, args.slow_view, args.fast_view, args.netlist, args.spef, args.sdc] + args.slow_libs:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            sys.exit(1)
    os.makedirs(args.work, exist_ok=True)
    errors = []
    notes = []

    die, ports = read_def_ports(args.layout)
    check_abstract(args, die, ports, errors, notes)

    load = sdc_load(args.sdc, args.port)
    if load is None:
        errors.append(f"the SDC sets no load on {args.port}")
    else:
        open(os.path.join(args.work, "view_top.v"), "w").write(wrapper(args.top, ports))
        slow = check_view(args, "slow", args.slow_view, ports, load, errors, notes)
        fast = check_view(args, "fast", args.fast_view, ports, load, errors, notes)
        routed = routed_reference(args, load, errors, notes)
        if slow and routed:
            for label in ("early", "late"):
                if not routed["early"] <= slow[label] <= routed["late"]:
                    errors.append(f"the slow view's {label} clock to {args.port} is outside the routed timing's range")
        if slow and fast:
            for label in ("early", "late"):
                if not fast[label] < slow[label]:
                    errors.append(f"the fast view's {label} clock to {args.port} is not below the slow view's")

    for note in notes:
        print(note)
    for error in errors:
        print(f"FAIL {error}")
    print(f"{len(errors)} faults in the hand-off views" if errors else "hand-off views agree with the layout")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
