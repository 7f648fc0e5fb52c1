#!/usr/bin/env python3
# ------------------------------------------------------------------
# load_table.py
# Register load shares and their sign-off power
# ------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
from collections import defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"load_table: {message}", file=sys.stderr)
    sys.exit(1)


def normal(name):
    """A netlist register's name as its RTL group: hierarchy by dots, no bit
    indices, generate indices folded."""
    name = name.replace("/", ".").split("$", 1)[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]\.", "[*].", name)


def register_power(path, pattern):
    power = defaultdict(float)
    count = defaultdict(int)
    with open(path) as handle:
        if handle.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            if not re.match(pattern, fields[1]):
                continue
            try:
                total = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: unread power '{fields[5]}'")
            if not math.isfinite(total):
                fail(f"{path}:{number}: power not finite")
            key = normal(fields[0])
            power[key] += total
            count[key] += 1
    return power, count


def read_log(path, table):
    counts = {"cycles": {}, "loaded": {}, "any": {}, "unloaded_changes": {}}
    passed = ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text == "BENCH PASS":
                passed = True
            if not text.startswith("LOAD "):
                continue
            fields = text.split()
            if fields == ["LOAD", "end"]:
                ended = True
            elif len(fields) == 4 and fields[1] in counts and fields[3].isdigit():
                key = fields[2] if fields[1] == "cycles" else int(fields[2])
                counts[fields[1]][key] = int(fields[3])
            else:
                fail(f"{path}:{number}: unread line '{text}'")
    if not passed:
        fail(f"{path}: the testbench did not end with BENCH PASS")
    if not ended:
        fail(f"{path}: the monitor's counts did not end")
    for kind, size in (("loaded", len(table["loads"])), ("any", len(table["groups"])),
                       ("unloaded_changes", len(table["parts"]))):
        if sorted(counts[kind]) != list(range(size)):
            fail(f"{path}: {len(counts[kind])} '{kind}' counts, not {size}")
    for clock in table["clocks"]:
        if not counts["cycles"].get(clock):
            fail(f"{path}: no {clock} cycles counted")
    return counts


def text_table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    lines = []
    for row in [headings] + rows:
        lines.append("  ".join(str(value).ljust(widths[column]) if column < 2 else str(value).rjust(widths[column])
                               for column, value in enumerate(row)).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def rst_table(headings, rows):
    widths = [max(len(str(row[column])) for row in [headings] + rows) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(widths[column]) for column, value in enumerate(headings)).rstrip(), rule]
    lines += ["  ".join(str(value).ljust(widths[column]) for column, value in enumerate(row)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


parser = argparse.ArgumentParser()
parser.add_argument("--groups", required=True, help="groups.json from load_monitor.py")
parser.add_argument("--log", required=True, help="the workload run with the monitor")
parser.add_argument("--part-instances", required=True, help="the partition's power/instances.tsv")
parser.add_argument("--top-instances", required=True, help="the top's power/instances.tsv")
parser.add_argument("--partition", default="u_part0", help="the copy that the partition's sign-off simulates")
parser.add_argument("--register-cells", default=r"^sg13g2_s?df", help="Liberty cells that are registers")
parser.add_argument("--out", required=True)
parser.add_argument("--rst", required=True)
args = parser.parse_args()

with open(args.groups) as handle:
    table = json.load(handle)
counts = read_log(args.log, table)

wrong = defaultdict(int)
for index, part in enumerate(table["parts"]):
    wrong[part["group"]] += counts["unloaded_changes"][index]

loaded_bits = defaultdict(float)
for part in table["parts"]:
    load = table["loads"][part["load"]]
    loaded_bits[part["group"]] += part["bits"] * counts["loaded"][part["load"]] / counts["cycles"][load["clock"]]

levels = {"hpb_part": args.part_instances, "hpb_top": args.top_instances}
power = {level: register_power(path, args.register_cells) for level, path in levels.items()}

copies = defaultdict(list)
rows = []
for index, group in enumerate(table["groups"]):
    name = group["name"]
    if len(group["clocks"]) != 1:
        fail(f"{name} is loaded from {len(group['clocks'])} clocks")
    clock = group["clocks"][0]
    share = 100 * loaded_bits[name] / group["bits"]
    any_share = 100 * counts["any"][index] / counts["cycles"][clock]
    match = re.match(r"(u_part\d+)\.(.*)", name)
    if match:
        copies[match.group(2)].append(share)
        if match.group(1) != args.partition:
            continue
        level, local = "hpb_part", match.group(2)
    else:
        level, local = "hpb_top", name
    kind = {(False, False): "every cycle", (True, False): "enable", (False, True): "clock gate",
            (True, True): "gate and enable"}[(group["enabled"], group["gated"])]
    watts = power[level][0].get(local)
    registers = power[level][1].get(local, 0)
    rows.append({"level": level, "name": local, "bits": group["bits"], "kind": kind, "clock": clock,
                 "share": share, "any": any_share, "registers": registers, "watts": watts})

rows.sort(key=lambda row: (row["level"] != "hpb_part", -(row["watts"] or 0), row["name"]))
headings = ["Level", "Register group", "Bits", "Loaded by", "Clock", "Loaded (%)", "Any bit (%)", "Copies (%)",
            "Registers", "Power (mW)"]
cells = []
for row in rows:
    spread = copies.get(row["name"]) if row["level"] == "hpb_part" else None
    cells.append([row["level"], row["name"], str(row["bits"]), row["kind"], row["clock"], f"{row['share']:.2f}",
                  f"{row['any']:.2f}", f"{min(spread):.2f} to {max(spread):.2f}" if spread else "",
                  str(row["registers"]) if row["registers"] else "none",
                  f"{row['watts'] * 1e3:.3f}" if row["watts"] is not None else ""])

cycles = ", ".join(f"{count} {clock} cycles" for clock, count in sorted(counts["cycles"].items()))
text = [f"Register groups of 32 bits or more, {table['source']}, test=workload: {cycles}",
        f"partition level from {args.partition}; power from {args.part_instances} and {args.top_instances}",
        "", text_table(headings, cells)]
missing = [row["name"] for row in rows if not row["registers"]]
if missing:
    text.append(f"\nno sign-off register rows for {len(missing)} groups: {', '.join(missing)}")
print("\n".join(text))

if any(wrong.values()):
    for name, changes in sorted(wrong.items()):
        if changes:
            print(f"load_table: {name} changed in {changes} cycles after its load condition was low", file=sys.stderr)
    fail(f"FAIL, the copied load conditions do not match the RTL; {args.out} not written")

with open(args.out, "w") as handle:
    handle.write("\n".join(text) + "\n")
with open(args.rst, "w") as handle:
    handle.write(f".. Written by tests/power/load_table.py from {table['source']}\n\n" + rst_table(headings, cells) + "\n")
print(f"load_table: PASS, {len(rows)} groups, every load condition matched its registers, wrote {args.out}")
