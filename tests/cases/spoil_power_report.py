#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil_power_report.py
# Bad sign-off folders for the power breakdown
# ------------------------------------------------------------------
#
# spoil_power_report.py --signoff DIR --out DIR
#     (--move-clock PERCENT | --drop-check NAME | --cut-row N | --leave-out FOLDER)

import argparse
import json
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--move-clock", type=float, help="percent of clock_power_mw moved into sequential_power_mw")
parser.add_argument("--drop-check", help="a check left out of the report")
parser.add_argument("--cut-row", type=int, help="instances.tsv line cut short")
parser.add_argument("--leave-out", choices=("layout", "parasitics"), help="a folder not linked")
args = parser.parse_args()

if os.path.exists(args.out):
    shutil.rmtree(args.out)
os.makedirs(args.out)
for name in ("layout", "parasitics"):
    if name == args.leave_out:
        print(f"{name}/ left out")
        continue
    os.symlink(os.path.abspath(os.path.join(args.signoff, name)), os.path.join(args.out, name))

with open(os.path.join(args.signoff, "report.json")) as handle:
    report = json.load(handle)
if args.move_clock:
    # The groups still add up, so only the clock split can catch it
    figures = report["figures"]
    moved = figures["clock_power_mw"] * args.move_clock / 100
    figures["clock_power_mw"] += moved
    figures["sequential_power_mw"] -= moved
    print(f"clock_power_mw moved by {moved:+.3f} mW to {figures['clock_power_mw']:.3f} mW")
if args.drop_check:
    if report["checks"].pop(args.drop_check, None) is None:
        sys.exit(f"spoil_power_report: no check {args.drop_check}")
    print(f"check {args.drop_check} left out")
with open(os.path.join(args.out, "report.json"), "w") as handle:
    json.dump(report, handle, indent=1)

power = os.path.join(args.signoff, "power")
os.makedirs(os.path.join(args.out, "power"))
for name in os.listdir(power):
    if name == "instances.tsv" and args.cut_row:
        with open(os.path.join(power, name)) as source, open(os.path.join(args.out, "power", name), "w") as target:
            for number, line in enumerate(source, 1):
                target.write(line.rsplit("\t", 2)[0] + "\n" if number == args.cut_row else line)
        print(f"instances.tsv line {args.cut_row} cut short")
    else:
        os.symlink(os.path.abspath(os.path.join(power, name)), os.path.join(args.out, "power", name))
