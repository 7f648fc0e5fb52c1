#!/usr/bin/env python3
# ------------------------------------------------------------------
# mutate.py
# Design copies carrying one surviving mutant each
# ------------------------------------------------------------------

import argparse
import os
import sys

# ================================================================== mutants

# Each mutant names the sign-off draw that left it, the line that the draw
# cites, the file edited, its line edits and whether a test can kill it. An edit replaces
# one whole line, which must occur exactly once in the file. A lost reset
# moves the register into the module's unreset block, so that it is still
# loaded on every edge, as the drawn flop without reset is.
NEVER_RESET = ("its input is a register that the same reset clears, and the partition's reset "
               "is released by a register on a clk_core edge, so at least one edge in reset loads "
               "it with 0 and its old value reaches no output before that edge")

MUTANTS = {
    98: {
        "draw": "control",
        "file": "hpb_histogram.v",
        "cited": "rtl/hpb_histogram.v:280",
        "change": "clear_active stuck at 1 in 'pair_enable <= clear_active', pair gates open at every edge",
        "edits": [
            ("                    pair_enable <= clear_active",
             ["                    pair_enable <= 1'b1"]),
        ],
        "reason": None,
    },
    30: {
        "draw": "all",
        "file": "hpb_histogram.v",
        "cited": "rtl/hpb_histogram.v:384",
        "change": "d2_valid stuck at 1 in 'd2_valid & d2_drop' of drain_done",
        "edits": [
            ("    assign drain_done = d2_valid & d2_drop;",
             ["    assign drain_done = 1'b1 & d2_drop;"]),
        ],
        "reason": None,
    },
    12: {
        "draw": "all",
        "file": "hpb_placement_t.v",
        "cited": "rtl/hpb_placement_t.v:115",
        "change": "m2_coincidence is never reset",
        "edits": [
            ("            m2_coincidence <= 1'b0;", []),
            ("            m2_coincidence <= m1_coincidence;", []),
            ("        m2_parity     <= m1_parity;",
             ["        m2_parity     <= m1_parity;",
              "        m2_coincidence <= m1_coincidence;"]),
        ],
        "reason": NEVER_RESET,
    },
    20: {
        "draw": "all",
        "file": "hpb_histogram.v",
        "cited": "rtl/hpb_clock_gate.v:15",
        "change": "test_enable inverted at pin SCE of the pair 0 gate, which then opens at every edge",
        "edits": [
            ("                .test_enable (test_enable),",
             ["                .test_enable (pair == 0 ? ~test_enable : test_enable),"]),
        ],
        "reason": None,
    },
    90: {
        "draw": "control",
        "file": "hpb_histogram.v",
        "cited": "rtl/hpb_histogram.v:123",
        "change": "e2_valid is never reset",
        "edits": [
            ("            e2_valid     <= 1'b0;", []),
            ("            e2_valid     <= e1_valid;", []),
            ("        e2_parity <= e1_parity;",
             ["        e2_parity <= e1_parity;",
              "        e2_valid  <= e1_valid;"]),
        ],
        "reason": NEVER_RESET,
    },
    92: {
        "draw": "control",
        "file": "hpb_histogram.v",
        "cited": "rtl/hpb_histogram.v:123",
        "change": "e2_frame_end is never reset",
        "edits": [
            ("            e2_frame_end <= 1'b0;", []),
            ("            e2_frame_end <= e1_frame_end;", []),
            ("        e2_parity <= e1_parity;",
             ["        e2_parity <= e1_parity;",
              "        e2_frame_end <= e1_frame_end;"]),
        ],
        "reason": NEVER_RESET,
    },
    97: {
        "draw": "control",
        "file": "hpb_histogram.v",
        "cited": "rtl/hpb_histogram.v:184",
        "change": "d1_valid is never reset",
        "edits": [
            ("            d1_valid <= 1'b0;", []),
            ("            d1_valid <= d0_valid;", []),
            ("        d1_drop    <= d0_drop;",
             ["        d1_drop    <= d0_drop;",
              "        d1_valid   <= d0_valid;"]),
        ],
        "reason": NEVER_RESET,
    },
    100: {
        "draw": "control",
        "file": "hpb_placement_t.v",
        "cited": "rtl/hpb_placement_t.v:65",
        "change": "operand_parity inverted, so every frame is binned and drained in the other pair",
        "edits": [
            ("        m1_parity     <= operand_parity;",
             ["        m1_parity     <= ~operand_parity;"]),
        ],
        "reason": None,
    },
    104: {
        "draw": "control",
        "file": "hpb_part_intake.v",
        "cited": "rtl/hpb_part_intake.v:73",
        "change": "'head_kind == KIND_FRAME_END' stuck at 0 in head_blocked, a frame end never waits for a drain",
        "edits": [
            ("    wire head_blocked = (head_kind == KIND_FRAME_END) & drain_busy;",
             ["    wire head_blocked = 1'b0 & drain_busy;"]),
        ],
        "reason": None,
    },
}


# ================================================================== edit

def mutate(number, rtl_folder, output_folder):
    mutant = MUTANTS[number]
    source = os.path.join(rtl_folder, mutant["file"])
    lines = open(source).read().split("\n")

    # Lines are found in the original and replaced from the last one up,
    # so the numbers printed are the original file's
    edits = []
    for old, new in mutant["edits"]:
        places = [index for index, line in enumerate(lines) if line == old]
        if len(places) != 1:
            sys.exit(f"mutate: mutant {number}: line '{old.strip()}' found {len(places)} times in {source}, expected once")
        edits.append((places[0], old, new))
    notes = []
    for index, old, new in sorted(edits, reverse=True):
        lines[index:index + 1] = new
    for index, old, new in edits:
        notes.append(f"{mutant['file']}:{index + 1}: '{old.strip()}' -> "
                     + (" / ".join(f"'{line.strip()}'" for line in new) if new else "removed"))
    os.makedirs(output_folder, exist_ok=True)
    output = os.path.join(output_folder, mutant["file"])
    open(output, "w").write("\n".join(lines))
    for note in notes:
        print(f"mutate: mutant {number}: {note}")
    return output


def main():
    parser = argparse.ArgumentParser(description="Write a design file with one surviving mutant")
    parser.add_argument("--list", action="store_true", help="print number, file and expected verdict of each mutant")
    parser.add_argument("--describe", type=int, metavar="NUMBER", help="print the change and any reason")
    parser.add_argument("number", type=int, nargs="?")
    parser.add_argument("rtl_folder", nargs="?")
    parser.add_argument("output_folder", nargs="?")
    options = parser.parse_args()

    if options.list:
        for number, mutant in MUTANTS.items():
            verdict = "kill" if mutant["reason"] is None else "unkillable"
            print(f"{number} {mutant['draw']} {mutant['cited']} {verdict}")
        return
    if options.describe is not None:
        if options.describe not in MUTANTS:
            sys.exit(f"mutate: no mutant {options.describe}")
        mutant = MUTANTS[options.describe]
        print(mutant["change"])
        if mutant["reason"] is not None:
            print(mutant["reason"])
        return
    if options.output_folder is None:
        parser.error("NUMBER RTL_FOLDER OUTPUT_FOLDER are needed")
    if options.number not in MUTANTS:
        sys.exit(f"mutate: no mutant {options.number}")
    mutate(options.number, options.rtl_folder, options.output_folder)


if __name__ == "__main__":
    main()
