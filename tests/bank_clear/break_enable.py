#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_enable.py
# Histogram copy whose pair gates ignore the clear
# ------------------------------------------------------------------

import os
import re
import sys

# The clear term leaves the registered pair enable, so the pair gates stay
# closed through the clear and its zero writes are never clocked.
PATTERN = re.compile(r"(pair_enable\s*<=\s*)clear_active\s*\|\s*")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_enable.py HISTOGRAM_RTL OUTPUT_FOLDER")
    source, folder = sys.argv[1:]
    text = open(source).read()
    broken, count = PATTERN.subn(r"\1", text)
    if count != 1:
        sys.exit(f"break_enable: clear term of pair_enable found {count} times in {source}, expected once")
    os.makedirs(folder, exist_ok=True)
    output = os.path.join(folder, os.path.basename(source))
    open(output, "w").write(broken)
    print(f"break_enable: {output}: clear_active removed from pair_enable")


if __name__ == "__main__":
    main()
