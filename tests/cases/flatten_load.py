#!/usr/bin/env python3
# ------------------------------------------------------------------
# flatten_load.py
# Liberty view with one output's load table flattened
# ------------------------------------------------------------------

import argparse
import re
import sys


def interpolate(index, values, load):
    """The table's value at one load, interpolated as the timer does."""
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


def main():
    parser = argparse.ArgumentParser(description="Copy a Liberty view with the clock-to-output tables of one "
                                                 "output set to their value at one load.")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--load", type=float, required=True, help="pF on the port, as the SDC sets it")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    # The timer looks the tables up at the set load plus the pin's own
    # capacitance, so the flattened table keeps its value there.
    pin = None
    capacitance = None
    table = None
    index = None
    flattened = 0
    for number, line in enumerate(lines):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            capacitance = None
            continue
        if pin != args.pin:
            continue
        found = re.match(r"\s*capacitance\s*:\s*([0-9.]+);", line)
        if found:
            capacitance = float(found.group(1))
        found = re.match(r"\s*(cell_rise|cell_fall)\(", line)
        if found:
            table = found.group(1)
            index = None
            continue
        found = re.match(r'\s*index_1\("([^"]+)"\);', line)
        if found and table:
            index = [float(value) for value in found.group(1).split(",")]
            continue
        found = re.match(r'(\s*)values\("([^"]+)"\);', line)
        if found and table:
            values = [float(value) for value in found.group(2).split(",")]
            if index is None or len(index) != len(values) or len(index) < 2 or capacitance is None:
                sys.exit(f"flatten_load: cannot read the {table} table of {args.pin} in {args.source}")
            value = interpolate(index, values, args.load + capacitance)
            lines[number] = f'{found.group(1)}values("{",".join(f"{value:.5f}" for _ in values)}");'
            table = None
            flattened += 1

    if flattened == 0:
        sys.exit(f"flatten_load: no clock-to-output table of {args.pin} in {args.source}")
    with open(args.target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"flatten_load: {flattened} tables of {args.pin} flattened at {args.load:g} pF in {args.target}")


if __name__ == "__main__":
    main()
