#!/usr/bin/env python3
"""Compute the functional patch from a resynthesized netlist onto a routed one, as a Tcl edit script."""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")


def fail(message):
    sys.exit(f"eco_patch.py: {message}")


# cell functions from Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.states = []
        self.next_state = None
        self.black_box = False

    def direction(self, pin):
        if pin in self.directions:
            return self.directions[pin]
        base = pin.split("[")[0]
        return self.directions.get(base)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        group = None
        group_depth = 0
        for line in text.splitlines():
            stripped = line.strip()
            opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                depth += 1
                if kind == "cell":
                    cell = cells.setdefault(argument, Cell(argument))
                    cell_depth = depth
                elif cell and kind in ("pin", "bus") and pin is None:
                    pin = argument
                    pin_depth = depth
                elif cell and kind in ("ff", "latch"):
                    group = kind
                    group_depth = depth
                    cell.states = [name.strip().strip('"') for name in argument.split(",")]
                    if kind == "latch":
                        cell.black_box = True
                elif cell and kind == "statetable":
                    cell.black_box = True
                stripped = stripped[opened.end():]
            if cell:
                found = re.match(r"direction\s*:\s*(\w+)", stripped)
                if found and pin is not None and depth == pin_depth:
                    cell.directions[pin] = found.group(1)
                found = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if found and pin is not None and depth == pin_depth:
                    cell.functions[pin] = found.group(1)
                found = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
                if found and group == "ff":
                    cell.next_state = found.group(1)
                if re.match(r"clock_gating_integrated_cell\s*:", stripped):
                    cell.black_box = True
            for character in stripped:
                if character == "{":
                    depth += 1
                elif character == "}":
                    if pin is not None and depth == pin_depth:
                        pin = None
                    if group and depth == group_depth:
                        group = None
                    if cell and depth == cell_depth:
                        cell = None
                    depth -= 1
    for cell in cells.values():
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if any(pin not in cell.functions for pin in outputs) and not cell.next_state:
            cell.black_box = True
    return cells


def compile_function(text, inputs):
    """Turn a Liberty function into a Python expression over bit-parallel integers; MASK stands for all ones.

    Liberty binds ! and postfix ' tightest, then ^, then * (or & or a space), then + (or |).
    """
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(MASK^{factor()})"
        elif token == "(":
            result = alternatives()
            if take() != ")":
                fail(f"unbalanced Liberty function {text!r}")
        elif token == "1":
            result = "MASK"
        elif token == "0":
            result = "0"
        elif token and re.match(r"[A-Za-z_]", token):
            if token not in inputs:
                inputs.append(token)
            result = f"v[{inputs.index(token)}]"
        else:
            fail(f"unexpected {token!r} in Liberty function {text!r}")
        while peek() == "'":
            take()
            result = f"(MASK^{result})"
        return result

    def exclusive():
        result = factor()
        while peek() == "^":
            take()
            result = f"({result}^{factor()})"
        return result

    def product():
        result = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^", "'")):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{exclusive()})"
        return result

    def alternatives():
        result = product()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{product()})"
        return result

    if not tokens:
        return "0"
    expression = alternatives()
    if position != len(tokens):
        fail(f"trailing {tokens[position]!r} in Liberty function {text!r}")
    return expression


# structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},.;:#=]")


def odb_name(token):
    """The name under which the database keeps a Verilog identifier."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.ranges = {}
        self.parse(open(path).read())

    def bits(self, base):
        if base in self.ranges:
            high, low = self.ranges[base]
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        return [base]

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens) and tokens[position] != "module":
            position += 1
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        position += 1
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bus = None
                if tokens[position] == "[":
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = odb_name(tokens[position])
                        if bus:
                            self.ranges[name] = bus
                        if word == "input":
                            self.inputs.extend(self.bits(name))
                        elif word == "output":
                            self.outputs.extend(self.bits(name))
                    position += 1
                position += 1
                continue
            if word == "assign":
                fail(f"{self.path}: assign statements are not handled")
            master = word
            name = odb_name(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                fail(f"{self.path}: unexpected {tokens[position]!r} after instance {name}")
            position += 1
            instance = Instance(name, master)
            if PHYSICAL.match(master):
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    fail(f"{self.path}: only named connections are handled, at {name}")
                pin = tokens[position + 1]
                position += 3
                nets = []
                depth = 0
                expression = []
                while depth > 0 or tokens[position] != ")":
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                    expression.append(tokens[position])
                    position += 1
                position += 1
                nets = self.expand(expression, name)
                if len(nets) == 1 and not (expression and expression[0] == "{") and not (
                        len(expression) == 1 and odb_name(expression[0]) in self.ranges):
                    instance.pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        if net is not None:
                            instance.pins[f"{pin}[{index}]"] = net
            position += 1
            if tokens[position] != ";":
                fail(f"{self.path}: missing ';' after instance {name}")
            position += 1
            self.instances[name] = instance

    def expand(self, expression, where):
        nets = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                radix = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[radix])
                for bit in reversed(range(int(width))):
                    nets.append(f"1'b{(number >> bit) & 1}")
                position += 1
                continue
            name = odb_name(token)
            if position + 1 < len(expression) and expression[position + 1] == "[":
                high = int(expression[position + 2])
                if expression[position + 3] == ":":
                    low = int(expression[position + 4])
                    step = -1 if high >= low else 1
                    nets.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                    position += 6
                else:
                    nets.append(f"{name}[{high}]")
                    position += 4
                continue
            nets.extend(self.bits(name))
            position += 1
        return nets


# simulation

class Model:
    """One netlist with its cells' functions, evaluated on W patterns at once."""

    def __init__(self, netlist, cells, width, seed, constants):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.constants = constants
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.compiled = {}
        missing = sorted({instance.master for instance in netlist.instances.values() if instance.master not in cells})
        if missing:
            fail(f"{netlist.path}: no Liberty cell for {', '.join(missing[:8])}")
        for instance in netlist.instances.values():
            cell = cells[instance.master]
            for pin, net in instance.pins.items():
                if cell.direction(pin) == "output":
                    if net in self.driver:
                        fail(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in netlist.inputs:
            self.driver[port] = (None, port)

    def shared(self, key):
        return random.Random(f"{self.seed}:{key}").getrandbits(self.width)

    def is_register(self, instance):
        cell = self.cells[instance.master]
        return cell.next_state is not None and not cell.black_box

    def state(self, instance):
        """Register state as the value that D had at the last edge, shared by name between the netlists."""
        return self.shared(f"register:{instance.name}")

    def function(self, master, text):
        key = (master, text)
        if key not in self.compiled:
            inputs = []
            expression = compile_function(text, inputs)
            self.compiled[key] = (eval(f"lambda v, MASK: {expression}"), inputs)
        return self.compiled[key]

    def stored_is_inverted(self, cell):
        """Whether the first state variable of a flop holds the complement of D (as IQN does)."""
        routine, inputs = self.function(cell.name, cell.next_state)
        values = [self.mask if name == "D" else 0 for name in inputs]
        return routine(values, self.mask) == 0

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.values[current] = self.mask if current == "1'b1" else 0
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if instance is None:
                constant = self.constants.get(current)
                self.values[current] = self.shared(f"port:{current}") if constant is None else (
                    self.mask if constant else 0)
                stack.pop()
                continue
            cell = self.cells[instance.master]
            if cell.black_box:
                self.values[current] = self.shared(f"output:{instance.name}/{pin}")
                stack.pop()
                continue
            text = cell.functions[pin]
            routine, inputs = self.function(instance.master, text)
            if self.is_register(instance):
                stored = self.state(instance)
                if self.stored_is_inverted(cell):
                    stored ^= self.mask
                states = {cell.states[0]: stored, cell.states[1]: stored ^ self.mask}
                self.values[current] = routine([states[name] for name in inputs], self.mask)
                stack.pop()
                continue
            pending = [instance.pins[name] for name in inputs if name in instance.pins
                       and instance.pins[name] not in self.values]
            if pending:
                if len(stack) > 200000:
                    fail(f"{self.netlist.path}: combinational loop through {current}")
                stack.extend(pending)
                continue
            values = [self.values[instance.pins[name]] if name in instance.pins else 0 for name in inputs]
            self.values[current] = routine(values, self.mask)
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        cell = self.cells[instance.master]
        routine, inputs = self.function(instance.master, cell.next_state)
        values = []
        for name in inputs:
            if name in self.constants.get("pins", {}):
                values.append(self.mask if self.constants["pins"][name] else 0)
            elif name in instance.pins:
                values.append(self.value(instance.pins[name]))
            else:
                values.append(0)
        result = routine(values, self.mask)
        return result ^ self.mask if self.stored_is_inverted(cell) else result


def read_spares(path):
    """Spare instances of the cluster table, and their types: the master's name up to the kit's suffix."""
    instances = set()
    types = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{error.strerror}: {path}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) < 6:
            fail(f"{path}: cluster line with no cells: {line}")
        for cell in words[5:]:
            fields = cell.split(":")
            if len(fields) != 5:
                fail(f"{path}: cell entry {cell!r} is not INSTANCE:MASTER:X:Y:ORIENT")
            instances.add(fields[0])
            types.add(fields[1].split("_ASAP7_75t_")[0])
    if not instances:
        fail(f"{path}: no spare cells")
    return instances, types


def spare_type(master):
    return master.split("_ASAP7_75t_")[0]


def degenerate(signature, width, least):
    ones = bin(signature).count("1")
    return min(ones, width - ones) < least


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--scan-flops", required=True, help="PLAIN:SCAN pairs of flop kinds")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--skip-outputs", nargs="*", default=[], help="output ports not compared")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--least", type=int, default=32,
                        help="fewest ones or zeros for a net to be matched by its simulated values")
    parser.add_argument("--spares", help="cluster table of the start layout: bind to its spares and add no cell")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.libs)
    patched = Netlist(args.patched)
    start = Netlist(args.start)
    holds = {}
    for item in args.hold:
        port, value = item.split("=")
        holds[port] = int(value)
    # scan flops shift when SE is high: their next state is compared with SE low
    constants = dict(holds, pins={"SE": 0})
    new_model = Model(patched, cells, args.patterns, args.seed, constants)
    old_model = Model(start, cells, args.patterns, args.seed, constants)

    twins = dict(pair.split(":") for pair in args.scan_flops.split())
    spares, spare_types = read_spares(args.spares) if args.spares else (set(), set())

    # compare points
    # Register states, input ports and macro and clock-gate outputs are shared inputs, drawn by name, so that equal
    # next-state functions give equal values on every pattern. A register whose values differ has changed.
    new_registers = {name for name, inst in patched.instances.items() if new_model.is_register(inst)}
    # The spare flops are registers of the start netlist that the patched synthesis cannot have.
    old_registers = {name for name, inst in start.instances.items() if old_model.is_register(inst) and name not in spares}
    added = sorted(new_registers - old_registers)
    lost = sorted(old_registers - new_registers)
    if lost:
        fail(f"registers of the start netlist missing from the new one: {', '.join(lost[:8])}")
    changed = []
    for name in sorted(new_registers & old_registers):
        if new_model.next_state(patched.instances[name]) != old_model.next_state(start.instances[name]):
            changed.append(name)

    if not changed and not added:
        fail(f"no register of {args.start} differs from {args.patched}: the start netlist already holds the change, "
             "or the patched synthesis lacks it")

    other_points = []
    for name, instance in sorted(patched.instances.items()):
        cell = cells[instance.master]
        if not cell.black_box:
            continue
        if name not in start.instances:
            fail(f"macro or clock gate {name} is not in the start netlist")
        for pin, net in sorted(instance.pins.items()):
            if cell.direction(pin) != "input" or pin in ("SE",):
                continue
            other_net = start.instances[name].pins.get(pin)
            if other_net is None or new_model.value(net) != old_model.value(other_net):
                other_points.append(f"{name}/{pin}")
    skipped = set()
    for port in args.skip_outputs:
        skipped.update(patched.bits(port))
    for port in patched.outputs:
        if port in skipped:
            continue
        if new_model.value(port) != old_model.value(port):
            other_points.append(port)
    if other_points:
        fail(f"points other than registers changed, which the patch does not handle: {', '.join(other_points[:8])}")

    # every net of the start netlist by its simulated values
    # A new cone stops at a net whose values equal those of a start net. Nets that are nearly constant over the
    # patterns match too easily and are never taken; the equivalence proof of the final netlist settles the rest.
    by_signature = {}
    inverted_by_signature = {}
    candidates = sorted(set(old_model.driver) | {net for net in old_model.loads if not net.startswith("1'b")})
    for net in candidates:
        if net not in old_model.driver:
            continue
        instance, pin = old_model.driver[net]
        if instance is not None and cells[instance.master].black_box and instance.master.startswith("ICG"):
            continue
        if instance is not None and instance.name in spares:
            continue
        signature = old_model.value(net)
        if degenerate(signature, args.patterns, args.least):
            continue
        # A port's own net is taken last, so that the new cells load the port's buffer and not the pin, and a
        # buffer's output after the net that it buffers, to keep the new loads off hold buffers.
        buffered = instance is not None and BUFFER.match(instance.master) is not None
        rank = (instance is None, buffered, net)
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)
        flipped = signature ^ old_model.mask
        if flipped not in inverted_by_signature or rank < inverted_by_signature[flipped][0]:
            inverted_by_signature[flipped] = (rank, net)

    # the cones to copy, from the new netlist
    plan_cells = []
    copied = set()
    net_map = {}
    inverters = []

    def source_of(net):
        """How a net of the new netlist is reached in the start database, or None if it must be copied."""
        if net in net_map:
            return net_map[net]
        if net.startswith("1'b"):
            fail(f"constant {net} in a copied cone is not handled")
        instance, pin = new_model.driver.get(net, (None, None))
        if net not in new_model.driver:
            fail(f"net {net} of the new netlist has no driver")
        if instance is None:
            signature = new_model.value(net)
            if not degenerate(signature, args.patterns, args.least) and signature in by_signature:
                net_map[net] = ("net", by_signature[signature][1])
            else:
                net_map[net] = ("bterm", net)
        elif new_model.is_register(instance) or cells[instance.master].black_box:
            if instance.name in added:
                net_map[net] = ("new", None)
            else:
                net_map[net] = ("iterm", instance.name, pin)
        else:
            signature = new_model.value(net)
            if not degenerate(signature, args.patterns, args.least) and signature in by_signature:
                net_map[net] = ("net", by_signature[signature][1])
            elif not degenerate(signature, args.patterns, args.least) and signature in inverted_by_signature:
                inverters.append((net, inverted_by_signature[signature][1]))
                net_map[net] = ("new", None)
            else:
                return None
        return net_map[net]

    def copy_cone(root):
        stack = [root]
        while stack:
            net = stack.pop()
            if source_of(net) is not None:
                continue
            instance, pin = new_model.driver[net]
            if instance.name in copied:
                continue
            copied.add(instance.name)
            plan_cells.append(instance)
            cell = cells[instance.master]
            for other_pin, other_net in sorted(instance.pins.items()):
                if cell.direction(other_pin) == "input":
                    stack.append(other_net)

    for name in changed + added:
        copy_cone(patched.instances[name].pins["D"])

    # new nets and cells numbered in a fixed order, so that the script repeats exactly
    counter = {"net": 0, "cell": 0}

    def new_net_name():
        counter["net"] += 1
        return f"eco_net_{counter['net']}"

    def new_cell_name():
        counter["cell"] += 1
        return f"eco_cell_{counter['cell']}"

    for net, target in list(net_map.items()):
        if target[0] == "new":
            net_map[net] = ("new", new_net_name())
    plan_cells.sort(key=lambda instance: instance.name)
    cell_names = {}
    for instance in plan_cells:
        cell_names[instance.name] = new_cell_name()
        for pin, net in sorted(instance.pins.items()):
            if cells[instance.master].direction(pin) == "output" and net not in net_map:
                used = any(load.name in copied or load.name in changed or load.name in added
                           for load, _ in new_model.loads.get(net, []))
                if used:
                    net_map[net] = ("new", new_net_name())

    def reference(target):
        kind = target[0]
        if kind == "iterm":
            return f"{{iterm {{{target[1]}}} {target[2]}}}"
        return f"{{{kind} {{{target[1]}}}}}"

    lines = [f"# generated by scripts/eco_patch.py from {args.patched} onto {args.start}; not edited by hand"]
    lines.append(f"set eco_changed_registers {{{' '.join('{' + name + '}' for name in changed)}}}")
    lines.append(f"set eco_new_registers {{{' '.join('{' + name + '}' for name in added)}}}")
    clocks = []
    for name in added:
        clock = patched.instances[name].pins.get("CLK")
        if clock not in patched.inputs:
            fail(f"new register {name} is clocked from {clock}, not from a clock port; a gated new register "
                 "is not handled")
        clocks.append(f"{{{name}}} {clock}")
    lines.append(f"set eco_register_clocks {{{' '.join(clocks)}}}")
    lines.append("")
    lines.append("# nets")
    created = sorted((target[1] for target in net_map.values() if target[0] == "new"),
                     key=lambda name: int(name.rsplit("_", 1)[1]))
    for name in created:
        lines.append(f"eco_create_net {name}")
    lines.append("")
    if spares:
        lines.append("# new registers, each bound later to a spare flop of its clock")
    else:
        lines.append("# new registers, as the scan twins of the synthesized flops")
    for name in added:
        instance = patched.instances[name]
        found = re.match(r"(\w+?)_(ASAP7_\w+)$", instance.master)
        if not found or found.group(1) not in twins:
            fail(f"new register {name} is a {instance.master}, which has no scan twin")
        master = f"{twins[found.group(1)]}_{found.group(2)}"
        if spares and twins[found.group(1)] not in spare_types:
            fail(f"new register {name} needs a {twins[found.group(1)]}, which is no spare type")
        connections = []
        for pin, net in sorted(instance.pins.items()):
            if pin == "CLK":
                continue
            if cells[instance.master].direction(pin) == "output":
                if net in net_map:
                    connections.append(f"{pin} {reference(net_map[net])}")
            else:
                target = net_map.get(net) or source_of(net)
                connections.append(f"{pin} {reference(target)}")
        if spares:
            lines.append(f"eco_spare_register {{{name}}} {twins[found.group(1)]} {{{' '.join(connections)}}}")
        else:
            lines.append(f"eco_create_cell {{{name}}} {master} {{{' '.join(connections)}}}")
    lines.append("")
    lines.append("# copied gates, each bound to a spare of its type" if spares else "# copied gates")
    for instance in plan_cells:
        connections = []
        for pin, net in sorted(instance.pins.items()):
            if net not in net_map:
                continue
            connections.append(f"{pin} {reference(net_map[net])}")
        if spares:
            if spare_type(instance.master) not in spare_types:
                fail(f"gate {instance.name} of the cones is a {instance.master}, which is no spare type")
            lines.append(f"eco_spare_cell {cell_names[instance.name]} {spare_type(instance.master)} "
                         f"{{{' '.join(connections)}}}")
        else:
            lines.append(f"eco_create_cell {cell_names[instance.name]} {instance.master} {{{' '.join(connections)}}}")
    for net, source in inverters:
        if spares:
            lines.append(f"eco_spare_cell {new_cell_name()} INVx1 {{A {{net {{{source}}}}} Y {reference(net_map[net])}}}")
        else:
            lines.append(f"eco_create_cell {new_cell_name()} INVx1_ASAP7_75t_R "
                         f"{{A {{net {{{source}}}}} Y {reference(net_map[net])}}}")
    lines.append("")
    lines.append("# changed registers take their new next state")
    for name in changed:
        lines.append(f"eco_rewire {{{name}}} D {reference(net_map[patched.instances[name].pins['D']])}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    reused = sum(1 for target in net_map.values() if target[0] == "net")
    with open(args.report, "w") as handle:
        handle.write(f"patterns simulated: {args.patterns}\n")
        handle.write(f"registers compared: {len(new_registers & old_registers)}\n")
        if spares:
            handle.write(f"spare cells left out of the comparison: {len(spares)}\n")
        handle.write(f"registers changed: {len(changed)}\n")
        for name in changed:
            handle.write(f"  {name}\n")
        handle.write(f"registers added: {len(added)}\n")
        for name in added:
            handle.write(f"  {name}\n")
        handle.write(f"gates copied: {len(plan_cells)}\n")
        handle.write(f"inverters on matched complements: {len(inverters)}\n")
        handle.write(f"cut at equal nets of the start netlist: {reused}\n")
        kinds = defaultdict(int)
        for instance in plan_cells:
            kinds[instance.master] += 1
        for master, count in sorted(kinds.items()):
            handle.write(f"  {master} {count}\n")


if __name__ == "__main__":
    main()
