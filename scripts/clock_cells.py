#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_cells.py
# Cells on the clock networks against the tree list
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict


class CheckError(Exception):
    pass


# ================================================================== Liberty

# A simple attribute may end at the line's end without a semicolon, as in
# the kit's SRAM views, so newlines are kept as tokens.
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token in (";", "\n"):
            index += 1
            continue
        if token == "}":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            end = index + 2
            while end < count and tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
            continue
        if following != "(":
            raise CheckError(f"{path}: cannot read the Liberty near '{token} {following.strip()}'")
        end = index + 2
        depth = 1
        while depth:
            if end >= count:
                raise CheckError(f"{path}: unbalanced parentheses")
            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
            end += 1
        args = [item.strip('"') for item in tokens[index + 2:end - 1] if item not in (",", "\n")]
        after = end
        while after < count and tokens[after] == "\n":
            after += 1
        if after < count and tokens[after] == "{":
            group = Group(token, args)
            stack[-1].groups.append(group)
            stack.append(group)
            index = after + 1
        else:
            index = end
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


class Pin:
    def __init__(self, direction, attributes):
        self.direction = direction
        self.clock = attributes.get("clock", "false") == "true"
        self.gate_clock = attributes.get("clock_gate_clock_pin", "false") == "true"
        self.gate_out = attributes.get("clock_gate_out_pin", "false") == "true"
        self.function = attributes.get("function", "").replace(" ", "")


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.pins = {}
        for pin in group.find("pin"):
            self.add_pin(pin, {})
        for bus in group.find("bus"):
            self.add_pin(bus, bus.attributes)
        self.clock_gate = "clock_gating_integrated_cell" in group.attributes
        self.register = bool(group.find("ff") or group.find("latch") or group.find("ff_bank")
                             or group.find("latch_bank"))
        self.memory = bool(group.find("memory"))
        self.sequential = self.register or self.memory or bool(group.find("statetable"))
        self.footprint = group.attributes.get("cell_footprint", "")

    def add_pin(self, group, inherited):
        attributes = dict(inherited)
        attributes.update(group.attributes)
        for member in group.find("pin"):
            attributes.update({key: value for key, value in member.attributes.items() if key not in attributes})
        direction = attributes.get("direction", "")
        if direction == "internal":
            return
        for name in group.args:
            self.pins[re.sub(r"\[.*$", "", name)] = Pin(direction, attributes)

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction in ("output", "inout")]

    def single_input_kind(self):
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pins[outputs[0]].function
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
        return None

    def description(self):
        if self.footprint.startswith("dlygate"):
            return "delay cell"
        kind = self.single_input_kind()
        if kind:
            return kind
        if self.clock_gate:
            return "clock gate"
        return "logic cell"


def read_cells(paths):
    cells = {}
    for path in paths:
        for group in read_liberty(path).find("cell"):
            cells.setdefault(group.args[0], Cell(group))
    if not cells:
        raise CheckError("no cell in the Liberty files")
    return cells


# ================================================================== Verilog

VERILOG_TOKEN = re.compile(r"""
    \\\S+
  | [A-Za-z_][A-Za-z0-9_$]*
  | [0-9]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+
  | [0-9]+
  | "(?:[^"\\]|\\.)*"
  | [()\[\]{},;:.=#]
  | \S
""", re.X)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "tri0", "tri1", "uwire")
SKIPPED = ("parameter", "localparam", "defparam", "specparam", "timeunit", "timeprecision")


def identifier(token):
    """An escaped name that is a plain identifier is that identifier."""
    if token.startswith("\\"):
        return token[1:] if PLAIN_NAME.match(token[1:]) else token
    return token


def shown(name):
    return name.replace("\\", "")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Tokens:
    def __init__(self, path, tokens):
        self.path = path
        self.items = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ""

    def next(self):
        token = self.peek()
        if token == "":
            raise CheckError(f"{self.path}: unexpected end of file")
        self.index += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise CheckError(f"{self.path}: expected '{wanted}', found '{token}'")

    def until_balanced(self, opening, closing):
        """Tokens up to the matching closing bracket, the opening one already read."""
        depth = 1
        taken = []
        while True:
            token = self.next()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return taken
            taken.append(token)

    def until(self, stop):
        taken = []
        while self.peek() != stop:
            taken.append(self.next())
        self.next()
        return taken


def read_range(stream):
    if stream.peek() != "[":
        return None
    stream.next()
    inside = stream.until_balanced("[", "]")
    if len(inside) != 3 or inside[1] != ":" or not inside[0].isdigit() or not inside[2].isdigit():
        raise CheckError(f"{stream.path}: range [{' '.join(inside)}] is not [number:number]")
    return int(inside[0]), int(inside[2])


def read_declaration(stream, module, direction):
    while stream.peek() in NET_KINDS + ("signed",):
        stream.next()
    span = read_range(stream)
    names = []
    while True:
        name = identifier(stream.next())
        names.append(name)
        if span is not None:
            module.ranges[name] = span
        if direction:
            module.directions[name] = direction
        if stream.peek() == "=":
            stream.next()
            value = []
            while stream.peek() not in (",", ";"):
                value.append(stream.next())
            module.assigns.append(([name], value))
        if stream.peek() == ",":
            stream.next()
            if stream.peek() in DIRECTIONS:
                return names, True
            continue
        return names, False


def read_header_ports(stream, module):
    inside = stream.until_balanced("(", ")")
    if not any(token in DIRECTIONS for token in inside):
        module.ports = [identifier(token) for token in inside if token != ","]
        return
    sub = Tokens(stream.path, inside + [")"])
    while sub.peek() != ")":
        direction = sub.next()
        if direction not in DIRECTIONS:
            raise CheckError(f"{stream.path}: cannot read the ports of {module.name}")
        names, _ = read_declaration(sub, module, direction)
        module.ports.extend(names)


def read_instance(stream, module, master):
    if stream.peek() == "#":
        stream.next()
        stream.expect("(")
        stream.until_balanced("(", ")")
    name = identifier(stream.next())
    if stream.peek() == "[":
        raise CheckError(f"{stream.path}: instance array {shown(name)} of {master} is not read")
    stream.expect("(")
    inside = stream.until_balanced("(", ")")
    stream.expect(";")
    connections = []
    sub = Tokens(stream.path, inside + [")"])
    while sub.peek() != ")":
        if sub.peek() == ",":
            sub.next()
            continue
        if sub.next() != ".":
            raise CheckError(f"{stream.path}: {shown(name)} ({master}) is connected by position")
        pin = identifier(sub.next())
        sub.expect("(")
        connections.append((pin, sub.until_balanced("(", ")")))
    module.instances.append((master, name, connections))


def read_verilog(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*|^\s*`[^\n]*", " ", text, flags=re.M)
        stream = Tokens(path, VERILOG_TOKEN.findall(text))
        while stream.peek():
            if stream.next() != "module":
                continue
            module = Module(identifier(stream.next()))
            if stream.peek() == "#":
                stream.next()
                stream.expect("(")
                stream.until_balanced("(", ")")
            if stream.peek() == "(":
                stream.next()
                read_header_ports(stream, module)
            stream.expect(";")
            while True:
                token = stream.next()
                if token == "endmodule":
                    break
                if token == ";":
                    continue
                if token in DIRECTIONS:
                    read_declaration(stream, module, token)
                    stream.expect(";")
                elif token in NET_KINDS:
                    read_declaration(stream, module, None)
                    stream.expect(";")
                elif token == "assign":
                    while True:
                        left = []
                        while stream.peek() != "=":
                            left.append(stream.next())
                        stream.next()
                        right = []
                        depth = 0
                        while depth or stream.peek() not in (",", ";"):
                            token = stream.next()
                            depth += {"{": 1, "}": -1, "(": 1, ")": -1}.get(token, 0)
                            right.append(token)
                        module.assigns.append((left, right))
                        if stream.next() == ";":
                            break
                elif token in SKIPPED:
                    stream.until(";")
                elif token in ("always", "initial", "function", "task", "generate", "specify"):
                    raise CheckError(f"{path}: module {module.name} is not structural ('{token}')")
                else:
                    read_instance(stream, module, token)
            modules[module.name] = module
    if not modules:
        raise CheckError("no module in " + " ".join(paths))
    return modules


def constant_width(token):
    size = re.match(r"^([0-9]+)\s*'", token)
    return int(size.group(1)) if size else 32


def expression_bits(tokens, ranges, path):
    """Bits of a net expression, most significant first; None for a constant bit."""
    stream = Tokens(path, list(tokens))

    def primary():
        token = stream.next()
        if token == "{":
            if re.match(r"^[0-9]+$", stream.peek()) and stream.peek(1) == "{":
                repeat = int(stream.next())
                stream.next()
                inner = concatenation()
                stream.expect("}")
                return inner * repeat
            return concatenation()
        if "'" in token:
            return [None] * constant_width(token)
        if token.isdigit():
            return [None] * 32
        if not (token.startswith("\\") or PLAIN_NAME.match(token)):
            raise CheckError(f"{path}: cannot read the net expression '{' '.join(tokens)}'")
        name = identifier(token)
        if stream.peek() == "[":
            stream.next()
            inside = stream.until_balanced("[", "]")
            if len(inside) == 1 and inside[0].isdigit():
                return [f"{name}[{inside[0]}]"]
            if len(inside) == 3 and inside[1] == ":" and inside[0].isdigit() and inside[2].isdigit():
                return span_bits(name, (int(inside[0]), int(inside[2])))
            raise CheckError(f"{path}: cannot read the select {name}[{' '.join(inside)}]")
        if name in ranges:
            return span_bits(name, ranges[name])
        return [name]

    def concatenation():
        bits = []
        while True:
            bits.extend(primary())
            if stream.peek() == ",":
                stream.next()
                continue
            stream.expect("}")
            return bits

    bits = primary() if stream.peek() else []
    if stream.peek():
        raise CheckError(f"{path}: cannot read the net expression '{' '.join(tokens)}'")
    return bits


def span_bits(name, span):
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# ================================================================== netlist

class Netlist:
    def __init__(self, modules, top, blocks, path):
        if top not in modules:
            raise CheckError(f"level {top} is not in the netlist")
        self.modules = modules
        self.blocks = blocks
        self.path = path
        self.parent = []
        self.names = []
        self.instances = []
        self.ports = {}
        top_module = modules[top]
        bits = {}
        for port in top_module.ports:
            for bit in self.port_bits(top_module, port):
                bits[bit] = self.new_net(bit)
                self.ports[bit] = (top_module.directions.get(port, ""), bits[bit])
        self.elaborate(top_module, "", bits, [top])
        self.loads = defaultdict(list)
        for number, (_, master, connections) in enumerate(self.instances):
            for pin, base, net in connections:
                self.loads[self.find(net)].append((number, pin, base))

    def port_bits(self, module, port):
        if port in module.ranges:
            return span_bits(port, module.ranges[port])
        return [port]

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if self.names[second].count("/") < self.names[first].count("/"):
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, prefix, bits, trail):
        def net(bit):
            if bit not in bits:
                bits[bit] = self.new_net(prefix + bit)
            return bits[bit]

        def aligned(left, right):
            size = min(len(left), len(right))
            return zip(left[len(left) - size:], right[len(right) - size:])

        for left, right in module.assigns:
            left_bits = expression_bits(left, module.ranges, self.path)
            right_bits = expression_bits(right, module.ranges, self.path)
            for target, source in aligned(left_bits, right_bits):
                if target is not None and source is not None:
                    self.join(net(target), net(source))

        for master, name, connections in module.instances:
            path = prefix + name
            if master in self.modules and master not in self.blocks:
                if master in trail:
                    raise CheckError(f"{self.path}: module {master} instantiates itself")
                child = self.modules[master]
                child_bits = {}
                for pin, expression in connections:
                    if pin not in child.ports:
                        raise CheckError(f"{self.path}: {shown(path)} connects {pin}, which {master} does not have")
                    outer = expression_bits(expression, module.ranges, self.path)
                    for inner, bit in aligned(self.port_bits(child, pin), outer):
                        if bit is not None:
                            child_bits[inner] = net(bit)
                self.elaborate(child, path + "/", child_bits, trail + [master])
                continue
            pins = []
            for pin, expression in connections:
                outer = expression_bits(expression, module.ranges, self.path)
                for position, bit in enumerate(reversed(outer)):
                    if bit is None:
                        continue
                    label = pin if len(outer) == 1 else f"{pin}[{position}]"
                    pins.append((label, pin, net(bit)))
            self.instances.append((path, master, pins))

    def net_name(self, net):
        return shown(self.names[self.find(net)])


# ================================================================== walk

class Network:
    def __init__(self, clock):
        self.clock = clock
        self.cells = Counter()
        self.roles = {}
        self.sinks = Counter()
        self.sink_kinds = Counter()
        self.diodes = Counter()
        self.breaches = []
        self.unclassified = []


def walk(netlist, cells, clock, tree_cells, clock_gate, blocks):
    network = Network(clock)
    if clock not in netlist.ports:
        raise CheckError(f"no port {clock}")
    direction, start = netlist.ports[clock]
    if direction != "input":
        raise CheckError(f"port {clock} is not an input")
    leaving = {netlist.find(net): bit for bit, (kind, net) in netlist.ports.items() if kind != "input"}
    seen_nets = set()
    seen_cells = set()
    pending = [netlist.find(start)]

    def drive(names, connections):
        for label, base, net in connections:
            if base in names:
                pending.append(netlist.find(net))

    while pending:
        net = pending.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        net_name = netlist.net_name(net)
        if net in leaving:
            network.unclassified.append((f"port {leaving[net]}", "", "", net_name, "clock leaves by an output port"))
        for number, label, base in netlist.loads[net]:
            path, master, connections = netlist.instances[number]
            where = (shown(path), master, label, net_name)

            if master in blocks:
                if base in blocks[master]:
                    network.sinks[(master, base)] += 1
                    network.sink_kinds["block clock pins"] += 1
                else:
                    network.breaches.append(where + ("clock on a block pin that is not its clock",))
                continue

            cell = cells.get(master)
            if cell is None:
                network.unclassified.append(where + ("no Liberty cell for the master",))
                continue
            pin = cell.pins.get(base)
            if pin is None:
                network.unclassified.append(where + (f"{master} has no pin {base} in the Liberty",))
                continue
            if pin.direction not in ("input", "inout"):
                continue

            first = number not in seen_cells
            seen_cells.add(number)

            if cell.clock_gate:
                if not pin.gate_clock:
                    network.breaches.append(where + ("clock on the enable side of a clock gate",))
                    continue
                if first:
                    network.cells[master] += 1
                    role = "gate" if master == clock_gate else "BREACH"
                    network.roles[master] = role
                    if role == "BREACH":
                        network.breaches.append(where + ("clock gate other than " + clock_gate,))
                    drive([name for name, item in cell.pins.items() if item.gate_out], connections)
                continue

            if master in tree_cells:
                if first:
                    network.cells[master] += 1
                    network.roles[master] = "tree"
                    drive(cell.outputs(), connections)
                continue

            if cell.sequential:
                if pin.clock:
                    kind = "register clock pins" if cell.register else "SRAM clock pins" if cell.memory \
                        else "macro clock pins"
                    network.sinks[(master, base)] += 1
                    network.sink_kinds[kind] += 1
                else:
                    network.breaches.append(where + ("clock on a data pin",))
                continue

            # An antenna diode has no output and drives nothing, so it is
            # counted as a load of the net rather than as a tree cell.
            if not cell.outputs():
                if first:
                    network.diodes[master] += 1
                continue

            network.breaches.append(where + (f"{cell.description()} outside the clock-tree list",))
            if first:
                network.cells[master] += 1
                network.roles[master] = "BREACH"
                drive(cell.outputs(), connections)
    return network


# ================================================================== report

def counted(number, word):
    plural = word + "es" if word.endswith("ch") else word + "s"
    return f"{number} {word if number == 1 else plural}"


def report(level, netlist_paths, networks, tree_cells, clock_gate):
    lines = [f"clock_cells {level}: {' '.join(netlist_paths)}",
             f"  tree cells: {' '.join(sorted(tree_cells))}; clock gate: {clock_gate}"]
    for network in networks:
        lines += ["", network.clock, f"  {'cell':40s} {'role':8s} {'count':>7s}"]
        for master in sorted(network.cells, key=lambda item: (network.roles[item] == "BREACH", item)):
            lines.append(f"  {master:40s} {network.roles[master]:8s} {network.cells[master]:7d}")
        for master in sorted(network.diodes):
            lines.append(f"  {master:40s} {'diode':8s} {network.diodes[master]:7d}")
        lines.append(f"  {'sink':40s} {'pin':8s} {'count':>7s}")
        for master, pin in sorted(network.sinks):
            lines.append(f"  {master:40s} {pin:8s} {network.sinks[(master, pin)]:7d}")
        kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(network.sink_kinds.items()))
        lines.append(f"  {network.clock}: {counted(sum(network.cells.values()), 'cell')}, "
                     f"{counted(sum(network.sinks.values()), 'sink')} ({kinds or 'none'}), "
                     f"{counted(len(network.breaches), 'breach')}, {len(network.unclassified)} unclassified")
    findings = []
    for network in networks:
        for path, master, pin, net, reason in network.breaches:
            findings.append(f"breach {network.clock} {path} {master} {pin} net {net}: {reason}")
        for path, master, pin, net, reason in network.unclassified:
            findings.append(" ".join(item for item in ("unclassified", network.clock, path, master, pin) if item)
                            + f" net {net}: {reason}")
    return lines + ([""] + findings if findings else [])


def verdict(level, networks):
    breaches = sum(len(network.breaches) for network in networks)
    unclassified = sum(len(network.unclassified) for network in networks)
    unreached = [network.clock for network in networks if not network.sinks]
    summary = "; ".join(f"{network.clock} {counted(sum(network.cells.values()), 'cell')}, "
                        f"{counted(sum(network.sinks.values()), 'sink')}" for network in networks)
    problems = []
    if breaches:
        problems.append(counted(breaches, "breach"))
    if unclassified:
        problems.append(f"{unclassified} unclassified")
    if unreached:
        problems.append("no sink reached from " + " ".join(unreached))
    if problems:
        return False, f"clock_cells {level}: FAIL, {', '.join(problems)}; {summary}"
    return True, f"clock_cells {level}: PASS, {summary}; 0 breaches"


def read_list(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not names:
        raise CheckError(f"{path} is empty")
    return set(names)


def main():
    parser = argparse.ArgumentParser(description="Check the cells on every clock network of one level.")
    parser.add_argument("netlist", nargs="+", help="structural Verilog")
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--clock", action="append", required=True, help="clock port, every one must exist")
    parser.add_argument("--tree-cells", required=True, help="clock-tree cell list")
    parser.add_argument("--clock-gate", default="sg13g2_slgcp_1")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the cells and macros")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=PIN[,PIN]",
                        help="hardened block and its clock pins")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    try:
        tree_cells = read_list(args.tree_cells)
        cells = read_cells(args.liberty)
        for name in sorted(tree_cells):
            if name not in cells or cells[name].single_input_kind() is None:
                raise CheckError(f"tree cell {name} is not a buffer or inverter in the Liberty")
        if args.clock_gate not in cells or not cells[args.clock_gate].clock_gate:
            raise CheckError(f"{args.clock_gate} is not a clock-gating cell in the Liberty")
        blocks = {}
        for item in args.block:
            master, _, pins = item.partition("=")
            if not master or not pins:
                raise CheckError(f"--block {item} is not MASTER=PIN")
            blocks[master] = set(pins.split(","))
        netlist = Netlist(read_verilog(args.netlist), args.level, blocks, " ".join(args.netlist))
        if not netlist.instances:
            raise CheckError(f"level {args.level} holds no cell")
        networks = [walk(netlist, cells, clock, tree_cells, args.clock_gate, blocks) for clock in args.clock]
    except CheckError as error:
        sys.exit(f"clock_cells {args.level}: cannot run, {error}")

    passed, last = verdict(args.level, networks)
    lines = report(args.level, args.netlist, networks, tree_cells, args.clock_gate) + ["", last]
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
