#!/usr/bin/env python3
import argparse
import filecmp
import os
import re
import subprocess
import sys

SUPPLY_USES = {"POWER", "GROUND"}
EDGE_TOLERANCE = 0.1
STA_TIMEOUT = 1800
CORNERS = ("slow", "fast")

# A view's arc may promise at most this much more than the routed timing gives, in ps. The views print to
# 0.01 ps and are looked up at zero slew, on an index point, so only their load tables add an error: the
# clock-to-output at the SDC's loads (4 and 8 fF) lies between index points, where linear interpolation
# misses the driving cell's curve by up to 0.5 ps.
OPTIMISM_PS = 1.0

# The other way, a view may ask more than the routed timing gives, by up to this share of its clock's
# period. The router's timer, which writes the views, adds a delay where inputs of a stacked gate switch
# together, and the sign-off's timer does not. Such a difference costs the top margin but hides no miss,
# and the share is the derate that the top already sets aside on a path of a whole period.
PESSIMISM_SHARE = 0.05

# The arcs of one port, in ps, at the timer's own corner: setup and hold against each capturing clock
# (data delay, minus the capturing clock's latency, plus the check), and the late and early arrival at an
# output from the rising edge of each launching clock. Both clocks rise at 0, so the arrival counts from
# the pin. Each is the worst over the port's paths, for a rising and a falling port.
ARC_PROCS = r"""
proc port_arcs {name} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
        puts "NOPORT $name"
        return
    }
    if {[get_property $port direction] eq "input"} {
        foreach {check side} {setup max hold min} {
            foreach rf {rise fall} {
                set worst {}
                foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
                                 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    if {![$end is_check]} continue
                    set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                    if {$side eq "max"} {
                        set value [expr {$data - [$end target_clk_delay] + [$end margin]}]
                    } else {
                        set value [expr {[$end target_clk_delay] - $data + [$end margin]}]
                    }
                    set clock [get_name [$end target_clk]]
                    if {![dict exists $worst $clock] || $value > [dict get $worst $clock]} {
                        dict set worst $clock $value
                    }
                }
                dict for {clock value} $worst {
                    puts [format "ARC %s %s %s %s %.3f" $name $check $rf $clock [sta::time_sta_ui $value]]
                }
            }
        }
        return
    }
    foreach {arc side} {late max early min} {
        foreach rf {rise fall} {
            set worst {}
            foreach end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1000 \
                             -endpoint_path_count 1000 -unique_paths_to_endpoint] {
                if {[[get_property $end startpoint] is_top_level_port]} continue
                set clock [get_name [get_property $end startpoint_clock]]
                set value [$end data_arrival_time]
                if {![dict exists $worst $clock]
                    || ($side eq "max" && $value > [dict get $worst $clock])
                    || ($side eq "min" && $value < [dict get $worst $clock])} {
                    dict set worst $clock $value
                }
            }
            dict for {clock value} $worst {
                puts [format "ARC %s %s %s %s %.3f" $name $arc $rf $clock [sta::time_sta_ui $value]]
            }
        }
    }
}
"""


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


def supply_shapes(pin):
    layers = " ".join(sorted(pin["layers"]))
    rects = sorted(pin["rects"])
    if not rects:
        return f"on {layers}, no shapes"
    widths = {round(x2 - x1, 3) for x1, y1, x2, y2 in rects}
    spans = {(round(y1, 3), round(y2, 3)) for x1, y1, x2, y2 in rects}
    if len(widths) != 1 or len(spans) != 1:
        return f"on {layers}, {len(rects)} shapes"
    centres = [(x1 + x2) / 2 for x1, y1, x2, y2 in rects]
    (bottom, top), = spans
    return (f"on {layers}, {len(rects)} stripes {widths.pop():g} um wide from y = {bottom:g} to {top:g} um, "
            f"centred at x = {centres[0]:g} to {centres[-1]:g} um")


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
        entry = edges.setdefault(edge, {"count": 0, "layers": set()})
        entry["count"] += 1
        entry["layers"] |= pin["layers"]
    for name in sorted(set(pins) - set(ports)):
        errors.append(f"LEF pin {name} is no port of the layout")

    supplies = [f"{name} {supply_shapes(pin)}" for name, pin in sorted(pins.items()) if pin["use"] in SUPPLY_USES]
    counts = ", ".join(f"{edge} {edges[edge]['count']} on {' '.join(sorted(edges[edge]['layers']))}"
                       if edge in edges else f"{edge} 0" for edge in ("west", "east", "north", "south"))
    notes.append(f"LEF: outline {size[0]:.3f} x {size[1]:.3f} um, {len(pins)} pins")
    notes.append(f"LEF: signal pins by edge {counts}")
    for supply in supplies or ["none"]:
        notes.append(f"LEF: supply {supply}")


def read_spef_nets(path):
    header = {}
    nets = {}
    names = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                words = line.split()
                nets[names.get(words[1], words[1])] = float(words[2])
            elif line.startswith("*") and not nets:
                words = line.split(None, 1)
                if words[0][1:].isdigit() and len(words) == 2:
                    names[words[0]] = words[1].strip()
                elif len(words) == 2:
                    header[words[0]] = words[1].strip()
    return header, nets


def check_parasitics(args, errors, notes):
    found = {}
    for corner in CORNERS:
        path = getattr(args, f"{corner}_spef")
        header, nets = read_spef_nets(path)
        if header.get("*DESIGN") != f'"{args.top}"':
            errors.append(f"{corner} parasitics: the SPEF names design {header.get('*DESIGN', 'none')}, not {args.top}")
        units = [header.get(key) for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT")]
        if units != ["1 NS", "1 PF", "1 OHM"]:
            errors.append(f"{corner} parasitics: units {units} are not 1 NS, 1 PF and 1 OHM")
        if not nets:
            errors.append(f"{corner} parasitics: the SPEF has no net")
            continue
        notes.append(f"{corner} parasitics: {len(nets)} nets, {sum(nets.values()):.3f} pF in all")
        found[corner] = nets
    if len(found) < len(CORNERS):
        return
    if filecmp.cmp(args.slow_spef, args.fast_spef, shallow=False):
        notes.append("slow and fast parasitics: the two files are identical")
        return
    slow, fast = found["slow"], found["fast"]
    only = sorted(set(slow) ^ set(fast))
    changed = [name for name in set(slow) & set(fast) if slow[name] != fast[name]]
    if not only and not changed:
        notes.append("slow and fast parasitics: equal in every net's capacitance")
    else:
        largest = max((abs(fast[name] / slow[name] - 1) for name in changed if slow[name]), default=0.0)
        notes.append(f"slow and fast parasitics: nets in one file only {len(only)}, nets with another "
                     f"capacitance {len(changed)}, by up to {100 * largest:.1f}%")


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
    if "SESSION END" not in output:
        return output, f"sta stopped before the end of its script, see {log}"
    return output, None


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


def tcl_list(names):
    return " ".join("{" + name + "}" for name in names)


def read_arcs(output, what, errors):
    arcs = {}
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "NOPORT":
            errors.append(f"{what}: no port {words[1]}")
        elif words[0] == "ARC":
            if len(words) != 6:
                errors.append(f"{what}: unread line '{line}'")
                continue
            port, arc, rf, clock, value = words[1:]
            arcs[(port, arc, rf, clock)] = float(value)
    return arcs


def session_errors(output, what, errors):
    for line in output.splitlines():
        if line.startswith("Error") or line.startswith("LIBERTY ERROR"):
            errors.append(f"{what}: {line}")


def check_view(args, corner, libraries, path, ports, errors, notes):
    script = f"""
{libraries}
if {{[catch {{read_liberty {path}}} message]}} {{
    puts "LIBERTY ERROR $message"
    exit 1
}}
foreach pin [get_lib_pins -of_objects [get_lib_cells */{args.top}]] {{
    puts "PIN [get_name $pin] [get_property $pin direction]"
}}
read_verilog {os.path.join(args.work, 'view_top.v')}
link_design view_top

# The views carry their delays without the derates, which the top applies, so they are timed with the SDC too.
set ::clock_tree_built 1
read_sdc {args.sdc}
set_propagated_clock [all_clocks]
{ARC_PROCS}
foreach name [list {tcl_list(args.ports)}] {{
    port_arcs $name
}}
puts "SESSION END"
"""
    output, failure = run_sta(script, args.work, f"view_{corner}", args.threads)
    if output is not None:
        session_errors(output, f"{corner} view", errors)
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
    notes.append(f"{corner} view: {len(pins) - len(buses)} pins")
    return read_arcs(output, f"{corner} view", errors)


def routed_reference(args, corner, libraries, errors, notes):
    spef = getattr(args, f"{corner}_spef")
    # The views' SDC leaves the input drivers out, so the reference is timed from it too.
    script = f"""
{libraries}
read_verilog {args.netlist}
link_design {args.top}
read_spef {spef}

# drivers without parasitics whose nets have loads
with_output_to_variable annotation {{report_parasitic_annotation -report_unannotated}}
foreach line [split $annotation "\\n"] {{
    set name [string trim $line]
    if {{$name eq "" || [string match "Found *" $name]}} continue
    set pin [get_pins -quiet $name]
    if {{$pin ne ""}} {{
        set net [get_nets -quiet -of_objects $pin]
    }} elseif {{[get_ports -quiet $name] ne ""}} {{
        set net [get_nets -quiet $name]
    }} else {{
        puts "UNREAD $name"
        continue
    }}
    if {{$net ni {{"" NULL}} && [llength [sta::net_load_pins $net]] > 0}} {{
        puts "UNANNOTATED $name"
    }}
}}

set ::clock_tree_built 1
read_sdc {args.sdc}
set_propagated_clock [all_clocks]
{ARC_PROCS}
foreach name [list {tcl_list(args.ports)}] {{
    port_arcs $name
}}
foreach clock [all_clocks] {{
    puts [format "PERIOD %s %.4f" [get_name $clock] [sta::time_sta_ui [$clock period]]]
}}
puts "LATENCY with derates"
report_clock_latency -digits 3
unset_timing_derate
puts "LATENCY without derates"
report_clock_latency -digits 3
puts "SESSION END"
"""
    output, failure = run_sta(script, args.work, f"routed_{corner}", args.threads)
    if output is not None:
        session_errors(output, f"routed timing at the {corner} corner", errors)
    if failure:
        errors.append(f"routed timing at the {corner} corner: {failure}")
        return None, {}, None
    loose = re.findall(r"^UNANNOTATED (\S+)$", output, re.M)
    unread = re.findall(r"^UNREAD (\S+)$", output, re.M)
    if loose:
        errors.append(f"{corner} parasitics: loaded nets without any: {len(loose)}")
        notes.append(f"{corner} parasitics: the first loaded net without any is driven by {loose[0]}")
    if unread:
        errors.append(f"{corner} parasitics: {len(unread)} unannotated drivers not found, first {unread[0]}")
    periods = {name: float(value) for name, value in re.findall(r"^PERIOD (\S+) (\S+)$", output, re.M)}
    return read_arcs(output, f"routed timing at the {corner} corner", errors), periods, clock_latency(output)


def clock_latency(output):
    latencies = {}
    for basis, section in re.findall(r"^LATENCY (.+?)\n(.*?)(?=^LATENCY |^SESSION END)", output, re.M | re.S):
        for clock, block in re.findall(r"^Clock (\S+)\n(.*?)(?=^Clock |\Z)", section, re.M | re.S):
            found = re.search(r"rise -> rise.*?^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", block, re.M | re.S)
            if found:
                latencies[(clock, basis)] = (float(found.group(1)), float(found.group(2)))
    return latencies


def view_clock_tree(path, clock):
    text = open(path).read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        return None
    following = re.compile(r"\n    (?:pin|bus)\(").search(text, start + 1)
    block = text[start:following.start() if following else len(text)]
    figures = []
    for side in ("min", "max"):
        found = re.search(rf"timing_type : {side}_clock_tree_path;\s*cell_rise\((\w+)\) {{\s*values\(\"([-\d.]+)",
                          block)
        if not found:
            return None
        index = re.search(rf"lu_table_template\({found.group(1)}\) {{[^}}]*?index_1\(\"([-\d.]+)", text)
        if not index or float(index.group(1)) != 0:
            return None
        figures.append(float(found.group(2)))
    return tuple(figures)


def compare_arcs(corner, view, routed, periods, errors, rows):
    for key in sorted(set(view) | set(routed)):
        port, arc, rf, clock = key
        label = f"{port} {arc} {rf} against {clock}"
        if key not in view:
            errors.append(f"{corner} view has no {label} arc, which the routed timing has")
            continue
        if key not in routed:
            errors.append(f"{corner} view has a {label} arc, which the routed timing lacks")
            continue
        if clock not in periods:
            errors.append(f"routed timing at the {corner} corner: no period of {clock}")
            continue
        difference = view[key] - routed[key]
        rows.append((port, f"{arc} {rf}", clock, corner, view[key], routed[key], difference))
        # an early arrival is the one arc whose smaller value is the pessimistic one
        pessimism = -difference if arc == "early" else difference
        limit = PESSIMISM_SHARE * periods[clock]
        if -pessimism > OPTIMISM_PS:
            errors.append(f"{corner} view: {label} promises more than the routed timing, by over {OPTIMISM_PS:g} ps")
        elif pessimism > limit:
            errors.append(f"{corner} view: {label} asks more than the routed timing, by over {limit:.1f} ps")


def main():
    parser = argparse.ArgumentParser(
        description="Check the hand-off views against the routed layout: the abstract's pins, the parasitics "
                    "of each corner and the timing views' arcs.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--slow-view", required=True)
    parser.add_argument("--fast-view", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--sdc", required=True, help="SDC that the views were written from")
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--ports", nargs="+", required=True, help="ports whose arcs are compared")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()

    paths = [args.layout, args.lef, args.slow_view, args.fast_view, args.netlist, args.slow_spef, args.fast_spef,
             args.sdc] + args.slow_libs + args.fast_libs
    for path in paths:
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            sys.exit(1)
    os.makedirs(args.work, exist_ok=True)
    errors = []
    notes = []

    die, ports = read_def_ports(args.layout)
    check_abstract(args, die, ports, errors, notes)
    check_parasitics(args, errors, notes)

    open(os.path.join(args.work, "view_top.v"), "w").write(wrapper(args.top, ports))
    rows = []
    for corner in CORNERS:
        libraries = "\n".join(f"read_liberty {path}" for path in getattr(args, f"{corner}_libs"))
        view_path = getattr(args, f"{corner}_view")
        view = check_view(args, corner, libraries, view_path, ports, errors, notes)
        routed, periods, latency = routed_reference(args, corner, libraries, errors, notes)
        if view is not None and routed is not None:
            compare_arcs(corner, view, routed, periods, errors, rows)
        for clock in sorted(periods):
            tree = view_clock_tree(view_path, clock)
            if tree is None:
                errors.append(f"{corner} view: no clock tree delay at zero slew for {clock}")
            nominal = (latency or {}).get((clock, "without derates"))
            derated = (latency or {}).get((clock, "with derates"))
            if nominal is None or derated is None:
                errors.append(f"routed timing at the {corner} corner: no latency of {clock}")
            elif tree:
                notes.append(f"{corner} clock tree of {clock}: view {tree[0]:.1f} to {tree[1]:.1f} ps, routed "
                             f"{nominal[0]:.1f} to {nominal[1]:.1f} ps, with the SDC's derates "
                             f"{derated[0]:.1f} to {derated[1]:.1f} ps")

    for note in notes:
        print(note)
    if rows:
        print("arcs in ps, at zero input slew and the SDC's loads")
        print(f"{'port':18} {'arc':14} {'clock':9} {'corner':6} {'view':>9} {'routed':>9} {'difference':>10}")
        for port, arc, clock, corner, view, routed, difference in rows:
            print(f"{port:18} {arc:14} {clock:9} {corner:6} {view:9.2f} {routed:9.2f} {difference:10.2f}")
    for error in errors:
        print(f"FAIL {error}")
    print(f"{len(errors)} faults in the hand-off views" if errors else "hand-off views agree with the layout")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
