#!/usr/bin/env python3
# ------------------------------------------------------------------
# lower_constraint.py
# Liberty view with one input's setup tables lowered
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view with every setup value of one pin "
                                                 "lowered, in scalars and tables alike.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--by", type=float, required=True, help="ns")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    pin = None
    timing_type = None
    lowered = 0
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+);", line)
        if found:
            timing_type = found.group(1)
        found = re.match(r'(\s*)values\("([-0-9., ]+)"\);$', line)
        if found and pin == args.pin and timing_type in ("setup_rising", "setup_falling"):
            values = [float(value) - args.by for value in found.group(2).split(",")]
            lines[number] = f'{found.group(1)}values("{", ".join(f"{value:.5f}" for value in values)}");'
            lowered += 1

    if lowered == 0:
        sys.exit(f"lower_constraint: no setup value of {args.pin} in {args.source}")
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"lower_constraint: {lowered} setup tables of {args.pin} lowered by {args.by:g} ns in {args.target}")


if __name__ == "__main__":
    main()
