#!/usr/bin/env python3
# ------------------------------------------------------------------
# antenna_margin.py
# Antenna ratio margin of listed nets
# ------------------------------------------------------------------

import argparse
import re
import sys


def fail(message):
    print(f"antenna_margin: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="check_antennas -verbose output of the nets")
parser.add_argument("--nets", required=True, help="one net name a line")
parser.add_argument("--margin", type=float, required=True, help="percent below each required ratio")
args = parser.parse_args()

names = [line.strip() for line in open(args.nets) if line.strip()]
net = pin = layer = None
ratio = None
rows = []
for number, line in enumerate(open(args.report), 1):
    text = line.strip()
    if not text or text.startswith("[INFO ANT"):
        continue
    if text.startswith("Net:"):
        net, pin, layer = text[4:].strip(), None, None
    elif text.startswith("Pin:"):
        pin = text[4:].strip()
    elif text.startswith("Layer:"):
        layer = text[6:].strip()
    elif match := re.fullmatch(r"(Partial|Cumulative) (?:side )?area ratio:\s*([\d.]+)", text):
        ratio = float(match.group(2))
    elif match := re.fullmatch(r"Required ratio:\s*([\d.]+)\s*\(([^)]*)\)(?:\s*\(VIOLATED\))?", text):
        if ratio is None or None in (net, pin, layer):
            fail(f"{args.report}:{number}: a required ratio with no ratio, net, pin or layer before it")
        required = float(match.group(1))
        if required > 0:
            rows.append((net, pin, layer, match.group(2), ratio, required))
        ratio = None
    else:
        fail(f"{args.report}:{number}: unread line '{text}'")

limit = 1 - args.margin / 100
print(f"{'net':52} {'layer':9} {'rule':20} {'ratio':>9} {'limit':>9} {'margin':>7}")
failed = []
for name in names:
    own = [row for row in rows if row[0] == name]
    if not own:
        failed.append(f"{name} has no antenna ratio in {args.report}")
        continue
    worst = {}
    for _, pin, layer, rule, ratio, required in own:
        key = (layer, rule)
        if key not in worst or ratio / required > worst[key][0] / worst[key][1]:
            worst[key] = (ratio, required)
    for (layer, rule), (ratio, required) in sorted(worst.items()):
        margin = 100 * (1 - ratio / required)
        verdict = "" if ratio <= limit * required else "  FAIL"
        print(f"{name:52} {layer:9} {rule:20} {ratio:9.2f} {required:9.2f} {margin:6.1f}%{verdict}")
        if verdict:
            failed.append(f"{name} on {layer}: {ratio:.2f} against {required:.2f} leaves {margin:.1f}%")
for message in failed:
    print(f"antenna_margin: {message}")
print(f"antenna_margin: {'FAIL' if failed else 'PASS'}, {len(names)} nets, margin {args.margin:g}%")
sys.exit(1 if failed else 0)
