#!/usr/bin/env python3
# ------------------------------------------------------------------
# load_monitor.py
# Register load monitor from the elaborated RTL
# ------------------------------------------------------------------
#
# load_monitor.py --json FLAT.json --hierarchy HIER.json --source TEXT --monitor FILE.sv --groups FILE.json
#
# The monitor is bound into the top and reads, through one probe vector,
# the RTL signals that each load condition is built from, so the design
# under the testbench stays the RTL itself.

import argparse
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(20000)

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce"}
GATE_CELL = "sg13g2_slgcp_1"
BITWISE = {"$and": "&", "$or": "|", "$xor": "^", "$xnor": "~^"}
ARITHMETIC = {"$add": "+", "$sub": "-", "$mul": "*"}
COMPARE = {"$eq": "==", "$ne": "!=", "$eqx": "===", "$nex": "!==", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
REDUCE = {"$reduce_and": "&", "$reduce_or": "|", "$reduce_bool": "|", "$reduce_xor": "^", "$reduce_xnor": "~^"}
LOGIC = {"$logic_and": "&&", "$logic_or": "||"}
SHIFT = {"$shl": "<<", "$shr": ">>", "$sshl": "<<<", "$sshr": ">>>", "$shiftx": ">>", "$shift": ">>"}


def fail(message):
    print(f"load_monitor: {message}", file=sys.stderr)
    sys.exit(1)


def number(value):
    if isinstance(value, int):
        return value
    if not re.fullmatch(r"[01]+", value):
        fail(f"parameter value '{value}' is not a binary number")
    return int(value, 2)


parser = argparse.ArgumentParser()
parser.add_argument("--json", required=True, help="the flattened design")
parser.add_argument("--hierarchy", required=True, help="the same design before flattening")
parser.add_argument("--top", default="hpb_top")
parser.add_argument("--source", required=True, help="where the RTL came from, for the file's head")
parser.add_argument("--min-bits", type=int, default=32)
parser.add_argument("--monitor", required=True)
parser.add_argument("--groups", required=True)
args = parser.parse_args()

with open(args.json) as handle:
    design = json.load(handle)
module = design["modules"].get(args.top) or fail(f"no module {args.top} in {args.json}")
cells = module["cells"]

# ================================================================== netlist

# The SRAM macros are black boxes without port directions. Their outputs
# carry RTL names, so no load condition is traced into one.
drivers = {}
for name, cell in cells.items():
    for port, direction in cell.get("port_directions", {}).items():
        if direction == "output":
            for index, bit in enumerate(cell["connections"][port]):
                drivers[bit] = (name, port, index)
inputs = {}
for name, port in module["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            inputs[bit] = (name, index)

with open(args.hierarchy) as handle:
    modules = json.load(handle)["modules"]


def is_port(path):
    """Whether a flattened name, given as its hierarchy path, is a port of its module."""
    current = args.top
    for instance in path[:-1]:
        cell = modules[current]["cells"].get(instance)
        if cell is None or cell["type"] not in modules:
            return False
        current = cell["type"]
    return path[-1] in modules[current]["ports"]


# RTL names of each bit, with the index that selects it
aliases = defaultdict(list)
for name, net in module["netnames"].items():
    if net["hide_name"] or "$" in name:
        continue
    width = len(net["bits"])
    offset = net.get("offset", 0)
    attributes = net.get("attributes", {})
    source = attributes.get("src", "").split(":")[0]
    port = is_port(attributes.get("hdlname", name).split(" "))
    for position, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            index = offset + (width - 1 - position if net.get("upto") else position)
            aliases[bit].append((name, index, width, source, port))


def reference(bit, source=None):
    """An RTL expression for one bit.

    For a register's output, the name declared in the register's own file is
    taken, and a port of that module only where nothing else names it
    (an output declared as reg)."""
    names = aliases.get(bit)
    if not names:
        return None
    if source:
        own = [entry for entry in names if entry[3] == source]
        names = own or names
        key = lambda entry: (entry[4], -entry[0].count("."), entry[0])
    else:
        key = lambda entry: (entry[0].count("."), entry[0])
    name, index, width, _, _ = min(names, key=key)
    return name if width == 1 and index == 0 else f"{name}[{index}]"


# ================================================================== expressions

probes = []
probe_index = {}
probe_width = 0
locals_text = []
local_of = {}


def probe(text, width=1):
    """A slice of the probe vector that carries one RTL expression."""
    global probe_width
    if text not in probe_index:
        probe_index[text] = (probe_width, width)
        probes.append(text)
        probe_width += width
    low, width = probe_index[text]
    return f"probe[{low}]" if width == 1 else f"probe[{low + width - 1}:{low}]"


def bit_expression(bit):
    if bit in ("0", "1"):
        return f"1'b{bit}"
    # Yosys leaves x where a value does not matter, such as a memory write
    # address in a cycle without a write, so any value will do.
    if bit == "x":
        return "1'b0"
    if not isinstance(bit, int):
        fail(f"constant '{bit}' in a load condition, in {' / '.join(trail[-4:])}")
    name = reference(bit)
    if name is not None:
        return probe(name)
    if bit in inputs:
        fail(f"unnamed input bit {bit}")
    if bit not in drivers:
        fail(f"bit {bit} has no driver and no RTL name")
    cell, port, index = drivers[bit]
    return f"{emit(cell)}[{index}]"


def signal(bits):
    parts = [bit_expression(bit) for bit in reversed(bits)]
    return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"


def extend(bits, signed, width):
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if signed and bits else "0"
    return bits + [fill] * (width - len(bits))


trail = []


def emit(name):
    """Copy one cell of an enable cone into the monitor; return its wire."""
    if name in local_of:
        return local_of[name]
    trail.append(f"{name} ({cells[name]['type']}, {cells[name].get('attributes', {}).get('src', '')})")
    cell = cells[name]
    kind = cell["type"]
    parameters = {key: value for key, value in cell["parameters"].items()}
    connections = cell["connections"]
    a = connections.get("A", [])
    b = connections.get("B", [])
    signed_a = number(parameters.get("A_SIGNED", "0")) == 1
    signed_b = number(parameters.get("B_SIGNED", "0")) == 1
    out = connections.get("Y") or fail(f"cell {name} ({kind}) has no Y output")
    width = len(out)
    if kind in BITWISE:
        text = f"{signal(extend(a, signed_a, width))} {BITWISE[kind]} {signal(extend(b, signed_b, width))}"
    elif kind in ARITHMETIC:
        text = f"{signal(extend(a, signed_a, width))} {ARITHMETIC[kind]} {signal(extend(b, signed_b, width))}"
    elif kind in ("$not", "$pos", "$neg"):
        operator = {"$not": "~", "$pos": "", "$neg": "-"}[kind]
        text = f"{operator}{signal(extend(a, signed_a, width))}"
    elif kind in COMPARE:
        size = max(len(a), len(b))
        left, right = signal(extend(a, signed_a, size)), signal(extend(b, signed_b, size))
        if signed_a and signed_b and kind in ("$lt", "$le", "$gt", "$ge"):
            left, right = f"$signed({left})", f"$signed({right})"
        text = f"{left} {COMPARE[kind]} {right}"
    elif kind in REDUCE:
        text = f"{REDUCE[kind]}{signal(a)}"
    elif kind == "$logic_not":
        text = f"!(|{signal(a)})"
    elif kind in LOGIC:
        text = f"(|{signal(a)}) {LOGIC[kind]} (|{signal(b)})"
    elif kind in SHIFT:
        shifted = a if kind in ("$shiftx", "$shift") else extend(a, signed_a, width)
        operand = signal(shifted)
        if kind == "$sshr" and signed_a:
            operand = f"$signed({operand})"
        text = f"{operand} {SHIFT[kind]} {signal(b)}"
    elif kind == "$mux":
        text = f"{signal(connections['S'])} ? {signal(b)} : {signal(a)}"
    elif kind == "$pmux":
        selects = connections["S"]
        text = signal(a)
        for index in reversed(range(len(selects))):
            text = f"{bit_expression(selects[index])} ? {signal(b[index * width:(index + 1) * width])} : ({text})"
    else:
        fail(f"cell {name} of type {kind} in a load condition")
    trail.pop()
    wire = f"n{len(locals_text)}"
    local_of[name] = wire
    locals_text.append(f"    wire [{width - 1}:0] {wire} = {text};")
    return wire


def active(bit, polarity):
    text = bit_expression(bit)
    return text if polarity else f"!{text}"


# ================================================================== registers

def clock_of(bit, what):
    """Root clock port of a clock bit and the clock gates on the way."""
    gates = []
    while True:
        if bit in inputs:
            return inputs[bit][0], tuple(gates)
        if bit not in drivers:
            fail(f"clock of {what} is neither a port nor driven")
        cell, port, _ = drivers[bit]
        if cells[cell]["type"] != GATE_CELL or port != "GCLK":
            fail(f"clock of {what} comes from {cell} ({cells[cell]['type']}), not a port or {GATE_CELL}")
        gates.append(cell)
        bit = cells[cell]["connections"]["CLK"][0]


def group_name(name):
    """Register name with bit indices dropped and generate indices folded."""
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]\.", "[*].", name)


# Each part is a run of register bits with one load condition. Its
# condition is written out only once the part's group proves large enough.
parts = []
for name, cell in sorted(cells.items()):
    kind = cell["type"]
    parameters = cell["parameters"]
    connections = cell["connections"]
    if kind in FLOPS:
        if number(parameters["CLK_POLARITY"]) != 1:
            fail(f"{name} is clocked on the falling edge")
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        by_register = defaultdict(list)
        for bit in connections["Q"]:
            text = reference(bit, source)
            if text is None:
                fail(f"{name} ({kind}, {source}) has an output bit with no RTL name")
            by_register[group_name(re.sub(r"\[\d+\]$", "", text))].append(text)
        clock, gates = clock_of(connections["CLK"][0], name)
        for register, bits in by_register.items():
            parts.append({"group": register, "bits": len(bits), "clock": clock, "gates": gates, "cell": name,
                          "value": bits})
    elif kind == "$mem_v2":
        memory = parameters["MEMID"].lstrip("\\")
        ports = number(parameters["WR_PORTS"])
        if ports == 0:
            continue
        clock_enable = number(parameters["WR_CLK_ENABLE"])
        polarity = number(parameters["WR_CLK_POLARITY"])
        roots = set()
        for port in range(ports):
            if not (clock_enable >> port) & 1 or not (polarity >> port) & 1:
                fail(f"memory {memory} write port {port} is not written on a rising clock edge")
            roots.add(clock_of(connections["WR_CLK"][port], memory))
        if len(roots) != 1:
            fail(f"memory {memory} is written from more than one clock")
        clock, gates = roots.pop()
        size, width, offset = number(parameters["SIZE"]), number(parameters["WIDTH"]), number(parameters["OFFSET"])
        for word in range(size):
            parts.append({"group": group_name(memory), "bits": width, "clock": clock, "gates": gates, "cell": name,
                          "word": word + offset, "value": [f"{memory}[{word + offset}]"]})
    elif kind.startswith("$") and ("dff" in kind or "latch" in kind or kind.startswith("$mem")):
        fail(f"{name} is a {kind}, which the monitor does not read")


def conditions(part):
    """The part's own load condition and its asynchronous reset, or None."""
    cell = cells[part["cell"]]
    kind = cell["type"]
    parameters = cell["parameters"]
    connections = cell["connections"]
    if kind == "$mem_v2":
        width, address_bits = number(parameters["WIDTH"]), number(parameters["ABITS"])
        terms = []
        for port in range(number(parameters["WR_PORTS"])):
            enables = signal(connections["WR_EN"][port * width:(port + 1) * width])
            address = signal(connections["WR_ADDR"][port * address_bits:(port + 1) * address_bits])
            terms.append(f"((|{enables}) & ({address} == {address_bits}'d{part['word']}))")
        return (terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"), None
    own = None
    if kind in ("$dffe", "$adffe", "$sdffce"):
        own = active(connections["EN"][0], number(parameters["EN_POLARITY"]))
    elif kind == "$sdffe":
        own = (f"({active(connections['EN'][0], number(parameters['EN_POLARITY']))} | "
               f"{active(connections['SRST'][0], number(parameters['SRST_POLARITY']))})")
    reset = None
    if kind in ("$adff", "$adffe"):
        reset = active(connections["ARST"][0], number(parameters["ARST_POLARITY"]))
    return own, reset


def gate_term(cell):
    connections = cells[cell]["connections"]
    return f"({bit_expression(connections['GATE'][0])} | {bit_expression(connections['SCE'][0])})"


# ================================================================== groups

def slices(texts, bits):
    """Runs of adjacent bits of one register, as part-selects and their widths."""
    if len(texts) != bits:
        return [(texts[0], bits)]
    runs = []
    for text in texts:
        match = re.fullmatch(r"(.*)\[(\d+)\]", text)
        if match and runs and runs[-1][0] == match.group(1) and runs[-1][2] == int(match.group(2)) - 1:
            runs[-1][2] += 1
        elif match:
            runs.append([match.group(1), int(match.group(2)), int(match.group(2))])
        else:
            runs.append([text, None, None])
    return [(name if low is None else f"{name}[{high}:{low}]" if high > low else f"{name}[{low}]",
             1 if low is None else high - low + 1) for name, low, high in runs]


sizes = defaultdict(int)
for part in parts:
    sizes[part["group"]] += part["bits"]
checked = [part for part in parts if sizes[part["group"]] >= args.min_bits]

loads = []
load_index = {}
groups = {}
for part in checked:
    own, part["reset"] = conditions(part)
    terms = [gate_term(cell) for cell in part["gates"]] + ([own] if own else [])
    condition = " & ".join(terms) if terms else "1'b1"
    key = (part["clock"], condition)
    if key not in load_index:
        load_index[key] = len(loads)
        loads.append({"clock": part["clock"], "condition": condition})
    part["load"] = load_index[key]
    part["probe"] = [probe(text, width) for text, width in slices(part["value"], part["bits"])]
    group = groups.setdefault(part["group"], {"bits": 0, "clocks": set(), "gated": False, "enabled": False})
    group["bits"] += part["bits"]
    group["clocks"].add(part["clock"])
    group["gated"] |= bool(part["gates"])
    group["enabled"] |= bool(own)

clocks = sorted({load["clock"] for load in loads})

# ================================================================== monitor

lines = [
    "// ------------------------------------------------------------------",
    f"// {args.monitor.rsplit('/', 1)[-1]}",
    "// Register load counts at the workload",
    "// ------------------------------------------------------------------",
    "//",
    f"// Generated by tests/power/load_monitor.py (make load-shares) from {args.source}.",
    "// Do not edit.",
    "",
    "`default_nettype none",
    "",
    f"module load_monitor #(parameter int PROBES = {probe_width}) (",
]
lines += [f"    input wire {clock}," for clock in clocks]
lines += ["    input wire [PROBES-1:0] probe", ");", "", "    // Enable logic"]
lines += locals_text
lines += ["", "    // Load conditions", f"    wire [{len(loads) - 1}:0] load;"]
lines += [f"    assign load[{index}] = {load['condition']};" for index, load in enumerate(loads)]
lines += ["", "    // Counts"]
lines += [f"    longint unsigned cycles_{clock} = 0;" for clock in clocks]
lines += [f"    longint unsigned loaded_{index} = 0;" for index in range(len(loads))]
lines += [f"    longint unsigned any_loaded_{index} = 0;" for index in range(len(groups))]
lines += [f"    longint unsigned unloaded_changes_{index} = 0;" for index in range(len(checked))]

# A register that changes after a cycle in which its condition was low
# means the condition copied here is wrong, so each one is checked.
group_order = sorted(groups)
for clock in clocks:
    lines += ["", f"    // {clock}"]
    for index, part in enumerate(checked):
        if part["clock"] == clock:
            lines.append(f"    logic [{part['bits'] - 1}:0] last_value_{index};")
            lines.append(f"    logic last_quiet_{index} = 1'b0;")
    lines.append(f"    always @(posedge {clock}) begin")
    lines.append(f"        cycles_{clock} <= cycles_{clock} + 1;")
    for index, load in enumerate(loads):
        if load["clock"] == clock:
            lines.append(f"        if (load[{index}]) loaded_{index} <= loaded_{index} + 1;")
    for index, name in enumerate(group_order):
        members = sorted({part["load"] for part in checked if part["group"] == name and part["clock"] == clock})
        if members:
            condition = " | ".join(f"load[{member}]" for member in members)
            lines.append(f"        if ({condition}) any_loaded_{index} <= any_loaded_{index} + 1;")
    for index, part in enumerate(checked):
        if part["clock"] != clock:
            continue
        value = part["probe"][0] if len(part["probe"]) == 1 else "{" + ", ".join(reversed(part["probe"])) + "}"
        reset = f" && !({part['reset']})" if part["reset"] else ""
        lines.append(f"        if (last_quiet_{index} && {value} != last_value_{index}{reset})")
        lines.append(f"            unloaded_changes_{index} <= unloaded_changes_{index} + 1;")
        lines.append(f"        last_value_{index} <= {value};")
        lines.append(f"        last_quiet_{index} <= !load[{part['load']}]{reset};")
    lines.append("    end")

lines += ["", "    final begin"]
lines += [f"        $display(\"LOAD cycles {clock} %0d\", cycles_{clock});" for clock in clocks]
lines += [f"        $display(\"LOAD loaded {index} %0d\", loaded_{index});" for index in range(len(loads))]
lines += [f"        $display(\"LOAD any {index} %0d\", any_loaded_{index});" for index in range(len(groups))]
lines += [f"        $display(\"LOAD unloaded_changes {index} %0d\", unloaded_changes_{index});"
          for index in range(len(checked))]
lines += ["        $display(\"LOAD end\");", "    end", "", "endmodule", ""]

# The probe vector is joined in the scope of the top, most significant first
lines += [f"bind {args.top} load_monitor u_load_monitor ("]
lines += [f"    .{clock} ({clock})," for clock in clocks]
lines.append("    .probe ({")
for index in reversed(range(len(probes))):
    lines.append(f"        {probes[index]}{',' if index else ''}")
lines += ["    })", ");", "", "`default_nettype wire", ""]
with open(args.monitor, "w") as handle:
    handle.write("\n".join(lines))

table = {
    "source": args.source,
    "clocks": clocks,
    "loads": loads,
    "groups": [{"name": name, "bits": groups[name]["bits"], "clocks": sorted(groups[name]["clocks"]),
                "gated": groups[name]["gated"], "enabled": groups[name]["enabled"]} for name in group_order],
    "parts": [{"group": part["group"], "bits": part["bits"], "load": part["load"]} for part in checked],
}
with open(args.groups, "w") as handle:
    json.dump(table, handle, indent=1)
print(f"load_monitor: {len(groups)} groups of {args.min_bits} bits or more, {len(checked)} parts, "
      f"{len(loads)} load conditions, {probe_width} probe bits, {len(locals_text)} copied cells")
