#!/usr/bin/env python3
"""Count the wire and via shapes on each layer, and the component placements, that differ between two DEFs of one
design: the masks that a change of the start layout needs."""
import argparse
import re
import sys
from collections import Counter

from def_nets import DefError, entries, entry_text, plain_name, read_lines, read_sections, section_bounds, split_entry

NAME = "mask_changes"
LAYERS = [f"M{number}" for number in range(1, 10)] + [f"V{number}" for number in range(1, 9)]
KINDS = ("nets", "special", "fill")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY",
               "ESTCAP", "VOLTAGE", "PROPERTY", "SHIELDNET", "XTALK"}
FILL_ITEM = re.compile(r"(?:RECT|POLYGON)(?:\s*\(\s*-?\d+\s+-?\d+\s*\))+")
PLACEMENT_FIELDS = ("master", "origin", "orientation", "status")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)|\+\s+(UNPLACED)")


def read_tech(path):
    """Return the cut layers of a technology LEF and {via: (cut layer, routing layers)} of its vias."""
    text = "".join(read_lines(path))
    kinds = dict(re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.M))
    cuts = {layer for layer, kind in kinds.items() if kind == "CUT"}
    if not cuts:
        raise DefError(f"{path} defines no cut layer")
    vias = {}
    for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        vias[name] = via_layers(name, re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M), cuts, path)
    return cuts, vias


def via_layers(name, layers, cuts, path):
    cut = sorted({layer for layer in layers if layer in cuts})
    if len(cut) != 1:
        raise DefError(f"{path}: via {name} has {len(cut)} cut layers")
    return cut[0], {layer for layer in layers if layer not in cuts}


def section_entries(lines, section, path, required=True):
    if not required and not any(line.startswith(f"{section} ") for line in lines):
        return []
    start, end = section_bounds(lines, section, path)
    return entries(lines, start, end, path)


def read_def_vias(lines, path, cuts):
    vias = {}
    for name, first, stop in section_entries(lines, "VIAS", path, required=False):
        text = entry_text(lines, (first, stop))
        stack = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        layers = list(stack.groups()) if stack else re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", text)
        vias[name] = via_layers(name, layers, cuts, path)
    return vias


def wiring_shapes(text, special, vias, where):
    """Return [(layer, shape)] of a net's wiring, each wire segment, rectangle and via as one shape."""
    tokens = text.replace(";", " ").split()
    shapes = []
    layer = None
    last = None
    attributes = ()
    index = 0

    def point(index):
        if tokens[index] != "(" or ")" not in tokens[index:index + 5]:
            raise DefError(f"{where}: unparsed wiring at {' '.join(tokens[index:index + 6])}")
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
            raise DefError(f"{where}: unparsed point {' '.join(tokens[index:close + 1])}")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return (x, y) + tuple(values[2:]), close + 1

    while index < len(tokens):
        token = tokens[index]
        if token in ("+", "NEW"):
            keyword = tokens[index + 1] if token == "+" and index + 1 < len(tokens) else token
            index += 2 if token == "+" else 1
            if keyword in PATH_STARTS or keyword == "NEW":
                if keyword == "SHIELD":
                    index += 1
                layer = tokens[index]
                index += 1
                width = tokens[index] if special else None
                index += 1 if special else 0
                last = None
                attributes = (width,)
            elif keyword in ("SHAPE", "MASK", "STYLE") and layer is not None:
                attributes += (keyword, tokens[index])
                index += 1
            elif keyword in ("RECT", "POLYGON") and special:
                layer = tokens[index]
                corners = []
                index += 1
                while index < len(tokens) and tokens[index] == "(":
                    corner, index = point(index)
                    corners.append(corner)
                shapes.append((layer, (keyword,) + attributes + tuple(corners)))
            elif keyword in NET_OPTIONS:
                layer = None
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise DefError(f"{where}: unparsed keyword + {keyword}")
        elif layer is None:
            raise DefError(f"{where}: unparsed wiring at {token}")
        elif token == "(":
            here, index = point(index)
            if last is not None:
                shapes.append((layer, ("wire",) + attributes + tuple(sorted([last, here]))))
            last = here
        elif token in ("TAPER", "VIRTUAL"):
            index += 1
            if token == "VIRTUAL":
                last, index = point(index)
        elif token in ("TAPERRULE", "MASK", "STYLE"):
            attributes += (token, tokens[index + 1])
            index += 2
        elif token == "RECT" and last is not None:
            offsets, index = point_list(tokens, index + 1, where)
            corners = (last[0] + offsets[0], last[1] + offsets[1], last[0] + offsets[2], last[1] + offsets[3])
            shapes.append((layer, ("rect",) + attributes + corners))
        elif token in vias and last is not None:
            cut, metals = vias[token]
            index += 1
            orient = ""
            if index < len(tokens) and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            if index < len(tokens) and tokens[index] == "DO":
                orient += " ".join(tokens[index:index + 7])
                index += 7
            shapes.append((cut, ("via", token, orient) + last[:2]))
            others = metals - {layer}
            layer = others.pop() if len(others) == 1 else layer
        else:
            raise DefError(f"{where}: unparsed wiring at {' '.join(tokens[index:index + 4])}")
    return shapes


def point_list(tokens, index, where):
    if tokens[index] != "(" or index + 5 >= len(tokens) or tokens[index + 5] != ")":
        raise DefError(f"{where}: unparsed rectangle at {' '.join(tokens[index:index + 6])}")
    return [int(value) for value in tokens[index + 1:index + 5]], index + 6


def read_shapes(path, cuts, tech_vias):
    """Return {(kind, layer): Counter of shapes} and {instance: (master, origin, orientation, status)}."""
    lines, sections = read_sections(path)
    vias = dict(tech_vias)
    vias.update(read_def_vias(lines, path, cuts))
    shapes = {}
    for kind, section in (("nets", "NETS"), ("special", "SPECIALNETS")):
        for span in sections[section].values():
            _, rest = split_entry(entry_text(lines, span))
            where = f"{path}:{span[0] + 1}"
            for layer, shape in wiring_shapes(rest, kind == "special", vias, where):
                shapes.setdefault((kind, layer), Counter())[shape] += 1

    for _, first, stop in section_entries(lines, "FILLS", path, required=False):
        where = f"{path}:{first + 1}"
        text = entry_text(lines, (first, stop)).replace(";", " ")
        fill = re.match(r"\s*-\s+LAYER\s+(\S+)(.*)$", text, re.S)
        via = re.match(r"\s*-\s+VIA\s+(\S+)(.*)$", text, re.S)
        if fill:
            mask = re.findall(r"\+\s+MASK\s+(\d+)", fill.group(2))
            body = re.sub(r"\+\s+(MASK\s+\d+|OPC)", "", fill.group(2))
            items = FILL_ITEM.findall(body)
            if not items or FILL_ITEM.sub("", body).strip():
                raise DefError(f"{where}: unparsed fill {text.strip()[:80]}")
            for item in items:
                shapes.setdefault(("fill", fill.group(1)), Counter())[tuple(mask + item.split())] += 1
        elif via and via.group(1) in vias:
            for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", via.group(2)):
                shapes.setdefault(("fill", vias[via.group(1)][0]), Counter())[(via.group(1), x, y)] += 1
        else:
            raise DefError(f"{where}: unparsed fill {text.strip()[:80]}")

    placements = {}
    for name, first, stop in section_entries(lines, "COMPONENTS", path):
        text = entry_text(lines, (first, stop))
        words = text.split()
        found = PLACEMENT.search(text)
        if len(words) < 3 or (found is None and re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\b", text)):
            raise DefError(f"{path}:{first + 1}: unparsed component {text.strip()[:80]}")
        status, x, y, orient, unplaced = found.groups() if found else (None,) * 5
        placements[plain_name(name)] = (words[2], (x, y), orient, status or unplaced)
    return shapes, placements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("result", help="DEF of the changed layout")
    parser.add_argument("--lef", required=True, help="technology LEF, for the cut layer of each via")
    args = parser.parse_args()
    try:
        cuts, tech_vias = read_tech(args.lef)
        start, start_cells = read_shapes(args.start, cuts, tech_vias)
        result, result_cells = read_shapes(args.result, cuts, tech_vias)
    except DefError as error:
        print(f"FAIL {NAME}: {error}")
        sys.exit(1)

    # every layer with shapes in either layout gets a row, beyond M1 to M9 and V1 to V8
    layers = LAYERS + sorted({layer for _, layer in set(start) | set(result)} - set(LAYERS))
    print(f"{NAME}: {args.result} against {args.start}")
    print(f"{'layer':<6}" + "".join(f"{kind + ' ' + change:>16}" for kind in KINDS for change in ("added", "removed")))
    changed = []
    for layer in layers:
        counts = []
        for kind in KINDS:
            old = start.get((kind, layer), Counter())
            new = result.get((kind, layer), Counter())
            counts += [sum((new - old).values()), sum((old - new).values())]
        if any(counts):
            changed.append(layer)
        print(f"{layer:<6}" + "".join(f"{count:>16}" for count in counts))
    if not any(kind == "fill" for kind, _ in set(start) | set(result)):
        print("no fill in either layout")

    added = result_cells.keys() - start_cells.keys()
    removed = start_cells.keys() - result_cells.keys()
    kept = start_cells.keys() & result_cells.keys()
    differing = [sum(start_cells[cell][index] != result_cells[cell][index] for cell in kept) for index in range(4)]
    print(f"components: {len(start_cells)} in the start, {len(result_cells)} in the result, {len(added)} added, "
          f"{len(removed)} removed, and of the {len(kept)} kept " +
          ", ".join(f"{count} differ in {field}" for count, field in zip(differing, PLACEMENT_FIELDS)))
    print(f"{NAME}: layers changed: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
