#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil_excerpt_inputs.py
# Bad inputs for the report excerpts
# ------------------------------------------------------------------
#
# spoil_excerpt_inputs.py signoff --run DIR --out DIR (--drop-worst SIDE | --shift KEY=NS)
# spoil_excerpt_inputs.py flat --checks DIR --roles ROLE... --modes MODE... --drop-worst SIDE --out DIR

import argparse
import json
import os
import re
import sys


def link(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    os.symlink(os.path.abspath(source), target)


def spoil_signoff(args):
    data = json.load(open(os.path.join(args.run, "report.json")))
    figures = data["figures"]
    dropped = None
    if args.drop_worst:
        pattern = re.compile(rf"^{args.drop_worst}_slack_([^_]+)_(.+)_ns$")
        worst = min((value, key) for key, value in figures.items() if pattern.match(key))
        mode, corner = pattern.match(worst[1]).groups()
        dropped = os.path.join("timing", mode, corner, f"{args.drop_worst}.rpt")
    for shift in args.shift:
        key, delta = shift.split("=")
        figures[key] += float(delta)
        print(f"{key} moved by {delta} ns to {figures[key]:.6f} ns")

    os.makedirs(args.out)
    with open(os.path.join(args.out, "report.json"), "w") as out:
        json.dump(data, out, indent=1)
    timing = os.path.join(args.run, "timing")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            for side in ("setup", "hold"):
                name = os.path.join("timing", mode, corner, f"{side}.rpt")
                if name != dropped:
                    link(os.path.join(args.run, name), os.path.join(args.out, name))
    if dropped:
        print(f"left out {dropped}, the report of the worst {args.drop_worst} figure")


def spoil_flat(args):
    worst = None
    for role in args.roles:
        for mode in args.modes:
            report = f"flat_{role}_{mode}_{args.drop_worst}.rpt"
            text = open(os.path.join(args.checks, report)).read()
            slacks = [float(value) for value in re.findall(r"^\s*(-?\d+\.\d+)\s+slack \(", text, re.M)]
            if not slacks:
                sys.exit(f"spoil_excerpt_inputs: {report} holds no slack line")
            if worst is None or min(slacks) < worst[0]:
                worst = (min(slacks), report)

    os.makedirs(args.out)
    dropped = worst[1]
    for role in args.roles:
        for mode in args.modes:
            stem = f"flat_{role}_{mode}"
            for name in (f"{stem}.log", f"{stem}_setup.rpt", f"{stem}_hold.rpt"):
                if name != dropped:
                    link(os.path.join(args.checks, name), os.path.join(args.out, name))
    print(f"left out {dropped}, the report of the worst flat {args.drop_worst} path")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    signoff = commands.add_parser("signoff")
    signoff.add_argument("--run", required=True)
    signoff.add_argument("--drop-worst", choices=("setup", "hold"))
    signoff.add_argument("--shift", action="append", default=[], metavar="KEY=NS")
    signoff.add_argument("--out", required=True)
    flat = commands.add_parser("flat")
    flat.add_argument("--checks", required=True)
    flat.add_argument("--roles", nargs="+", required=True)
    flat.add_argument("--modes", nargs="+", required=True)
    flat.add_argument("--drop-worst", choices=("setup", "hold"), required=True)
    flat.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "signoff":
        spoil_signoff(args)
    else:
        spoil_flat(args)


if __name__ == "__main__":
    main()
