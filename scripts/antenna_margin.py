#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_margin.py
# Antenna ratio margin of every net
# ------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"antenna_margin: cannot run: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True, help="block name for the result lines")
parser.add_argument("--report", required=True, help="check_antennas -verbose report of the whole block")
parser.add_argument("--nets", required=True, help="net and partition pin list from antenna_margin.tcl")
parser.add_argument("--margin", type=float, required=True, help="percent below each required ratio")
parser.add_argument("--table", help="file for the worst ratio of every net on every layer")
parser.add_argument("--partition", help="master name of a hardened partition placed in the block")
parser.add_argument("--lef", help="the partition's LEF, with its pins' antenna areas")
parser.add_argument("--worst", type=int, default=10, help="worst nets to list")
args = parser.parse_args()
if bool(args.partition) != bool(args.lef):
    fail("--partition and --lef go together")

# ================================================================== database nets

nets = {}
partition_pins = {}
try:
    with open(args.nets) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) >= 4:
                nets[fields[1]] = (fields[2] == "1", int(fields[3]), fields[4:])
            elif fields[0] == "pin" and len(fields) == 4:
                partition_pins[fields[1]] = (fields[2], fields[3] == "1")
            else:
                fail(f"{args.nets}:{number}: unparsed line '{line.rstrip()}'")
except OSError as error:
    fail(str(error))
if not nets:
    fail(f"{args.nets} lists no net")

# ================================================================== report

ratio_line = re.compile(r"(Partial|Cumulative) (?:side )?area ratio:\s*(\d+(?:\.\d+)?)")
required_line = re.compile(r"Required ratio:\s*(\d+(?:\.\d+)?)\s*\(([^)]*)\)(?:\s*\(VIOLATED\))?")
pin_line = re.compile(r"Pin:\s+(\S+) \((\S+)\)")

# net -> {layer: (share, ratio, required, rule, pin)}, and net -> gate pins
worst = {}
gates = {}
net = pin = layer = ratio = None
layers = pin_rules = 0


def close_pin(number):
    if pin is not None and (not layers or not pin_rules):
        fail(f"{args.report}:{number}: pin {pin} of {net} has no layer with a required ratio")


try:
    report = open(args.report)
except OSError as error:
    fail(str(error))
number = 0
with report:
    for number, line in enumerate(report, 1):
        text = line.strip()
        if not text or text.startswith("[INFO ANT"):
            continue
        if ratio is not None and not text.startswith("Required ratio:"):
            fail(f"{args.report}:{number}: a ratio with no required ratio after it")
        if text.startswith("Net:"):
            close_pin(number)
            net, pin, layer, ratio = text[4:].strip(), None, None, None
            if net in worst:
                fail(f"{args.report}:{number}: second section for net {net}")
            if net not in nets:
                fail(f"{args.report}:{number}: net {net} is not in the database")
            worst[net] = {}
            gates[net] = []
        elif match := pin_line.fullmatch(text):
            close_pin(number)
            if net is None:
                fail(f"{args.report}:{number}: a pin outside a net section")
            pin, layer, layers, pin_rules = match.group(1), None, 0, 0
            gates[net].append((pin, match.group(2)))
        elif text.startswith("Layer:"):
            if pin is None:
                fail(f"{args.report}:{number}: a layer outside a pin section")
            layer = text[6:].strip()
            layers += 1
        elif match := ratio_line.fullmatch(text):
            if layer is None:
                fail(f"{args.report}:{number}: a ratio outside a layer section")
            ratio = float(match.group(2))
        elif match := required_line.fullmatch(text):
            if ratio is None:
                fail(f"{args.report}:{number}: a required ratio with no ratio before it")
            required = float(match.group(1))
            if required > 0:
                pin_rules += 1
                share = ratio / required
                if layer not in worst[net] or share > worst[net][layer][0]:
                    worst[net][layer] = (share, ratio, required, match.group(2), pin)
            ratio = None
        else:
            fail(f"{args.report}:{number}: unparsed line '{text}'")
    close_pin(number)
    if ratio is not None:
        fail(f"{args.report}: ends inside a layer section")

# ================================================================== coverage

failed = []
unrouted = [name for name, (routed, terminals, _) in nets.items() if not routed and terminals >= 2]
loose = [name for name, (routed, terminals, _) in nets.items() if not routed and terminals < 2]
missing = [name for name, (routed, _, _) in nets.items() if routed and name not in worst]
for name in unrouted[:10]:
    failed.append(f"{name} has {nets[name][1]} terminals and no wire")
if len(unrouted) > 10:
    failed.append(f"{len(unrouted) - 10} more nets with terminals and no wire")
for name in missing[:10]:
    failed.append(f"{name} is routed but has no section in {args.report}")
if len(missing) > 10:
    failed.append(f"{len(missing) - 10} more routed nets without a section")

checked = [name for name in worst if gates[name]]
ungated = [name for name in worst if not gates[name]]

# ================================================================== margins

limit = 1 - args.margin / 100
rows = []
for name in checked:
    for layer, (share, ratio, required, rule, pin) in worst[name].items():
        rows.append((share, name, layer, rule, ratio, required, pin))
rows.sort(key=lambda row: (-row[0], row[1], row[2]))
over = [row for row in rows if row[4] > limit * row[5]]
for share, name, layer, rule, ratio, required, pin in over:
    failed.append(f"{name} on {layer}: {ratio:.2f} against {required:.2f} ({rule}) "
                  f"at {pin} leaves {100 * (1 - share):.1f}%")

if args.table:
    with open(args.table, "w") as table:
        table.write(f"{'net':60} {'layer':8} {'rule':22} {'ratio':>10} {'required':>10} {'margin':>7}  partition pins\n")
        for name in sorted(checked):
            for layer in sorted(worst[name]):
                share, ratio, required, rule, _ = worst[name][layer]
                reached = ",".join(nets[name][2])
                table.write(f"{name:60} {layer:8} {rule:22} {ratio:10.2f} {required:10.2f} "
                            f"{100 * (1 - share):6.1f}%  {reached}\n")

# ================================================================== partition pins

lef_pins = {}
if args.lef:
    try:
        with open(args.lef) as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif macro == args.partition and words[0] == "PIN":
                    pin = words[1]
                    lef_pins[pin] = {"use": None, "direction": None, "gate": 0.0, "diff": 0.0}
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif pin and words[0] == "USE":
                    lef_pins[pin]["use"] = words[1].rstrip(";")
                elif pin and words[0] == "DIRECTION":
                    lef_pins[pin]["direction"] = words[1].rstrip(";")
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    lef_pins[pin]["gate" if words[0] == "ANTENNAGATEAREA" else "diff"] += float(words[1])
    except (OSError, ValueError, IndexError) as error:
        fail(f"{args.lef}: {error}")
    lef_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
    if not lef_pins:
        fail(f"{args.lef} has no signal pin of {args.partition}")
    if not partition_pins:
        fail(f"{args.nets} lists no pin of {args.partition}")
    if set(lef_pins) != set(partition_pins):
        failed.append(f"the pins of {args.partition} in the database differ from {args.lef} "
                      f"({len(partition_pins)} against {len(lef_pins)})")
    for name, pin in sorted(lef_pins.items()):
        if pin["direction"] == "OUTPUT":
            if pin["diff"] <= 0:
                failed.append(f"output pin {name} of {args.partition} has no ANTENNADIFFAREA in {args.lef}")
        elif pin["gate"] <= 0:
            failed.append(f"pin {name} of {args.partition} has no ANTENNAGATEAREA in {args.lef}")
        if pin["direction"] != "OUTPUT" and name in partition_pins and not partition_pins[name][1]:
            failed.append(f"pin {name} of {args.partition} has no antenna model in the database")


def pin_group(name):
    if name.startswith("q_"):
        return "q_*"
    if name.startswith("dr_"):
        return "dr_*"
    if name == "clk_core":
        return "clock"
    if name == "rst_core_n":
        return "reset"
    return "test"


crossing = {name: reached for name, (_, _, reached) in nets.items() if reached}
groups = {}
if args.partition:
    for name, reached in crossing.items():
        for instance_pin in reached:
            pin = instance_pin.rsplit("/", 1)[1]
            group = groups.setdefault(pin_group(pin), {"nets": set(), "pins": 0})
            group["nets"].add(name)
            group["pins"] += 1
            direction = partition_pins.get(pin, ("", False))[0]
            if direction != "OUTPUT" and (instance_pin, args.partition) not in gates.get(name, []):
                failed.append(f"{name} has no antenna ratio through {instance_pin}")

# ================================================================== results


def worst_of(name):
    if not worst.get(name):
        return None
    layer, (share, ratio, required, _, _) = max(worst[name].items(), key=lambda item: item[1][0])
    return share, layer, ratio, required


def net_row(name):
    found = worst_of(name)
    if found is None:
        return f"{name:52} no gate pin"
    share, layer, ratio, required = found
    verdict = "" if ratio <= limit * required else "  FAIL"
    return f"{name:52} {layer:8} {ratio:10.2f} {required:10.2f} {100 * (1 - share):6.1f}%{verdict}"


heading = f"{'net':52} {'layer':8} {'ratio':>10} {'required':>10} {'margin':>7}"
print(f"antenna ratios of {args.level}")
print(f"  nets in the database      {len(nets):7d}")
print(f"  nets with a gate pin      {len(checked):7d}  checked on every layer")
print(f"  nets without a gate pin   {len(ungated):7d}  no ratio to check")
print(f"  nets without a wire       {len(loose):7d}  one terminal or none")
print(f"  routed nets not reported  {len(missing):7d}")
print(f"  unrouted nets             {len(unrouted):7d}")

print("worst nets, highest ratio on any layer against its required ratio")
print(f"  {heading}")
shown = []
for row in rows:
    if len(shown) == args.worst:
        break
    if row[1] not in shown:
        shown.append(row[1])
for name in shown:
    print(f"  {net_row(name)}")

if args.partition:
    print(f"partition pins: {len(crossing)} nets touch a pin of {args.partition}, "
          f"{len(lef_pins)} signal pins in {args.lef}, worst net of each group")
    print(f"  {'group':6} {'nets':>5} {'pins':>5}  {heading}")
    for label in ("q_*", "dr_*", "clock", "reset", "test"):
        if label not in groups:
            failed.append(f"no net reaches a {label} pin of {args.partition}")
            continue
        members = groups[label]["nets"]
        candidates = [(worst_of(name)[0], name) for name in members if worst_of(name)]
        name = max(candidates)[1] if candidates else sorted(members)[0]
        print(f"  {label:6} {len(members):5d} {groups[label]['pins']:5d}  {net_row(name)}")
    for label in ("clock", "reset"):
        print(f"{label} nets")
        for name in sorted(groups.get(label, {"nets": ()})["nets"]):
            print(f"  {net_row(name)}  {' '.join(crossing[name])}")

for message in failed:
    print(f"antenna_margin: {message}")
nets_over = len({row[1] for row in over})
top = worst_of(shown[0]) if shown else None
summary = (f"worst {top[2]:.2f} of {top[3]:.2f} on {shown[0]} ({top[1]})" if top else "no ratio")
print(f"antenna_margin {args.level}: {'FAIL' if failed else 'PASS'}, {len(checked)} nets checked, "
      f"{nets_over} above {100 - args.margin:g}% of a required ratio, {summary}")
sys.exit(1 if failed else 0)
