#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_gate.py
# Design copy with one entry clock gate pin wrong
# ------------------------------------------------------------------

import os
import sys

# Each edit names its module, the gate pin it replaces and its effect
EDITS = {
    "second_port": (
        "hpb_queue.v",
        ".enable      (load_first | load_second),",
        ".enable      (load_first),",
        "a queue entry written by the second port is not clocked",
    ),
    "frame_end": (
        "hpb_queue.v",
        ".enable      (load_first | load_second),",
        ".enable      ((load_first & (first_entry[49:48] != 2'd3)) | load_second),",
        "a frame end written by the first port is not clocked into its queue entry",
    ),
    "all_entries": (
        "hpb_part_intake.v",
        ".enable      (input_valid & (write_pointer == INDEX)),",
        ".enable      (input_valid),",
        "every intake entry is clocked on each write",
    ),
    "read_pointer": (
        "hpb_drain.v",
        ".enable      (word_push & (write_pointer == INDEX)),",
        ".enable      (word_push & (read_pointer == INDEX)),",
        "the drain entry at the read pointer is clocked",
    ),
    "test_open": (
        "hpb_drain.v",
        ".test_enable (test_enable),",
        ".test_enable (1'b1),",
        "every drain entry gate is held open by its test enable",
    ),
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in EDITS:
        sys.exit(f"usage: break_gate.py {'|'.join(EDITS)} RTL_FILE OUTPUT")
    edit, source, output = sys.argv[1:]
    module_file, original, broken_line, effect = EDITS[edit]
    if os.path.basename(source) != module_file:
        sys.exit(f"break_gate: edit {edit} applies to {module_file}, not {source}")
    text = open(source).read()
    count = text.count(original)
    if count != 1:
        sys.exit(f"break_gate: '{original}' found {count} times in {source}, expected once")
    broken = text.replace(original, broken_line)
    if broken == text:
        sys.exit("break_gate: the edit did not change the file")
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    open(output, "w").write(broken)
    print(f"break_gate: {output}: {effect}")


if __name__ == "__main__":
    main()
