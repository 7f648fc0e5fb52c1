#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_sum.py
# Static IR drop of both levels, summed per rail
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

PER_NET = (re.compile(r"^ir_drop_pct_(\w+)$"), re.compile(r"^ir_drop_(\w+)_pct$"))


def level_drops(path, rails):
    """Drop in percent for each rail, from one level's sign-off report."""
    with open(path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict):
        raise ValueError(f"{path}: no ir check in the report")
    if ir.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: the ir check did not run (status {ir.get('status')})")

    # A check's own figures are objects with a value; the report's are bare
    figures = dict(report.get("figures", {}))
    for key, value in ir.get("figures", {}).items():
        figures[key] = value["value"] if isinstance(value, dict) else value
    per_net = {}
    for key, value in figures.items():
        for pattern in PER_NET:
            match = pattern.match(key)
            if match:
                per_net[match.group(1)] = float(value)
    # Each rail's item, 'drop/RAIL', opens with its drop in percent
    for item in ir.get("items", []):
        match = re.match(r"^drop/(\w+)$", item.get("name", ""))
        if match:
            number = re.match(r"^\s*([0-9.]+) %", item.get("text", ""))
            if not number:
                raise ValueError(f"{path}: unread ir item {item.get('name')}: {item.get('text')}")
            per_net.setdefault(match.group(1), float(number.group(1)))

    # A single figure is the level's worst rail, so it stands for each rail.
    drops = {}
    for rail in rails:
        if rail in per_net:
            drops[rail] = (per_net[rail], "rail")
        elif not per_net and "ir_drop_pct" in figures:
            drops[rail] = (float(figures["ir_drop_pct"]), "worst rail")
        else:
            raise ValueError(f"{path}: no ir_drop_pct figure for {rail}")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Sum the static IR drop of the partition and the top per rail.")
    parser.add_argument("--part", required=True, help="partition sign-off report.json")
    parser.add_argument("--top", required=True, help="top sign-off report.json")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit", type=float, required=True, help="limit per rail in percent")
    args = parser.parse_args()

    try:
        part = level_drops(args.part, args.rails)
        top = level_drops(args.top, args.rails)
    except (OSError, ValueError, TypeError) as error:
        print(f"ir_sum: cannot run: {error}")
        print("ir_sum: FAIL")
        return 2

    misses = 0
    print(f"{'rail':6s} {'partition %':>12s} {'top %':>8s} {'sum %':>8s} {'limit %':>8s}  verdict")
    for rail in args.rails:
        total = part[rail][0] + top[rail][0]
        ok = total <= args.limit
        misses += not ok
        print(f"{rail:6s} {part[rail][0]:12.3f} {top[rail][0]:8.3f} {total:8.3f} {args.limit:8.2f}  "
              f"{'PASS' if ok else 'FAIL'}")
    for name, drops in (("partition", part), ("top", top)):
        if any(source == "worst rail" for _, source in drops.values()):
            print(f"note: the {name} report gives one figure, taken for every rail")
    print(f"ir_sum: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
