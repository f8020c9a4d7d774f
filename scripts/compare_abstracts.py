#!/usr/bin/env python3
"""Compare a block's abstract with a reference abstract in everything but the cell's name, or by its pins' edges."""
import argparse
import bisect
import math
import re
import sys
from collections import Counter
from decimal import Decimal

NAME = "abstracts"
SUPPLY_USES = {"POWER", "GROUND"}
SUPPLY_LAYER = "M9"
EDGES = ("west", "east", "north", "south")
SHOWN_DIFFERENCES = 50
TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;#]+')

# Statements of the library header are skipped: they name the syntax version and the bus and hierarchy
# characters, and place no shape.
HEADER_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


class LefError(Exception):
    pass


class Tokens:
    def __init__(self, path):
        text = open(path).read()
        breaks = [index for index, character in enumerate(text) if character == "\n"]
        self.words = [(match.group(), bisect.bisect(breaks, match.start()) + 1)
                      for match in TOKEN.finditer(text) if not match.group().startswith("#")]
        self.index = 0
        self.line = 0

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self, context):
        if self.index >= len(self.words):
            raise LefError(f"the file ends inside {context}")
        word, self.line = self.words[self.index]
        self.index += 1
        return word

    def statement(self, context):
        words = []
        while (word := self.take(context)) != ";":
            words.append(word)
        return words


def number(word, line, database):
    try:
        return round(float(word) * database)
    except (ValueError, OverflowError):
        raise LefError(f"line {line}: '{word}' is not a number") from None


def read_units(tokens):
    tokens.take("UNITS")
    database = None
    while (keyword := tokens.take("UNITS")) != "END":
        line = tokens.line
        words = tokens.statement("UNITS")

        # the other units scale electrical figures, which the abstract does not carry
        if keyword == "DATABASE":
            if len(words) != 2 or words[0] != "MICRONS" or number(words[1], line, 1) < 1:
                raise LefError(f"line {line}: DATABASE {' '.join(words)} is not DATABASE MICRONS N")
            database = number(words[1], line, 1)
    if tokens.take("UNITS") != "UNITS":
        raise LefError(f"line {tokens.line}: UNITS does not end with END UNITS")
    return database


def read_shape(keyword, words, line, database):
    mask = ""
    if words[:1] == ["MASK"]:
        if len(words) < 2:
            raise LefError(f"line {line}: {keyword} MASK without a mask number")
        mask = f" MASK {words[1]}"
        words = words[2:]
    values = [number(word, line, database) for word in words]
    if keyword == "RECT":
        if len(values) != 4:
            raise LefError(f"line {line}: RECT has {len(values)} numbers, not 4")
        x1, y1, x2, y2 = values
        return "RECT" + mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    if len(values) < 6 or len(values) % 2:
        raise LefError(f"line {line}: POLYGON has {len(values)} numbers, not three or more points")

    # the same polygon may start at any corner and run either way round
    points = list(zip(values[0::2], values[1::2]))
    turns = []
    for order in (points, points[::-1]):
        start = order.index(min(order))
        turns.append(tuple(order[start:] + order[:start]))
    return "POLYGON" + mask, sum(min(turns), ())


def read_shapes(tokens, context, database):
    shapes = []
    layer = None
    while (keyword := tokens.take(context)) != "END":
        line = tokens.line
        words = tokens.statement(context)
        if keyword == "LAYER" and words:
            layer = " ".join(words)
        elif keyword in ("RECT", "POLYGON") and layer is not None:
            shapes.append((layer, *read_shape(keyword, words, line, database)))
        elif keyword in ("RECT", "POLYGON"):
            raise LefError(f"line {line}: {keyword} in {context} before any LAYER")
        else:
            raise LefError(f"line {line}: {keyword} in {context} is not read by this check")
    return shapes


def read_pin(tokens, database):
    name = tokens.take("a PIN statement")
    context = f"pin {name}"
    pin = {"direction": None, "use": "SIGNAL", "shape": None, "antenna": [], "ports": []}
    while (keyword := tokens.take(context)) != "END":
        line = tokens.line
        if keyword == "PORT":
            pin["ports"].append(tuple(sorted(read_shapes(tokens, f"a port of {context}", database))))
            continue
        words = tokens.statement(context)
        if keyword == "DIRECTION" and words:
            pin["direction"] = " ".join(words)
        elif keyword in ("USE", "SHAPE") and len(words) == 1:
            pin[keyword.lower()] = words[0]
        elif keyword.startswith("ANTENNA"):
            pin["antenna"].append(" ".join([keyword] + words))
        else:
            raise LefError(f"line {line}: {keyword} {' '.join(words)} in {context} is not read by this check")
    if tokens.take(context) != name:
        raise LefError(f"line {tokens.line}: {context} does not end with END {name}")
    pin["antenna"].sort()
    return name, pin


def read_macro(tokens, database):
    name = tokens.take("a MACRO statement")
    context = f"macro {name}"
    macro = {"name": name, "class": None, "size": None, "origin": (0, 0), "foreign": [], "symmetry": None,
             "site": [], "pins": {}, "obstructions": []}
    while (keyword := tokens.take(context)) != "END":
        line = tokens.line
        if keyword == "PIN":
            pin_name, pin = read_pin(tokens, database)
            if pin_name in macro["pins"]:
                raise LefError(f"line {line}: pin {pin_name} is defined twice")
            macro["pins"][pin_name] = pin
            continue
        if keyword == "OBS":
            macro["obstructions"] += read_shapes(tokens, "the obstructions", database)
            continue
        words = tokens.statement(context)
        if keyword == "CLASS" and words:
            macro["class"] = " ".join(words)
        elif keyword == "SIZE" and len(words) == 3 and words[1] == "BY":
            macro["size"] = (number(words[0], line, database), number(words[2], line, database))
        elif keyword == "ORIGIN" and len(words) == 2:
            macro["origin"] = tuple(number(word, line, database) for word in words)
        elif keyword == "FOREIGN" and 1 <= len(words) <= 4:
            # the foreign cell is compared by its offset and whether it is the macro itself, not by its name
            offset = tuple(number(word, line, database) for word in words[1:3]) or (0, 0)
            macro["foreign"].append((words[0] == name, offset, tuple(words[3:])))
        elif keyword == "SYMMETRY" and words:
            macro["symmetry"] = " ".join(sorted(words))
        elif keyword == "SITE" and words:
            macro["site"].append(" ".join(words))
        else:
            raise LefError(f"line {line}: {keyword} {' '.join(words)} in {context} is not read by this check")
    if tokens.take(context) != name:
        raise LefError(f"line {tokens.line}: {context} does not end with END {name}")
    if macro["size"] is None:
        raise LefError(f"{context} has no SIZE")
    return macro


def read_abstract(path):
    tokens = Tokens(path)
    database = None
    macros = []
    while (keyword := tokens.peek()) is not None:
        line = tokens.words[tokens.index][1]
        if keyword == "UNITS":
            database = read_units(tokens)
        elif keyword == "MACRO":
            if database is None:
                raise LefError(f"line {line}: no DATABASE MICRONS comes before the macro, so its precision is unknown")
            tokens.take("MACRO")
            macros.append(read_macro(tokens, database))
        elif keyword in HEADER_STATEMENTS:
            tokens.take(keyword)
            tokens.statement(keyword)
        elif keyword == "END" and tokens.index == len(tokens.words) - 2 and tokens.words[-1][0] == "LIBRARY":
            break
        else:
            raise LefError(f"line {line}: {keyword} outside a macro is not read by this check")
    if len(macros) != 1:
        raise LefError(f"it holds {len(macros)} macros, and an abstract of the block holds one")
    macro = macros[0]
    macro["database"] = database
    return macro


def scaled(macro, grid):
    """The macro's coordinates on a grid that both files' database units divide."""
    factor = grid // macro["database"]

    def shape(item):
        layer, kind, values = item
        return layer, kind, tuple(value * factor for value in values)

    copy = dict(macro)
    copy["size"] = tuple(value * factor for value in macro["size"])
    copy["origin"] = tuple(value * factor for value in macro["origin"])
    copy["foreign"] = [(own, tuple(value * factor for value in offset), orient)
                       for own, offset, orient in macro["foreign"]]
    copy["obstructions"] = [shape(item) for item in macro["obstructions"]]
    copy["pins"] = {name: dict(pin, ports=[tuple(sorted(shape(item) for item in port)) for port in pin["ports"]])
                    for name, pin in macro["pins"].items()}
    return copy


class Printer:
    def __init__(self, grid):
        self.grid = Decimal(grid)

    def length(self, value):
        return format((Decimal(value) / self.grid).normalize(), "f")

    def shape(self, item):
        layer, kind, values = item
        return f"{layer} {kind} {' '.join(self.length(value) for value in values)}"

    def pair(self, values):
        return " ".join(self.length(value) for value in values)

    def size(self, values):
        return f"{self.length(values[0])} by {self.length(values[1])} um"


def centre(item):
    values = item[2]
    xs, ys = values[0::2], values[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def outline(item):
    layer, kind, values = item
    return kind, tuple(value - values[index % 2] for index, value in enumerate(values))


def pair_shapes(label, reference_only, candidate_only, printer):
    """One line for each shape that changed, pairing a lost shape with the nearest new one of its kind."""
    lines = []
    left = list(candidate_only)
    for old in reference_only:
        ranked = [(0 if new[0] == old[0] and outline(new) == outline(old) else 1 if new[0] == old[0] else 2,
                   math.dist(centre(new), centre(old)), index) for index, new in enumerate(left)]
        if not ranked:
            lines.append(f"{label} lost {printer.shape(old)}")
            continue
        rank, _, index = min(ranked)
        new = left.pop(index)
        change = ("moved", "resized" if new[1] == old[1] else "reshaped", "on another layer")[rank]
        lines.append(f"{label} {change}: {printer.shape(new)} against {printer.shape(old)}")
    lines += [f"{label} gained {printer.shape(new)}" for new in left]
    return lines


def compare_shapes(label, reference, candidate, printer):
    reference_count, candidate_count = Counter(reference), Counter(candidate)
    reference_only = sorted((reference_count - candidate_count).elements())
    candidate_only = sorted((candidate_count - reference_count).elements())
    return pair_shapes(label, reference_only, candidate_only, printer)


def compare_pin(name, reference, candidate, printer):
    label = f"supply pin {name}" if reference["use"] in SUPPLY_USES else f"pin {name}"
    lines = []
    for field in ("direction", "use", "shape"):
        if reference[field] != candidate[field]:
            lines.append(f"{label} {field} {candidate[field] or 'none'} against {reference[field] or 'none'}")
    if reference["antenna"] != candidate["antenna"]:
        lines.append(f"{label} antenna figures {'; '.join(candidate['antenna']) or 'none'} against "
                     f"{'; '.join(reference['antenna']) or 'none'}")
    shapes = compare_shapes(label, [item for port in reference["ports"] for item in port],
                            [item for port in candidate["ports"] for item in port], printer)
    lines += shapes
    if not shapes and sorted(reference["ports"]) != sorted(candidate["ports"]):
        lines.append(f"{label} has its shapes in {len(candidate['ports'])} ports against {len(reference['ports'])}")
    return lines


def compare(reference, candidate, printer):
    lines = []
    for field in ("class", "symmetry", "site"):
        if reference[field] != candidate[field]:
            lines.append(f"{field} {candidate[field] or 'none'} against {reference[field] or 'none'}")
    if reference["size"] != candidate["size"]:
        lines.append(f"size {printer.size(candidate['size'])} against {printer.size(reference['size'])}")
    if reference["origin"] != candidate["origin"]:
        lines.append(f"origin {printer.pair(candidate['origin'])} against {printer.pair(reference['origin'])}")
    if reference["foreign"] != candidate["foreign"]:
        def foreign(entries):
            return ", ".join(f"{'the cell itself' if own else 'another cell'} at {printer.pair(offset)}"
                             f"{' ' + ' '.join(orient) if orient else ''}" for own, offset, orient in entries) or "none"
        lines.append(f"foreign {foreign(candidate['foreign'])} against {foreign(reference['foreign'])}")

    for name, pin in reference["pins"].items():
        if name not in candidate["pins"]:
            lines.append(f"pin {name} missing")
        else:
            lines += compare_pin(name, pin, candidate["pins"][name], printer)
    lines += [f"pin {name} extra" for name in candidate["pins"] if name not in reference["pins"]]

    lines += compare_shapes("obstruction", reference["obstructions"], candidate["obstructions"], printer)
    return lines


def bounds(values):
    xs, ys = values[0::2], values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def place(pin, macro):
    """The edges that a pin's shapes touch, its layers, and twice the centre of its span along its edge."""
    left, bottom = (-value for value in macro["origin"])
    right, top = left + macro["size"][0], bottom + macro["size"][1]
    shapes = [item for port in pin["ports"] for item in port]
    boxes = [bounds(item[2]) for item in shapes]
    edges = set()
    for x1, y1, x2, y2 in boxes:
        edges |= {edge for edge, touches in zip(EDGES, (x1 == left, x2 == right, y2 == top, y1 == bottom))
                  if touches}
    edges = tuple(edge for edge in EDGES if edge in edges)
    position = None
    if len(edges) == 1:
        axis = 1 if edges[0] in ("west", "east") else 0
        touching = [box for box in boxes
                    if (box[0] == left, box[2] == right, box[3] == top, box[1] == bottom)[EDGES.index(edges[0])]]
        position = min(box[axis] for box in touching) + max(box[axis + 2] for box in touching)
    return {"shapes": len(shapes), "edges": edges, "layers": tuple(sorted({item[0] for item in shapes})),
            "position": position,
            "outside": any(x1 < left or y1 < bottom or x2 > right or y2 > top for x1, y1, x2, y2 in boxes)}


def placement_faults(label, placed):
    if not placed["shapes"]:
        return [f"{label} has no shape"]
    lines = [f"{label} lies partly outside the outline"] if placed["outside"] else []
    if not placed["edges"]:
        lines.append(f"{label} stands on no edge")
    elif len(placed["edges"]) > 1:
        lines.append(f"{label} stands on {len(placed['edges'])} edges, {' and '.join(placed['edges'])}")
    return lines


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}


def pins_per_edge(macro):
    placed = [place(pin, macro) for pin in signal_pins(macro).values()]
    counts = [sum(1 for item in placed if item["edges"] == (edge,)) for edge in EDGES]
    return ", ".join(f"{edge} {count}" for edge, count in zip(EDGES, counts)) + \
        f", on no single edge {len(placed) - sum(counts)}"


def supplies(macro):
    return ", ".join(f"{name} {pin['use']} {sum(len(port) for port in pin['ports'])} shapes on "
                     f"{'+'.join(sorted({item[0] for port in pin['ports'] for item in port})) or 'no layer'}"
                     for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES) or "none"


def compare_edges(reference, candidate, printer):
    """Signal pins on the reference's edges, layers and order along each edge, and supply pins on the supply layer."""
    lines = []
    if reference["class"] != candidate["class"]:
        lines.append(f"class {candidate['class'] or 'none'} against {reference['class'] or 'none'}")
    reference_signals, candidate_signals = signal_pins(reference), signal_pins(candidate)
    if not reference_signals:
        lines.append("the reference has no signal pin")

    # each signal pin by name
    on_edge = {edge: [] for edge in EDGES}
    for name, pin in reference_signals.items():
        old = place(pin, reference)
        faults = placement_faults(f"reference pin {name}", old)
        lines += faults
        if name not in candidate["pins"]:
            lines.append(f"pin {name} missing")
            continue
        other = candidate["pins"][name]
        for field in ("direction", "use"):
            if pin[field] != other[field]:
                lines.append(f"pin {name} {field} {other[field] or 'none'} against {pin[field] or 'none'}")
        new = place(other, candidate)
        new_faults = placement_faults(f"pin {name}", new)
        lines += new_faults
        if new["shapes"] and new["layers"] != old["layers"]:
            lines.append(f"pin {name} on {'+'.join(new['layers'])} against {'+'.join(old['layers'])}")
        if faults or new_faults:
            continue
        if new["edges"] != old["edges"]:
            lines.append(f"pin {name} on the {new['edges'][0]} edge against the {old['edges'][0]}")
            continue
        on_edge[old["edges"][0]].append((old["position"], name, new["position"]))
    for name, pin in candidate_signals.items():
        if name not in reference["pins"]:
            lines.append(f"pin {name} extra")
        elif reference["pins"][name]["use"] in SUPPLY_USES:
            lines.append(f"pin {name} use {pin['use']} against {reference['pins'][name]['use']}")

    # order along each edge
    pairs = 0
    for edge, pins in on_edge.items():
        pins.sort()
        for (old_first, first, new_first), (old_second, second, new_second) in zip(pins, pins[1:]):
            pairs += 1
            if (old_first < old_second) != (new_first < new_second) or \
                    (old_first == old_second) != (new_first == new_second):
                lines.append(f"{edge} pins {first} and {second} out of order: at "
                             f"{printer.length(Decimal(new_first) / 2)} and {printer.length(Decimal(new_second) / 2)} "
                             f"um against {printer.length(Decimal(old_first) / 2)} and "
                             f"{printer.length(Decimal(old_second) / 2)} um")

    # supply pins
    for name, pin in reference["pins"].items():
        if pin["use"] in SUPPLY_USES and name not in candidate["pins"]:
            lines.append(f"supply pin {name} missing")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in candidate["pins"].values()):
            lines.append(f"no supply pin with use {use}")
    for name, pin in candidate["pins"].items():
        if pin["use"] not in SUPPLY_USES:
            continue
        layers = sorted({item[0] for port in pin["ports"] for item in port})
        if not layers:
            lines.append(f"supply pin {name} has no shape")
        elif layers != [SUPPLY_LAYER]:
            lines.append(f"supply pin {name} on {'+'.join(layers)} against {SUPPLY_LAYER} alone")
    return lines, sum(len(pins) for pins in on_edge.values()), pairs


def summary(role, path, macro, printer):
    pins = macro["pins"].values()
    supplies = sum(1 for pin in pins if pin["use"] in SUPPLY_USES)
    shapes = sum(len(port) for pin in pins for port in pin["ports"])
    layers = len({item[0] for item in macro["obstructions"]})
    return (f"{role} {path}: macro {macro['name']}, size {printer.size(macro['size'])}, {len(pins)} pins "
            f"({supplies} supply), {shapes} pin shapes, {len(macro['obstructions'])} obstruction shapes on "
            f"{layers} layers")


def main():
    parser = argparse.ArgumentParser(
        description="Compare an abstract LEF with a reference: class, size, origin, every pin's direction, use "
                    "and shapes, and the obstructions. The cell's name is not compared. With "
                    "--same-edges-and-order, the candidate keeps its own size and pin positions instead.")
    parser.add_argument("reference", help="LEF of the released block")
    parser.add_argument("candidate", help="LEF that must match it")
    parser.add_argument("--same-edges-and-order", action="store_true",
                        help="let the size and pin positions differ, and compare instead each signal pin's edge, "
                             "layers, direction and use, the pins' order along each edge, and that every supply pin "
                             f"is on {SUPPLY_LAYER} alone")
    args = parser.parse_args()

    macros = []
    for path in (args.reference, args.candidate):
        try:
            macros.append(read_abstract(path))
        except OSError as error:
            print(f"FAIL {NAME}: cannot read {path}: {error.strerror}")
            sys.exit(2)
        except LefError as error:
            print(f"FAIL {NAME}: {path} is not read: {error}")
            sys.exit(2)

    grid = math.lcm(*(macro["database"] for macro in macros))
    reference, candidate = (scaled(macro, grid) for macro in macros)
    printer = Printer(grid)
    print(summary("reference", args.reference, reference, printer))
    print(summary("candidate", args.candidate, candidate, printer))
    if args.same_edges_and_order:
        differences, ordered, pairs = compare_edges(reference, candidate, printer)
        for role, macro in (("reference", reference), ("candidate", candidate)):
            print(f"{role} signal pins per edge: {pins_per_edge(macro)}")
            print(f"{role} supply pins: {supplies(macro)}")
        print(f"compared class, each signal pin's edge, layers, direction and use, the order of {ordered} pins "
              f"in {pairs} neighbouring pairs along the edges, and the supply pins' layers, at "
              f"{printer.length(1)} um, letting the size and pin positions differ")
    else:
        print("compared class, size, origin, foreign offset, symmetry, site, each pin's direction, use, antenna "
              f"figures and shapes, and the obstructions, at {printer.length(1)} um, all but the cell's name")
        differences = compare(reference, candidate, printer)

    for line in differences[:SHOWN_DIFFERENCES]:
        print(f"FAIL {NAME}: {line}")
    if len(differences) > SHOWN_DIFFERENCES:
        print(f"{len(differences) - SHOWN_DIFFERENCES} more differences not shown")
    if differences:
        print(f"FAIL {NAME}: {len(differences)} difference{'s' if len(differences) != 1 else ''}")
        sys.exit(1)
    print(f"PASS {NAME}")


if __name__ == "__main__":
    main()
