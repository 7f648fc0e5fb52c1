#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_antenna.py
# Antenna figures on an abstract's pins
# ------------------------------------------------------------------

"""Writes ANTENNAGATEAREA and ANTENNADIFFAREA on each signal pin of an
abstract LEF, summed over the cell pins that its net reaches inside the
block. The connections come from the flow's pin list (one line a pin: name,
direction, MASTER/PIN ...), the areas from the cells' LEF files."""

import argparse
import re
import sys


def cell_areas(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas.setdefault((macro, pin), {"gate": 0.0, "diff": 0.0})
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    entry = areas[(macro, pin)]
                    entry[kind] = max(entry[kind], float(words[1]))
    return areas


def pin_areas(connections, areas):
    figures = {}
    with open(connections) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) < 2:
                sys.exit(f"{connections}:{number}: unparsed line '{line.rstrip()}'")
            name, direction = words[0], words[1]
            gate = diff = 0.0
            for cell_pin in words[2:]:
                master, _, pin = cell_pin.rpartition("/")
                if (master, pin) not in areas:
                    sys.exit(f"{connections}:{number}: no LEF pin {master}/{pin}")
                gate += areas[(master, pin)]["gate"]
                diff += areas[(master, pin)]["diff"]
            figures[name] = (direction, gate, diff)
    return figures


def annotate(abstract, figures):
    lines = []
    pin = None
    done = set()
    for line in abstract.splitlines(keepends=True):
        lines.append(line)
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[:2] == ["USE", "SIGNAL"]:
            if pin not in figures:
                sys.exit(f"abstract pin {pin} is not in the pin list")
            direction, gate, diff = figures[pin]
            if diff > 0.0:
                lines.append(f"    ANTENNADIFFAREA {diff:.4f} ;\n")
            if gate > 0.0:
                lines.append("    ANTENNAMODEL OXIDE1 ;\n")
                lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;\n")
            done.add(pin)
    missing = [name for name in figures if name not in done]
    if missing:
        sys.exit(f"pins without a USE SIGNAL line in the abstract: {' '.join(missing[:5])}")
    return "".join(lines), done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = cell_areas(args.lef)
    figures = pin_areas(args.pins, areas)
    with open(args.abstract) as handle:
        text, done = annotate(handle.read(), figures)
    if re.search(r"ANTENNA", open(args.abstract).read()):
        sys.exit(f"{args.abstract} already has antenna figures")
    with open(args.out, "w") as handle:
        handle.write(text)

    inputs = [name for name in done if figures[name][0] == "INPUT"]
    outputs = [name for name in done if figures[name][0] == "OUTPUT"]
    bare_inputs = [name for name in inputs if figures[name][1] == 0.0]
    bare_outputs = [name for name in outputs if figures[name][2] == 0.0]
    print(f"antenna figures on {len(done)} pins: {len(inputs)} inputs, {len(outputs)} outputs")
    print(f"inputs without gate area {len(bare_inputs)}, outputs without diffusion area {len(bare_outputs)}")
    print(f"inputs with a diode {sum(1 for name in inputs if figures[name][2] > 0.0)}")
    if bare_outputs:
        sys.exit(f"outputs with no driver's diffusion area: {' '.join(bare_outputs[:5])}")


if __name__ == "__main__":
    main()
