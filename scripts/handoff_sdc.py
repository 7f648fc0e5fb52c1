#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_sdc.py
# Self-contained hand-off SDC from the project's SDC
# ------------------------------------------------------------------

# The project's SDCs (flow/constraints/) count every port budget from the
# clock arrival at one register of the block: at_mean_arrival from
# /opt/signoff/sdc.tcl returns '-clock CLOCK -reference_pin PIN' for the
# register whose arrival is nearest the mean over all registers. A chip
# team has neither that file nor the block's registers, so the reference
# is replaced by '-clock CLOCK' and the arrival is written into the delay
# as a number, one for each clock, corner and mode, in a table at the head
# of the file. The number is that register's arrival, midway between early
# and late, measured on the sign-off netlist with its parasitics. The mean
# itself is listed beside it. The registers' arrivals are not dense near
# the mean: at the fast corner the partition's nearest register has lain
# 6 to 8 ps from it, more than the check allows, so the mean would not
# reproduce the project's timing.
#
# The timer derates the reference register's clock path like any other
# clock path, so with the SDC's OCV derates (0.95 early, 1.05 late) a -max
# delay counts from the late arrival and a -min delay from the early one.
# An input is launched that much later, so the arrival is added to input
# delays. An output is captured that much later, so it is subtracted from
# output delays. The hand-off target then checks that the port slacks
# agree with the project's SDC within 5 ps.

import argparse
import os
import re
import sys

DELAY_COMMANDS = {"set_input_delay": 1, "set_output_delay": -1}
CORNERS = ("slow", "typ", "fast")


# ------------------------------------------------------------------ Tcl text

def skip_braces(text, index):
    depth = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def skip_brackets(text, index):
    depth = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "{":
            index = skip_braces(text, index)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced brackets")


def skip_quotes(text, index):
    index += 1
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if char == "[":
            index = skip_brackets(text, index)
            continue
        if char == '"':
            return index + 1
        index += 1
    raise ValueError("unbalanced quotes")


def read_word(text, index):
    start = index
    if text.startswith("{*}", index):
        index += 3
    if index < len(text) and text[index] == "{":
        return start, skip_braces(text, index)
    if index < len(text) and text[index] == '"':
        return start, skip_quotes(text, index)
    while index < len(text) and text[index] not in " \t\n;":
        char = text[index]
        if char == "\\":
            index += 2
        elif char == "[":
            index = skip_brackets(text, index)
        else:
            index += 1
    return start, index


def commands(text):
    """Top-level commands and comments as (kind, start, end, words)."""
    found = []
    index = 0
    while index < len(text):
        if text[index] in " \t\n;":
            index += 1
            continue
        if text.startswith("\\\n", index):
            index += 2
            continue
        if text[index] == "#":
            end = text.find("\n", index)
            end = len(text) if end < 0 else end
            found.append(("comment", index, end, [text[index:end]]))
            index = end
            continue
        start = index
        words = []
        while index < len(text) and text[index] not in "\n;":
            if text[index] in " \t":
                index += 1
                continue
            if text.startswith("\\\n", index):
                index += 2
                continue
            word_start, index = read_word(text, index)
            words.append(text[word_start:index])
        found.append(("command", start, index, words))
    return found


# ------------------------------------------------------------------ generation

def read_arrivals(paths):
    """{corner: {clock: (reference, mean)}} from the sessions' result files."""
    arrivals = {}
    for corner, path in paths.items():
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[-1] != "end":
            raise ValueError(f"{path}: the session did not finish")
        means = {}
        references = {}
        for line in lines:
            fields = line.split()
            if fields[0] == "mean" and len(fields) == 3:
                means[fields[1]] = float(fields[2])
            elif fields[0] == "reference" and len(fields) == 5:
                references[fields[1]] = (float(fields[2]) + float(fields[3])) / 2
        if not references:
            raise ValueError(f"{path}: no reference clock arrival")
        for clock in references:
            if clock not in means:
                raise ValueError(f"{path}: no mean arrival of {clock}")
        arrivals[corner] = {clock: (references[clock], means[clock]) for clock in references}
    return arrivals


def derates(found):
    """Early and late derates, which must be alike for cells and nets."""
    values = {}
    for kind, _, _, words in found:
        if kind != "command" or words[0] != "set_timing_derate":
            continue
        options = [word for word in words[1:] if word.startswith("-")]
        numbers = [word for word in words[1:] if not word.startswith("-")]
        if len(numbers) != 1 or len(options) != 2:
            raise ValueError("cannot read '" + " ".join(words) + "'")
        side = next((option for option in options if option in ("-early", "-late")), None)
        target = next((option for option in options if option in ("-cell_delay", "-net_delay")), None)
        if side is None or target is None:
            raise ValueError("derate other than on cells and nets: '" + " ".join(words) + "'")
        values[(side, target)] = float(numbers[0])
    for side in ("-early", "-late"):
        cell = values.get((side, "-cell_delay"))
        net = values.get((side, "-net_delay"))
        if cell is None or net is None:
            raise ValueError(f"no {side} derate on both cells and nets")
        if cell != net:
            raise ValueError(f"{side} derates differ on cells and nets, so the arrival cannot be scaled")
    return values[("-early", "-cell_delay")], values[("-late", "-cell_delay")]


def shifted(value, sign, side, clock):
    arrival = f"${'late' if side == '-max' else 'early'}_arrival({clock})"
    operator = "+" if sign > 0 else "-"
    inner = value
    match = re.fullmatch(r"\[expr \{(.*)\}\]", value, re.S)
    if match:
        inner = match.group(1)
        if re.search(r"[?<>=&|]", inner):
            inner = f"({inner})"
    return f"[expr {{{inner} {operator} {arrival}}}]"


def rewrite_delay(words, references):
    sign = DELAY_COMMANDS[words[0]]
    clock = None
    side = None
    value_at = None
    out = [f"{words[0]:16s}"]
    index = 1
    while index < len(words):
        word = words[index]
        expansion = re.fullmatch(r"\{\*\}\$(\w+)", word)
        if expansion:
            if expansion.group(1) not in references:
                raise ValueError(f"'{' '.join(words)}' expands ${expansion.group(1)}, which is no clock reference")
            clock = references[expansion.group(1)]
            out.append(f"-clock {clock}")
        elif word in ("-max", "-min"):
            if side is not None or index + 1 >= len(words):
                raise ValueError(f"'{' '.join(words)}' needs exactly one of -max and -min, with a value")
            side = word
            out.append(word)
            index += 1
            value_at = len(out)
            out.append(words[index])
        elif word in ("-reference_pin", "-clock"):
            raise ValueError(f"'{' '.join(words)}' names its clock outside at_mean_arrival")
        else:
            out.append(word)
        index += 1
    if clock is None:
        return None
    if side is None:
        raise ValueError(f"'{' '.join(words)}' needs exactly one of -max and -min, with a value")
    out[value_at] = shifted(out[value_at], sign, side, clock)
    return " ".join(out)


def generate(source_text, source_name, level, mode, arrivals, early, late, origin, views=()):
    found = commands(source_text)
    references = {}
    edits = []

    # The source's own banner is left out.
    banner_end = 0
    for kind, start, end, _ in found:
        if kind != "comment" or start != banner_end:
            break
        banner_end = end + 1

    for position, (kind, start, end, words) in enumerate(found):
        if kind != "command":
            continue
        text = source_text[start:end]
        if words[0] == "if" and "SIGNOFF_MODE" in text:
            # The comment above the mode choice goes with it.
            first = position
            while (first > 0 and found[first - 1][0] == "comment" and found[first - 1][1] >= banner_end
                   and source_text[found[first - 1][2]:found[first][1]] == "\n"):
                first -= 1
            edits.append((found[first][1], end, f"# Mode\nset hpb_mode {mode}"))
        elif words[:2] == ["source", "/opt/signoff/sdc.tcl"]:
            edits.append((start, end + 1, ""))
        elif words[0] == "set" and len(words) == 3 and "at_mean_arrival" in words[2]:
            match = re.fullmatch(r"\[at_mean_arrival (\w+)\]", words[2])
            if not match:
                raise ValueError(f"cannot read '{text}'")
            references[words[1]] = match.group(1)
            edits.append((start, end + 1, ""))
        elif words[0] in DELAY_COMMANDS and any(word.startswith("{*}") for word in words):
            line = rewrite_delay(words, references)
            if line is None:
                raise ValueError(f"cannot read '{text}'")
            edits.append((start, end, line))

    if not any("set hpb_mode" in new for _, _, new in edits):
        raise ValueError(f"{source_name}: no mode choice on SIGNOFF_MODE found")
    if not references:
        raise ValueError(f"{source_name}: no at_mean_arrival reference found")

    body = source_text
    for start, end, new in sorted(edits, reverse=True):
        body = body[:start] + new + body[end:]
    body = body[banner_end:].lstrip("\n")
    body = re.sub(r"\n{3,}", "\n\n", body)

    for number, line in enumerate(body.splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for word in ("at_mean_arrival", "mean_clock_arrival", "sdc.tcl", "SIGNOFF_", "reference_pin"):
            if word in line:
                raise ValueError(f"{source_name}: line {number} of the result still holds {word}: {line.strip()}")

    clocks = sorted(set(references.values()))
    for corner in CORNERS:
        if corner not in arrivals:
            raise ValueError(f"no arrival measured at the {corner} corner")
        for clock in clocks:
            if clock not in arrivals[corner]:
                raise ValueError(f"no arrival of {clock} measured at the {corner} corner")

    name = f"{level}_{mode}.sdc"
    rule = "-" * 66
    head = [
        f"# {rule}",
        f"# {name}",
        f"# {level} constraints for chip integration, {mode} mode",
        f"# {rule}",
        "",
        f"# Written by scripts/handoff_sdc.py from {source_name},",
        f"# {origin}.",
        "# Set hpb_corner to slow, typ or fast and CORE_PERIOD to the clk_core",
        "# period of the grade (8.47 ns at 118 MHz, 8.00 ns at 125 MHz) before",
        "# this file is read, and propagate the clocks after it, as sign-off does.",
    ]
    if views:
        head += ["# Time the block with the Liberty views of this mode:"]
        head += [f"#   {view}" for view in views]
    head += [
        "",
        "# " + "=" * 66 + " clock reference",
        "",
        "# Clock arrival (ns) at the register that the port budgets count from,",
        "# midway between its early and late arrival. It is the register whose",
        "# arrival is nearest the mean over all the block's registers, measured",
        "# on the sign-off netlist with its parasitics in this mode.",
        "set clock_arrival {",
    ]
    width = max(len(clock) for clock in clocks)
    for corner in CORNERS:
        cells = "  ".join(f"{clock:{width}s} {arrivals[corner][clock][0]:7.4f}" for clock in clocks)
        head.append(f"    {corner:4s} {{{cells}}}")
    head.append("}")
    head.append("")
    head.append("# Mean over all the registers, for comparison:")
    for corner in CORNERS:
        cells = "  ".join(f"{clock:{width}s} {arrivals[corner][clock][1]:7.4f}" for clock in clocks)
        head.append(f"#   {corner:4s} {cells}")
    head += [
        "",
        "if {![info exists hpb_corner]} {",
        f"    error \"{name}: set hpb_corner to slow, typ or fast before reading this file\"",
        "}",
        "if {![dict exists $clock_arrival $hpb_corner]} {",
        f"    error \"{name}: hpb_corner is '$hpb_corner', not slow, typ or fast\"",
        "}",
        "",
        "# The timer derates the reference register's clock path like any other,",
        "# so the -max delays count from its late arrival and the -min delays",
        "# from its early one.",
        "foreach {clock arrival} [dict get $clock_arrival $hpb_corner] {",
        f"    set late_arrival($clock)  [expr {{{late} * $arrival}}]",
        f"    set early_arrival($clock) [expr {{{early} * $arrival}}]",
        "}",
        "",
    ]
    return name, "\n".join(head) + "\n" + body


# ------------------------------------------------------------------ main

def main():
    parser = argparse.ArgumentParser(description="Write a self-contained hand-off SDC.")
    parser.add_argument("--sdc", required=True, help="the project's SDC")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--arrival", action="append", default=[], metavar="CORNER=RESULT",
                        help="result file of the project SDC's session at a corner")
    parser.add_argument("--origin", required=True, help="commit and run, for the file's head")
    parser.add_argument("--views", nargs="*", default=[], help="the Liberty views that go with this SDC")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        paths = dict(item.split("=", 1) for item in args.arrival)
        with open(args.sdc) as handle:
            source = handle.read()
        early, late = derates(commands(source))
        arrivals = read_arrivals(paths)
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        name = os.path.relpath(os.path.abspath(args.sdc), root)
        _, text = generate(source, name, args.level, args.mode, arrivals, early, late, args.origin, args.views)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_sdc: {error}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"handoff_sdc: wrote {args.out}")


if __name__ == "__main__":
    main()
