#!/usr/bin/env python3
# ------------------------------------------------------------------
# sram_inputs.py
# Bank SRAM input and read paths by pin group
# ------------------------------------------------------------------

# Reads the endpoint slacks that sign-off writes for each mode and corner
# (timing/MODE/CORNER/sta.tsv) and gives the worst setup slack at the slow
# corner and the worst hold slack at the fast corner of every bank pin group,
# and of the read-data capture registers.

import argparse
import os
import re
import sys

GROUPS = [
    ("port B read address", r"B_ADDR\[\d+\]"),
    ("port B read enable", r"B_(MEN|REN)"),
    ("port A write address", r"A_ADDR\[\d+\]"),
    ("port A write enable", r"A_(MEN|WEN)"),
    ("port A write data", r"A_DIN\[\d+\]"),
]
BANK = re.compile(r"^(u_histogram/g_pair\[(\d)\]\.g_bank\[(\d)\])\.u_ram/u_macro/(\S+)$")
CAPTURE = re.compile(r"^u_histogram/g_pair\[(\d)\]\.g_bank\[(\d)\]\.capture_reg\[\d+\]\S*/D$")


def endpoint_slacks(path, kind):
    """{endpoint: slack} of one sta.tsv, setup ('max') or hold ('min')."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 6:
                raise ValueError(f"{path}: unparsed slack line '{line.strip()}'")
            slack, endpoint = float(fields[4]), fields[5]
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise ValueError(f"{path}: no {kind} slack lines")
    return slacks


def grouped(slacks):
    """{(pair, bank, group): worst slack} over the bank pins and capture registers."""
    table = {}
    for endpoint, slack in slacks.items():
        key = None
        match = BANK.match(endpoint)
        if match:
            pin = match.group(4)
            for name, pattern in GROUPS:
                if re.fullmatch(pattern, pin):
                    key = (match.group(2), match.group(3), name)
        match = CAPTURE.match(endpoint)
        if match:
            key = (match.group(1), match.group(2), "read data into capture")
        if key:
            table[key] = min(slack, table.get(key, slack))
    return table


def main():
    parser = argparse.ArgumentParser(description="Bank SRAM paths by pin group from a sign-off run.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slow", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    args = parser.parse_args()

    try:
        timing = os.path.join(args.signoff, "timing", args.mode)
        setup = grouped(endpoint_slacks(os.path.join(timing, args.slow, "sta.tsv"), "max"))
        hold = grouped(endpoint_slacks(os.path.join(timing, args.fast, "sta.tsv"), "min"))
    except ValueError as error:
        sys.exit(f"sram_inputs: {error}")

    names = [name for name, _ in GROUPS] + ["read data into capture"]
    banks = sorted({key[:2] for key in setup} | {key[:2] for key in hold})
    if len(banks) != 4:
        sys.exit(f"sram_inputs: {len(banks)} banks found, not 4")
    print(f"sram_inputs: {args.signoff}, mode {args.mode}, setup at {args.slow}, hold at {args.fast}")
    print(f"{'path':26s}" + "".join(f"  pair {pair} bank {bank} (setup/hold)" for pair, bank in banks))
    missing = 0
    for name in names:
        cells = []
        for pair, bank in banks:
            key = (pair, bank, name)
            if key not in setup or key not in hold:
                cells.append(f"{'-':>29s}")
                missing += 1
                continue
            cells.append(f"{setup[key]:15.3f} / {hold[key]:6.3f} ns")
        print(f"{name:26s}" + "".join(f"  {cell}" for cell in cells))
    worst = min(setup.values())
    print(f"sram_inputs: worst setup {worst:.3f} ns, worst hold {min(hold.values()):.3f} ns")
    if missing:
        sys.exit(f"sram_inputs: {missing} pin groups without a timed path")


if __name__ == "__main__":
    main()
