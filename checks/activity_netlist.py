import json
import os
import re
import sys

from pyosys import libyosys as ys

top = os.environ["ACTIVITY_TOP"]
out = os.environ["ACTIVITY_DIR"]
clock_gate_cell = os.environ["ACTIVITY_CLOCK_GATE"]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL register_activity: {message}")


def port(name):
    return ys.IdString("\\" + name)


def key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


def public(name):
    return name.startswith("\\")


# elaboration
design = ys.Design()
for library in os.environ["ACTIVITY_LIBS"].split():
    ys.run_pass(f"read_liberty -lib {library}", design)
ys.run_pass(f"read_slang --ignore-assertions --top {top} {os.environ['ACTIVITY_FILES']}", design)
ys.run_pass(f"hierarchy -top {top}", design)
ys.run_pass("proc", design)
module = design.top_module()

# register bits as the RTL names them, with their clocks, kept from here on also where nothing reads them
registers = {}


def record_registers():
    for cell in module.cells_.values():
        if not cell.is_builtin_ff():
            continue
        name = cell.name.str()
        bits = [bit for bit in cell.getPort(port("Q")).bits() if key(bit) not in registers]
        if not bits:
            continue
        if cell.type.str() != "$dff" or cell.getParam(ys.IdString("\\CLK_POLARITY")).as_int() != 1:
            fail(f"{name} is a {cell.type.str()}, not a rising-edge flop without reset")
            continue
        clock = cell.getPort(port("CLK")).bits()[0]
        if clock.wire is not None:
            clock.wire.set_bool_attribute(ys.IdString("\\keep"), True)
        for bit in bits:
            if bit.wire is None or not public(bit.wire.name.str()):
                fail(f"a bit of {name} drives no named register")
                continue
            vector = bit.wire.name.str()[1:]
            index = bit.offset
            word = re.fullmatch(r"(.*)\[(\d+)\]", vector)
            if name.startswith("$memory") and word:
                vector = word.group(1)
                index += int(word.group(2)) * bit.wire.width
            registers[key(bit)] = (vector, index, key(clock))
            bit.wire.set_bool_attribute(ys.IdString("\\keep"), True)


record_registers()

# The unpacked arrays become flops here. Without -nordff the flop that registers a read would be folded into
# the read port and come back under a private name.
ys.run_pass("memory -nordff", design)
record_registers()

# Enables keep the synchronous resets and clears, so that an enable is low exactly when the register holds
# its own value.
ys.run_pass("opt_expr -keepdc", design)
ys.run_pass("opt_clean", design)
ys.run_pass("opt_dff -nosdff", design)
ys.run_pass("opt_clean", design)

# aliases
parent = {}


def find(item):
    parent.setdefault(item, item)
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def join(first, second):
    first = find(first)
    second = find(second)
    if first == second:
        return
    if second[0] == "const":
        first, second = second, first
    parent[second] = first


for left, right in module.connections():
    for first, second in zip(left.bits(), right.bits()):
        join(key(first), key(second))

# nets by name, drivers, ports and clock gates
bits = {}
names = {}
input_ports = {}
for wire in module.wires_.values():
    name = wire.name.str()
    for bit in ys.SigSpec(wire).bits():
        root = find(key(bit))
        bits.setdefault(root, bit)
        if public(name):
            names.setdefault(root, []).append((name[1:], bit.offset, wire.width))
        if wire.port_input:
            input_ports[root] = name[1:]

drivers = {}
gates = {}
for cell in module.cells_.values():
    if cell.type.str() == "\\" + clock_gate_cell:
        gates[find(key(cell.getPort(port("GCLK")).bits()[0]))] = cell
        continue
    for pin, signal in cell.connections().items():
        if cell.output(pin):
            for position, bit in enumerate(signal.bits()):
                drivers[find(key(bit))] = (cell, position)


# clock of each flop: the port, and the innermost clock gate's wrapper
def trace_clock(clock):
    if clock in input_ports:
        return input_ports[clock], "free"
    if clock in gates:
        cell = gates[clock]
        domain, _ = trace_clock(find(key(cell.getPort(port("CLK")).bits()[0])))
        return domain, re.sub(r"\.u_icg$", "", cell.name.str()[1:])
    return None, None


# flops of each vector
vectors = {}
register_roots = {}
for item, value in registers.items():
    root = find(item)
    if root in register_roots and root[0] != "const":
        other = register_roots[root]
        fail(f"{value[0]}[{value[1]}] and {other[0]}[{other[1]}] became one flop")
    register_roots.setdefault(root, value)
    vector = vectors.setdefault(value[0], {"bits": {}, "constant": {}})
    vector["bits"][value[1]] = None
    if root[0] == "const":
        vector["constant"][value[1]] = find(value[2])

for cell in module.cells_.values():
    if not cell.is_builtin_ff():
        continue
    kind = cell.type.str()
    if kind not in ("$dff", "$dffe"):
        fail(f"{cell.name.str()} became a {kind}")
        continue
    clock = find(key(cell.getPort(port("CLK")).bits()[0]))
    enable = None
    if kind == "$dffe":
        polarity = cell.getParam(ys.IdString("\\EN_POLARITY")).as_int()
        enable = (find(key(cell.getPort(port("EN")).bits()[0])), polarity)
    for bit in cell.getPort(port("Q")).bits():
        value = register_roots.get(find(key(bit)))
        if value is None:
            fail(f"flop {cell.name.str()} drives no RTL register")
            continue
        vectors[value[0]]["bits"][value[1]] = {"bit": bit, "clock": clock, "enable": enable}

# A bit whose input is a constant is no flop here. It is counted with its clock, and never changes nor holds.
for name, vector in vectors.items():
    for index, clock in vector["constant"].items():
        vector["bits"][index] = {"bit": None, "clock": clock, "enable": None}
    missing = [index for index, flop in vector["bits"].items() if flop is None]
    if missing:
        fail(f"{name} bits {missing} could not be matched to a flop")


# enable as RTL signals, named within the vector's scope where they can be
def signal_name(roots, scope):
    choices = []
    for name, offset, width in names.get(roots[0], []):
        if name.startswith("activity_"):
            continue
        if any((name, offset + step) not in [(other, at) for other, at, _ in names.get(root, [])]
               for step, root in enumerate(roots)):
            continue
        choices.append((not name.startswith(scope), name.count("."), len(name), name, offset, width))
    if not choices:
        return None
    _, _, _, name, offset, width = min(choices)
    if name.startswith(scope):
        name = name[len(scope):]
    if len(roots) == width:
        return ("name", name, name, None, width)
    if len(roots) == 1:
        return ("name", f"{name}[{offset}]", name, offset, width)
    return ("name", f"{name}[{offset + len(roots) - 1}:{offset}]", name, None, width)


def operand(cell, pin, position=None):
    signal = list(cell.getPort(port(pin)).bits())
    return [signal[position]] if position is not None else signal


def constant(signal):
    if any(bit.wire is not None for bit in signal):
        return None
    return sum(1 << place for place, bit in enumerate(signal) if str(bit.data) == "State.S1")


comparisons = {"$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}


def expression(root, depth, scope):
    if root[0] == "const":
        return ("const", "1" if root[1] == "State.S1" else "0")
    name = signal_name([root], scope)
    if name:
        return name
    if depth == 0 or root not in drivers:
        return ("opaque",)
    cell, position = drivers[root]
    kind = cell.type.str()

    def terms(pin, at=None):
        return [expression(find(key(bit)), depth - 1, scope) for bit in operand(cell, pin, at)]

    def word(pin):
        signal = operand(cell, pin)
        value = constant(signal)
        if value is not None:
            return str(value)
        named = signal_name([find(key(bit)) for bit in signal], scope)
        return named[1] if named else None

    if kind in ("$not", "$logic_not") and len(operand(cell, "A")) == 1:
        return ("not", terms("A")[0])
    if kind in ("$and", "$or"):
        return ("and" if kind == "$and" else "or", terms("A", position) + terms("B", position))
    if kind in ("$logic_and", "$logic_or"):
        return ("and" if kind == "$logic_and" else "or", [("or", terms("A")), ("or", terms("B"))])
    if kind in ("$reduce_or", "$reduce_bool"):
        return ("or", terms("A"))
    if kind == "$reduce_and":
        return ("and", terms("A"))
    if kind == "$logic_not":
        return ("not", ("or", terms("A")))
    if kind in comparisons:
        left = word("A")
        right = word("B")
        if left and right and not (left.isdigit() and right.isdigit()):
            return ("leaf", f"{left} {comparisons[kind]} {right}")
        value = constant(operand(cell, "B"))
        if kind in ("$eq", "$ne") and value is not None:
            matches = [term if (value >> place) & 1 else ("not", term) for place, term in enumerate(terms("A"))]
            return ("and", matches) if kind == "$eq" else ("not", ("and", matches))
    return ("opaque",)


def parts(node, kind):
    return node[1] if node[0] == kind else [node]


def simplify(node):
    if node[0] == "not":
        inner = simplify(node[1])
        if inner[0] == "not":
            return inner[1]
        if inner[0] == "const":
            return ("const", "0" if inner[1] == "1" else "1")
        if inner[0] in ("and", "or"):
            return simplify(("or" if inner[0] == "and" else "and", [("not", term) for term in inner[1]]))
        if inner[0] == "leaf" and (" == " in inner[1] or " != " in inner[1]):
            swapped = inner[1].replace(" == ", " != ") if " == " in inner[1] else inner[1].replace(" != ", " == ")
            return ("leaf", swapped)
        return ("not", inner)
    if node[0] not in ("and", "or"):
        return node
    kind = node[0]
    other = "or" if kind == "and" else "and"
    terms = []
    for term in (simplify(term) for term in node[1]):
        for part in parts(term, kind):
            if part not in terms and part != ("const", "1" if kind == "and" else "0"):
                terms.append(part)
    if ("const", "0" if kind == "and" else "1") in terms:
        return ("const", "0" if kind == "and" else "1")
    if not terms:
        return ("const", "1" if kind == "and" else "0")

    # absorption: a | (a & b) is a
    terms = [term for term in terms
             if not any(shorter != term and set(map(repr, parts(shorter, other))) <= set(map(repr, parts(term, other)))
                        for shorter in terms)]

    # common factors: (a | b) & (a | c) is a | (b & c)
    grouped = [term for term in terms if term[0] == other]
    if len(grouped) >= 2:
        common = [part for part in grouped[0][1] if all(part in term[1] for term in grouped[1:])]
        if common:
            rest = [(other, [part for part in term[1] if part not in common]) for term in grouped]
            factored = (other, common + [(kind, rest)])
            terms = [term for term in terms if term not in grouped] + [factored]
            return simplify((kind, terms))

    # every bit of one vector: |v or &v
    bases = {}
    for term in terms:
        if term[0] == "name" and term[3] is not None:
            bases.setdefault((term[2], term[4]), []).append(term)
    for (base, width), members in bases.items():
        if len(members) == width and width > 1:
            terms = [term for term in terms if term not in members]
            terms.append(("leaf", ("|" if kind == "or" else "&") + base))

    # a & ~b | b & ~a
    if kind == "or" and len(terms) == 2 and all(term[0] == "and" and len(term[1]) == 2 for term in terms):
        first, second = terms[0][1], terms[1][1]
        if first[1] == ("not", second[0]) and second[1] == ("not", first[0]):
            return ("leaf", f"{text(first[0], 'xor')} ^ {text(second[0], 'xor')}")
    return terms[0] if len(terms) == 1 else (kind, terms)


def text(node, outer=None):
    if node[0] in ("name", "const"):
        return node[1]
    if node[0] == "leaf":
        return f"({node[1]})" if outer and (" " in node[1]) else node[1]
    if node[0] == "not":
        return "~" + text(node[1], "not")
    if node[0] == "opaque":
        return "?"
    joined = (" & " if node[0] == "and" else " | ").join(text(term, node[0]) for term in node[1])
    return f"({joined})" if outer and outer != node[0] else joined


def enable_text(enables, scope):
    if not enables:
        return "none"
    terms = [expression(root, 6, scope) if polarity else ("not", expression(root, 6, scope))
             for root, polarity in enables]
    written = text(simplify(("or", terms)))
    if "?" in written or len(written) > 96:
        return f"logic of {len(enables)} net{'s' if len(enables) > 1 else ''}"
    return written


# readable nets for the counting block: one clock net per clock, a load and a value net per vector
clocks = []
clock_index = {}
table = []
for name in sorted(vectors):
    vector = vectors[name]
    flops = [vector["bits"][index] for index in sorted(vector["bits"])]
    roots = {flop["clock"] for flop in flops if flop["clock"] is not None}
    if len(roots) != 1:
        fail(f"{name} has {len(roots)} clocks")
        continue
    clock = roots.pop()
    domain, gate = trace_clock(clock)
    if domain is None:
        fail(f"the clock of {name} comes from neither a port nor a clock gate")
        continue
    if clock not in clock_index:
        clock_index[clock] = len(clocks)
        clocks.append({"net": len(clocks), "clock": domain, "gate": gate})
        clock_net = module.addWire(port(f"activity_clock_{clock_index[clock]}"), 1)
        module.connect(ys.SigSpec(clock_net), ys.SigSpec(bits[clock], 1))
    number = len(table)
    enables = []
    for flop in flops:
        if flop["enable"] is None and flop["bit"] is not None:
            enables = None
            break
        if flop["enable"] is not None and flop["enable"] not in enables:
            enables.append(flop["enable"])
    enables = enables or []
    if enables:
        load = ys.SigSpec()
        for root, polarity in enables:
            bit = ys.SigSpec(bits[root], 1)
            if not polarity:
                inverted = ys.SigSpec(module.addWire(port(f"activity_hold_{number}_{load.size()}"), 1))
                module.addNot(ys.IdString(f"$activity_not_{number}_{load.size()}"), bit, inverted)
                bit = inverted
            load.append(bit)
        module.addReduceOr(ys.IdString(f"$activity_or_{number}"), load,
                           ys.SigSpec(module.addWire(port(f"activity_load_{number}"), 1)))
    value = ys.SigSpec()
    for flop in flops:
        if flop["bit"] is not None:
            value.append(ys.SigSpec(flop["bit"], 1))
    if value.size():
        module.connect(ys.SigSpec(module.addWire(port(f"activity_value_{number}"), value.size())), value)
    scope = name.rsplit(".", 1)[0] + "." if "." in name else ""
    table.append({
        "vector": name, "flops": len(flops), "constant_flops": len(vector["constant"]), "value_bits": value.size(),
        "clock": domain, "gate": gate, "clock_net": clock_index[clock], "enable": enable_text(enables, scope),
        "enable_nets": len(enables)})

if failures:
    sys.exit(1)

# the netlist writer has no expression for a bitwise multiplexer
ys.run_pass("bwmuxmap", design)
ys.run_pass(f"write_verilog -noattr {out}/{top}_registers.v", design)
with open(f"{out}/vectors.json", "w") as stream:
    json.dump({"clocks": clocks, "vectors": table}, stream, indent=1)

# counting block beside the bench
# A clock's block reads the values from before its edge, so a change made at one edge is seen at the next
# edge of that clock, or in the final block after the last one.
count = len(table)
block = f"""module register_activity_tb;

  sge_tb bench ();

  int unsigned edges [{len(clocks)}];
  int unsigned clocked [{count}];
  int unsigned enable_low [{count}];
  int unsigned enable_unknown [{count}];
  int unsigned changed [{count}];
  int unsigned changed_while_low [{count}];
  bit armed [{count}];
  bit low_before [{count}];
  real from_ns = -1.0;
  real to_ns = -1.0;
  string file = "";

  initial begin
    if ($value$plusargs("activity_from_ns=%f", from_ns) && $value$plusargs("activity_to_ns=%f", to_ns)
        && $value$plusargs("activity_counts=%s", file)) begin
      $display("ACTIVITY window %0.1f to %0.1f ns", from_ns, to_ns);
    end else begin
      file = "";
      $display("ACTIVITY no window, nothing counted");
    end
  end

  function automatic bit inside_window();
    return file != "" && $realtime >= from_ns && $realtime < to_ns;
  endfunction
"""
for clock in clocks:
    block += f"""
  always @(posedge bench.dut.activity_clock_{clock['net']}) begin
    if (inside_window()) edges[{clock['net']}] += 1;
  end
"""
final = ""
for number, row in enumerate(table):
    value = f"bench.dut.activity_value_{number}"
    load = f"bench.dut.activity_load_{number}"
    block += f"\n  // {row['vector']}\n"
    if row["value_bits"]:
        block += f"  logic [{row['value_bits'] - 1}:0] previous_{number};\n"
    block += f"  always @(posedge bench.dut.activity_clock_{row['clock_net']}) begin\n"
    if row["value_bits"]:
        block += f"""    if (armed[{number}] && {value} !== previous_{number}) begin
      changed[{number}] += 1;
      if (low_before[{number}]) changed_while_low[{number}] += 1;
    end
    previous_{number} = {value};
"""
        final += f"""      if (armed[{number}] && {value} !== previous_{number}) begin
        changed[{number}] += 1;
        if (low_before[{number}]) changed_while_low[{number}] += 1;
      end
"""
    block += f"""    armed[{number}] = inside_window();
    if (armed[{number}]) clocked[{number}] += 1;
"""
    if row["enable_nets"]:
        block += f"""    low_before[{number}] = {load} === 1'b0;
    if (armed[{number}] && {load} === 1'b0) enable_low[{number}] += 1;
    if (armed[{number}] && {load} !== 1'b0 && {load} !== 1'b1) enable_unknown[{number}] += 1;
"""
    block += "  end\n"
    final += (f"      $fdisplay(handle, \"vector {row['vector']} %0d %0d %0d %0d %0d\", clocked[{number}], "
              f"enable_low[{number}], changed[{number}], enable_unknown[{number}], changed_while_low[{number}]);\n")
for clock in clocks:
    final += f"      $fdisplay(handle, \"clock {clock['net']} %0d\", edges[{clock['net']}]);\n"
block += f"""
  final begin
    int handle;
    if (file != "") begin
      handle = $fopen(file, "w");
{final}      $fclose(handle);
    end
  end

endmodule
"""
with open(f"{out}/register_activity_tb.sv", "w") as stream:
    stream.write(block)
print(f"register_activity: {len(table)} vectors, {sum(row['flops'] for row in table)} flops, {len(clocks)} clocks")
