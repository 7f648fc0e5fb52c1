#!/usr/bin/env python3
# ------------------------------------------------------------------
# break_fifo.py
# Readout FIFO copy that acknowledges without clearing
# ------------------------------------------------------------------

import sys

# The read side answers the flush request at once, so its pointer is never
# cleared and it reads stale entries after every flush.
ORIGINAL = "read_state <= READ_CLEAR;"
BROKEN = "read_state <= READ_ACK;"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_fifo.py FIFO_RTL OUTPUT")
    source, output = sys.argv[1:]
    text = open(source).read()
    count = text.count(ORIGINAL)
    if count != 1:
        sys.exit(f"break_fifo: '{ORIGINAL}' found {count} times in {source}, expected once")
    broken = text.replace(ORIGINAL, BROKEN)
    if broken == text:
        sys.exit("break_fifo: the edit did not change the file")
    open(output, "w").write(broken)
    print(f"break_fifo: {output}: READ_STOP goes to READ_ACK, skipping READ_CLEAR")


if __name__ == "__main__":
    main()
