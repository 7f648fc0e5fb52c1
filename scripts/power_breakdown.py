#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py
# Sign-off power of one level by group
# ------------------------------------------------------------------

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

GROUPS = (
    ("total", "power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
    ("macro", "macro_power_mw"),
)
PARTS = ("internal_power_mw", "switching_power_mw", "leakage_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_LIMIT = 2.0
PARTITION_LIMIT = 0.1

LOAD_KINDS = (
    ("register", "Register clock pins"),
    ("sram", "SRAM clock pins"),
    ("partition", "Partition clock pins"),
    ("tree", "Tree buffer inputs"),
    ("dummy", "Dummy load inputs"),
    ("delay", "Delay buffer inputs"),
    ("gate", "Clock gate clock pins"),
    ("other", "Other pins"),
)


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def readable(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# ================================================================== report

def read_report(folder):
    path = readable(os.path.join(folder, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures")
    values = {}
    for key in [key for _, key in GROUPS] + list(PARTS):
        value = figures.get(key)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
            fail(f"{path}: figure {key} is missing or not a number")
        values[key] = float(value)

    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or power.get("status") not in ("pass", "fail"):
        fail(f"{path}: the power check did not run")
    run = None
    for item in power.get("items", []):
        if item.get("name") == "total":
            run = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
    if not run:
        fail(f"{path}: no 'total' item naming the run, mode and corner in the power check")

    clocks = sorted(match.group(1) for key in figures if (match := re.fullmatch(r"period_(\w+)_ns", key)))
    if not clocks:
        fail(f"{path}: no period_CLOCK_ns figure names a clock")
    return {
        "top": report.get("top") or fail(f"{path}: no top"),
        "values": values,
        "test": run.group(1),
        "mode": run.group(2),
        "corner": run.group(3),
        "clocks": clocks,
    }


# ================================================================== instances

def read_instances(folder):
    path = readable(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unread power '{line.strip()}'")
            # Antenna diodes carry a little negative internal power
            if not all(math.isfinite(value) for value in watts):
                fail(f"{path}:{number}: power not finite")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], *watts)
    if not rows:
        fail(f"{path}: no instance")
    return rows


# ================================================================== parasitics

def read_spef_wires(path, wanted):
    """Total capacitance in pF of each wanted net, from its *D_NET line."""
    names = {}
    caps = {}
    section = None
    with open(readable(path)) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*C_UNIT"):
                if line.split()[1:] != ["1", "PF"]:
                    fail(f"{path}:{number}: capacitance unit is not 1 PF")
                section = "units"
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: unread net line")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(fields[2])
            elif section == "names" and line.startswith("*"):
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: unread name map line")
                names[fields[0]] = fields[1]
    if section is None:
        fail(f"{path}: no *C_UNIT")
    return caps


# ================================================================== clock network

def clock_network(folder, args, report, work):
    database = readable(os.path.join(folder, "layout", "final.odb"))
    spef = readable(os.path.join(folder, "parasitics", f"{report['corner']}.spef"))
    stdcell = readable(os.path.join(args.kit_lib, f"sg13g2_stdcell_{report['corner']}.lib"))
    macros = sorted(os.path.join(folder, "power", name) for name in os.listdir(os.path.join(folder, "power"))
                    if re.fullmatch(r"macro\d+\.lib", name))
    lines_path = os.path.join(work, f"{args.level}_clock_caps.txt")
    log_path = os.path.join(work, f"{args.level}_clock_caps.log")
    environment = dict(os.environ, CLOCK_DB=database, CLOCK_SPEF=spef,
                       CLOCK_LIBERTY=" ".join([stdcell] + macros), CLOCK_PORTS=" ".join(report["clocks"]),
                       CLOCK_OUT=lines_path)
    if os.path.exists(lines_path):
        os.remove(lines_path)
    command = [args.openroad, "-no_init", "-threads", "2", "-exit", args.clock_caps]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{' '.join(command)}: {error}")
    with open(log_path) as log:
        errors = [line.strip() for line in log if line.startswith(("Error", "[ERROR"))]
    if status != 0 or errors:
        fail(f"clock_caps failed ({status}), see {log_path}: {' '.join(errors[:3])}")

    nets, loads, cells = {}, defaultdict(list), {}
    ended = None
    with open(readable(lines_path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "NET" and len(fields) == 7:
                    nets[fields[1]] = {"driver": fields[2], "root": fields[4],
                                       "wire": float(fields[5]), "pins": float(fields[6])}
                elif fields[0] == "LOAD" and len(fields) == 7:
                    loads[fields[1]].append((fields[2], fields[3], fields[4], float(fields[5]), fields[6]))
                elif fields[0] == "CELL" and len(fields) == 5:
                    cells[fields[1]] = (fields[2], fields[3], fields[4])
                elif fields[0] == "END" and len(fields) == 3:
                    ended = (int(fields[1]), int(fields[2]))
                else:
                    raise ValueError
            except ValueError:
                fail(f"{lines_path}:{number}: unread line '{line.strip()}'")
    if ended != (len(nets), len(cells)):
        fail(f"{lines_path}: ends after {len(nets)} nets and {len(cells)} cells, not as its END line says")
    return nets, loads, cells


def category(name, role):
    if role == "gate":
        return "gate"
    if name.startswith("clkload"):
        return "dummy"
    if name.startswith("delaybuf_"):
        return "delay"
    return "tree"


# ================================================================== tables

def text_table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        cells = [str(value).ljust(widths[0]) if column == 0 else str(value).rjust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(widths[column]) for column, value in enumerate(headings)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(value).ljust(widths[column]) for column, value in enumerate(row)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def drive(cell):
    """Buffers before inverters, then by drive strength."""
    strength = re.search(r"_(\d+)$", cell)
    return ("_buf_" not in cell, int(strength.group(1)) if strength else 0, cell)


# ================================================================== main

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
parser.add_argument("--level", required=True, help="name used in the tables and file names")
parser.add_argument("--part-signoff", help="the partition's sign-off folder, at the top only")
parser.add_argument("--partition-cell", default="hpb_part")
parser.add_argument("--kit-lib", required=True, help="folder of the kit's standard-cell Liberty")
parser.add_argument("--clock-caps", help="scripts/clock_caps.tcl or another copy",
                    default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_caps.tcl"))
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--out", required=True, help="text tables")
parser.add_argument("--rst", required=True, help="reStructuredText tables")
args = parser.parse_args()

if not os.path.isdir(args.signoff):
    fail(f"missing sign-off folder {args.signoff}")
work = os.path.dirname(os.path.abspath(args.out))
os.makedirs(work, exist_ok=True)

report = read_report(args.signoff)
values = report["values"]
instances = read_instances(args.signoff)
problems = []

# Groups must add up to the total
group_sum = sum(values[key] for _, key in GROUPS[1:])
if abs(group_sum - values["power_mw"]) > 0.001 * values["power_mw"]:
    problems.append(f"groups add up to {group_sum:.3f} mW against power_mw {values['power_mw']:.3f} mW")
rows_sum = sum(row[4] for row in instances.values()) * 1e3
parts_sum = sum(values[key] for key in PARTS)
if abs(parts_sum - rows_sum) > 0.001 * rows_sum:
    problems.append(f"internal, switching and leakage add up to {parts_sum:.3f} mW against {rows_sum:.3f} mW "
                    "of instance rows")

# ------------------------------------------------------------------ macro group
srams = {name: row for name, row in instances.items() if row[0].startswith("RM_")}
partitions = {name: row for name, row in instances.items() if row[0] == args.partition_cell}
sram_mw = sum(row[4] for row in srams.values()) * 1e3
partition_mw = values["macro_power_mw"] - sram_mw
group_rows = [[name.capitalize(), f"{values[key]:.3f}", f"{100 * values[key] / values['power_mw']:.1f}"]
              for name, key in GROUPS]
block = None
if partitions:
    # The partitions' rows carry no power, because the report counts each
    # partition at the total of its own run.
    listed = sum(row[4] for row in partitions.values()) * 1e3
    if listed > 0:
        problems.append(f"the {len(partitions)} partition rows carry {listed:.3f} mW of their own")
    each = partition_mw / len(partitions)
    group_rows.insert(5, [f"Macro, {len(partitions)} partitions", f"{partition_mw:.3f}",
                          f"{100 * partition_mw / values['power_mw']:.1f}"])
    if args.part_signoff:
        part_report = read_report(args.part_signoff)
        part_total = part_report["values"]["power_mw"]
        if abs(each - part_total) > PARTITION_LIMIT / 100 * part_total:
            problems.append(f"the macro group holds {each:.3f} mW a partition against {part_total:.3f} mW "
                            f"in {args.part_signoff}")
        top_own = {key: values[key] for _, key in GROUPS}
        top_own["macro_power_mw"] = sram_mw
        top_own["power_mw"] = values["power_mw"] - partition_mw
        block = []
        for name, key in GROUPS[1:] + GROUPS[:1]:
            part_value = part_report["values"][key]
            label = "Macro (SRAMs)" if key == "macro_power_mw" else name.capitalize()
            block.append([label, f"{part_value:.3f}", f"{top_own[key]:.3f}",
                          f"{len(partitions) * part_value + top_own[key]:.3f}"])
    if abs(rows_sum - (values["power_mw"] - partition_mw)) > 0.001 * values["power_mw"]:
        problems.append(f"instances.tsv adds up to {rows_sum:.3f} mW against {values['power_mw'] - partition_mw:.3f} mW")
elif args.part_signoff:
    fail(f"--part-signoff given, but {args.level} holds no {args.partition_cell}")
elif abs(rows_sum - values["power_mw"]) > 0.001 * values["power_mw"]:
    problems.append(f"instances.tsv adds up to {rows_sum:.3f} mW against power_mw {values['power_mw']:.3f} mW")
if srams:
    group_rows.append([f"Macro, {len(srams)} SRAMs", f"{sram_mw:.3f}", f"{100 * sram_mw / values['power_mw']:.1f}"])

# ------------------------------------------------------------------ clock network
nets, loads, cells = clock_network(args.signoff, args, report, work)
missing = [name for name in cells if name not in instances]
if missing:
    fail(f"{len(missing)} clock cells have no row in instances.tsv, the first {missing[0]}")

kinds = {name: category(name, role) for name, (_, role, _) in cells.items()}
spef_wires = read_spef_wires(os.path.join(args.signoff, "parasitics", f"{report['corner']}.spef"), set(nets))

components = defaultdict(float)
counts = Counter()
by_cell = defaultdict(Counter)
for name, (cell, role, _) in cells.items():
    row = instances[name]
    kind = kinds[name]
    key = (kind, cell) if kind == "tree" else (kind, None)
    components[key] += row[1] + row[3]
    counts[key] += 1
    if role == "cell":
        by_cell[cell][kind] += 1

pins_watts = wire_watts = 0.0
pins_pf = wire_pf = 0.0
load_watts, load_pf, load_count = defaultdict(float), defaultdict(float), Counter()
driven = set()
unloaded = []
for net, record in nets.items():
    listed = sum(load[3] for load in loads[net])
    if abs(listed - record["pins"]) > 0.01 * max(record["pins"], 1e-6):
        problems.append(f"net {net}: Liberty pins add up to {listed:.5f} pF against {record['pins']:.5f} pF")
    if record["driver"] == "-":
        continue
    driven.add(record["driver"])
    if net not in spef_wires and not loads[net] and record["pins"] == 0:
        unloaded.append(f"{net} (driven by {record['driver']})")
        continue
    if net not in spef_wires:
        fail(f"net {net} has no *D_NET in the parasitics")
    if abs(spef_wires[net] - record["wire"]) > 0.01 * max(spef_wires[net], 1e-4):
        problems.append(f"net {net}: {record['wire']:.5f} pF of wire in the timer against {spef_wires[net]:.5f} pF in SPEF")
    if record["wire"] <= 0:
        problems.append(f"net {net} carries no wire capacitance")
    switching = instances[record["driver"]][2]
    total = listed + record["wire"]
    if total <= 0:
        continue
    pins_watts += switching * listed / total
    wire_watts += switching * record["wire"] / total
    pins_pf += listed
    wire_pf += record["wire"]
    for inst, cell, _, cap, kind in loads[net]:
        if kind in ("cell", "gate"):
            kind = kinds[inst]
        elif kind == "macro":
            kind = "partition" if cell == args.partition_cell else "sram"
        elif kind not in ("register", "other"):
            fail(f"load {inst} of kind {kind}")
        load_watts[kind] += switching * cap / total
        load_pf[kind] += cap
        load_count[kind] += 1

# A cell with no output net, such as a dummy load, must carry no switching power
stray = sum(instances[name][2] for name in cells if name not in driven)
if stray > 1e-9:
    problems.append(f"{stray * 1e3:.4f} mW of switching in clock cells that drive no clock net")

order = {"tree": 0, "dummy": 1, "delay": 2, "gate": 3}
labels = {"dummy": "Dummy loads (clkload*)", "delay": "Delay buffers (delaybuf_*)", "gate": "Clock gates"}
clock_rows = []
for key in sorted(components, key=lambda key: (order[key[0]], -components[key], key[1] or "")):
    kind, cell = key
    if kind == "tree":
        label = f"Tree {'inverters' if '_inv_' in cell else 'buffers'}, {cell}"
    else:
        label = labels[kind]
    if kind == "gate":
        label += f" ({', '.join(sorted({cells[name][0] for name in cells if kinds[name] == 'gate'}))})"
    clock_rows.append([label, str(counts[key]), "", mw(components[key])])
clock_rows.append(["Clock nets, switching in pins", "", f"{pins_pf:.3f}", mw(pins_watts)])
clock_rows.append(["Clock nets, switching in wires", "", f"{wire_pf:.3f}", mw(wire_watts)])
clock_sum = sum(components.values()) + pins_watts + wire_watts
clock_rows.append(["Sum", str(len(cells)), f"{pins_pf + wire_pf:.3f}", mw(clock_sum)])
clock_rows.append(["Report, clock_power_mw", "", "", f"{values['clock_power_mw']:.3f}"])
difference = 100 * (clock_sum * 1e3 - values["clock_power_mw"]) / values["clock_power_mw"]
clock_rows.append(["Difference", "", "", f"{difference:+.2f}%"])

load_rows = [[label, str(load_count[kind]), f"{load_pf[kind]:.3f}", mw(load_watts[kind])]
             for kind, label in LOAD_KINDS if load_count[kind]]
load_rows.append(["Wires", "", f"{wire_pf:.3f}", mw(wire_watts)])

cell_rows = []
for cell in sorted(by_cell, key=drive):
    tally = by_cell[cell]
    cell_rows.append([cell, str(tally["tree"]), str(tally["dummy"]), str(tally["delay"]), str(sum(tally.values()))])
totals = Counter()
for tally in by_cell.values():
    totals.update(tally)
cell_rows.append(["All", str(totals["tree"]), str(totals["dummy"]), str(totals["delay"]), str(sum(totals.values()))])

others = sorted(name for name in cells if kinds[name] == "tree" and not name.startswith("clkbuf_"))

# ------------------------------------------------------------------ output
title = (f"{args.level} ({report['top']}), {args.signoff}: {report['test']}, mode {report['mode']}, "
         f"corner {report['corner']}")
sections = [
    ("Power by group", ["Group", "Power (mW)", "Share (%)"], group_rows),
    ("Clock group", ["Component", "Cells", "Load (pF)", "Power (mW)"], clock_rows),
    ("Clock net switching by load", ["Load", "Pins", "Load (pF)", "Power (mW)"], load_rows),
    ("Clock buffers and inverters by cell", ["Cell", "Tree", "Dummy loads", "Delay", "All"], cell_rows),
]
if block:
    sections.insert(1, ("Block", ["Group", "Partition (mW)", "Top, own (mW)",
                                  f"Block, {len(partitions)} partitions and top (mW)"], block))
text = [title, f"internal {values['internal_power_mw']:.3f} mW, switching {values['switching_power_mw']:.3f} mW, "
        f"leakage {values['leakage_power_mw']:.4f} mW (report); instance rows {rows_sum:.3f} mW"]
text.append(f"clock network from {', '.join(report['clocks'])}: {len(nets)} nets, {len(cells)} cells")
if unloaded:
    text.append("clock nets with a driver and no load, so no wire: " + ", ".join(unloaded))
if others:
    text.append("tree cells not named clkbuf_*: " + ", ".join(f"{name} ({cells[name][0]})" for name in others))
rst = []
for heading, headings, rows in sections:
    text += ["", heading, text_table(headings, rows)]
    rst += [f".. {heading}", "", rst_table(headings, rows), ""]
print("\n".join(text))

if abs(difference) > CLOCK_LIMIT:
    problems.append(f"clock group adds up to {clock_sum * 1e3:.3f} mW, {difference:+.2f}% from clock_power_mw "
                    f"{values['clock_power_mw']:.3f} mW (limit {CLOCK_LIMIT:g}%)")
if problems:
    for message in problems:
        print(f"power_breakdown: {message}", file=sys.stderr)
    fail(f"FAIL, {len(problems)} problem{'' if len(problems) == 1 else 's'}; {args.out} not written")

with open(args.out, "w") as handle:
    handle.write("\n".join(text) + "\n")
with open(args.rst, "w") as handle:
    handle.write(f".. Written by scripts/power_breakdown.py from {args.signoff}\n\n" + "\n".join(rst))
print(f"power_breakdown: PASS, clock group within {CLOCK_LIMIT:g}% ({difference:+.2f}%), wrote {args.out} and {args.rst}")
