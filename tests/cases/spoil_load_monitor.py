#!/usr/bin/env python3
# ------------------------------------------------------------------
# spoil_load_monitor.py
# Load monitor with one condition held low
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--monitor", required=True, help="generated monitor, edited in place")
parser.add_argument("--groups", required=True)
parser.add_argument("--group", required=True)
args = parser.parse_args()

with open(args.groups) as handle:
    parts = [part for part in json.load(handle)["parts"] if part["group"] == args.group]
if not parts:
    sys.exit(f"spoil_load_monitor: no group {args.group}")
load = parts[0]["load"]

with open(args.monitor) as handle:
    text = handle.read()
text, count = re.subn(rf"^    assign load\[{load}\] = .*;$", f"    assign load[{load}] = 1'b0;", text, flags=re.M)
if count != 1:
    sys.exit(f"spoil_load_monitor: load[{load}] assigned {count} times in {args.monitor}")
with open(args.monitor, "w") as handle:
    handle.write(text)
print(f"load[{load}] of {args.group} held low in {args.monitor}")
