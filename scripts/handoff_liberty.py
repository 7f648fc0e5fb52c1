#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff_liberty.py
# Hand-off Liberty views with measured port corrections
# ------------------------------------------------------------------

# write_timing_model drops the SDC's derates while it measures, so its
# setup and hold values carry no on-chip variation, and it must be run
# without the driving cell of the clock pins, so its clock paths start
# from an ideal edge. Neither can be set in the model. Each raw view is
# therefore timed as one cell against the level itself, port by port,
# under the hand-off SDC, and the difference of the two slacks is added to
# its scalar setup and hold values and to its clock-to-output tables.
#
# An output has one table for both checks, which the timer scales by the
# late derate for setup and by the early one for hold. The table is moved
# as far as setup needs, or less where hold needs it. Where the output's
# late and early paths differ by more than the derates' ratio, no one
# table is optimistic at neither check: up to one picosecond apart (0.53
# ps at the top's scan_out[10] at slow, on the release 1.2 layout) the
# table goes where hold needs it and setup reads that much optimistic, as
# the corrections report lists; further apart the view fails.
#
# write_timing_model gives each input a scalar setup and hold, which holds
# for one input transition only. Both sessions therefore also time the
# data inputs with set_input_transition at each input transition of the
# standard-cell tables and midway between them, and each scalar becomes a
# table over the constrained pin's transition, corrected at each of them.
# The view stands for an input by its pin capacitance, so a driving
# cell's delay into a long port wire differs from the level's (by about
# 0.1 ns at the top's scan inputs at slow). Where the hand-off driving
# cell then needs a larger value than the table gives at its transition,
# the whole table is raised by the difference, so the view is optimistic
# with neither drive.

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff import HandoffError, check_wires, pairs, read_lines, require, run_sessions, shown  # noqa: E402
from handoff_sdc import commands, derates  # noqa: E402
from compare_views import clock_drives, wrapper  # noqa: E402

CHECK_TYPES = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
OUTPUT_TYPES = ("rising_edge", "falling_edge")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")
TOLERANCE = 0.001

TABLE_TEMPLATE = "constraint_transition"


# ------------------------------------------------------------------ session results

def read_pins(path):
    """Slacks {(direction, port, edge, check, clock): ns}, wires {instance: (nets, farads)},
    input transitions {port: {edge: ns}} and swept slacks {transition: slacks} of one session."""
    lines = read_lines(path)
    if not lines or lines[-1] != "end" or not lines[0].startswith("session "):
        raise HandoffError(f"{path}: unfinished result")
    slacks = {}
    wires = {}
    transitions = {}
    sweep = defaultdict(dict)
    for line in lines[1:-1]:
        fields = line.split()
        if fields[0] == "pin" and len(fields) == 7:
            slacks[tuple(fields[1:6])] = float(fields[6])
        elif fields[0] == "sweep" and len(fields) == 8:
            sweep[float(fields[1])][tuple(fields[2:7])] = float(fields[7])
        elif fields[0] == "transition" and len(fields) == 4:
            transitions[fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
        elif fields[0] == "wires" and len(fields) == 4:
            wires[fields[1]] = (int(fields[2]), float(fields[3]))
        else:
            raise HandoffError(f"{path}: unparsed line '{line}'")
    return slacks, wires, transitions, dict(sweep)


def library_transitions(path):
    """The input transitions (ns) that the standard-cell delay and constraint tables are indexed by, and
    the midpoint of each interval."""
    text = "\n".join(read_lines(path))
    points = set()
    for variable, index in re.findall(r"lu_table_template\s*\(\s*\w+\s*\)\s*\{\s*variable_1\s*:\s*(\w+)\s*;"
                                      r"(?:[^{}]*?)index_1\s*\(\s*\"([^\"]*)\"", text):
        if variable in ("input_net_transition", "constrained_pin_transition"):
            points.update(float(value) for value in index.split(","))
    if len(points) < 2:
        raise HandoffError(f"{path} has no table template indexed by input transition")

    # A long port wire bends the response between the library's points,
    # which lie about a factor of two apart, so each interval is halved.
    points = sorted(points)
    return sorted({round(point, 5) for point in points} |
                  {round((low + high) / 2, 5) for low, high in zip(points, points[1:])})


# ------------------------------------------------------------------ corrections

def corrections(reference, model, early, late):
    """Per-arc changes (ns) that make the model's port slacks those of the reference."""
    changes = {}
    rows = []
    keys = set(reference) | set(model)
    for key in sorted(keys):
        direction, port, edge, check, clock = key
        if clock == "none":
            raise HandoffError(f"{direction}put {port} {edge} {check} has no clock")
        if key not in model:
            raise HandoffError(f"the view has no {check} path at {port} ({edge}, {clock}), the level has one")
        if direction == "in" and key in reference:
            change = model[key] - reference[key]
            changes[(port, clock, check, f"{edge}_constraint")] = change
            rows.append((direction, port, edge, check, clock, model[key], reference[key], change, 0.0))

    for direction, port, edge, clock in sorted({(key[0], key[1], key[2], key[4]) for key in keys if key[0] == "out"}):
        setup = (direction, port, edge, "setup", clock)
        hold = (direction, port, edge, "hold", clock)
        least = (model[setup] - reference[setup]) / late if setup in reference else None
        most = (reference[hold] - model[hold]) / early if hold in reference else None
        if least is None and most is None:
            continue
        if least is not None and most is not None and least > most + TOLERANCE / early:
            raise HandoffError(f"output {port} ({edge}, {clock}): setup needs the table {least:+.4f} ns moved, "
                               f"hold at most {most:+.4f} ns, so one table cannot serve both")
        change = least if least is not None and (most is None or least <= most) else most
        changes[(port, clock, "output", f"cell_{edge}")] = change
        for key, side in ((setup, late), (hold, early)):
            if key in reference:
                after = model[key] - change * side if key[3] == "setup" else model[key] + change * side
                rows.append((direction, port, edge, key[3], clock, model[key], reference[key], change,
                             reference[key] - after))
    return changes, rows


def interpolate(points, values, at):
    """A table's value at one index, linear between points and beyond the ends, as the timer reads it."""
    low = 0
    while low < len(points) - 2 and at > points[low + 1]:
        low += 1
    share = (at - points[low]) / (points[low + 1] - points[low])
    return values[low] + share * (values[low + 1] - values[low])


def transition_tables(changes, transitions, model_sweep, reference_sweep):
    """The sweep's transitions, and for every corrected input constraint {(port, clock, check, table):
    (changes at those transitions, raise, pessimism left at the hand-off SDC)}."""
    points = sorted(reference_sweep)
    if len(points) < 2 or set(model_sweep) != set(reference_sweep):
        raise HandoffError("the view and the level were not timed at the same input transitions")
    tables = {}
    for key, change in changes.items():
        port, clock, check, table = key
        if check not in CHECK_TYPES:
            continue
        edge = table.split("_")[0]
        if port not in transitions:
            raise HandoffError(f"the view's session gives no transition at {port}")
        slack_key = ("in", port, edge, check, clock)
        swept = []
        for transition in points:
            if slack_key not in model_sweep[transition] or slack_key not in reference_sweep[transition]:
                raise HandoffError(f"input {port} ({edge}, {clock}) {check} is not timed at {transition:g} ns "
                                   "on both sides")
            swept.append(model_sweep[transition][slack_key] - reference_sweep[transition][slack_key])
        at_handoff = interpolate(points, swept, transitions[port][edge])
        raised = max(0.0, change - at_handoff)
        tables[key] = ([value + raised for value in swept], raised, at_handoff + raised - change)
    return points, tables


def edit_liberty(text, changes, tables, sweep):
    """The Liberty text with each table of a change moved by it, and each scalar constraint
    that has a transition table replaced by that table, indexed as the template."""
    lines = text.split("\n")
    stack = []
    applied = defaultdict(int)
    for index, line in enumerate(lines):
        stripped = line.strip()
        opened = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', stripped)
        if opened:
            stack.append({"group": opened.group(1), "name": opened.group(2), "line": index})
            continue
        if stripped == "}":
            if not stack:
                raise HandoffError(f"Liberty line {index + 1}: unbalanced brace")
            stack.pop()
            continue
        if "{" in stripped or "}" in stripped:
            raise HandoffError(f"Liberty line {index + 1}: cannot read '{stripped}'")
        attribute = re.fullmatch(r'(related_pin|timing_type)\s*:\s*"?(\w+)"?\s*;', stripped)
        if attribute and stack and stack[-1]["group"] == "timing":
            stack[-1][attribute.group(1)] = attribute.group(2)
            continue
        if not stripped.startswith("values(") or len(stack) < 3 or stack[-1]["group"] not in TABLES:
            continue
        table = stack[-1]["group"]
        timing = stack[-2]
        pins = [frame for frame in stack if frame["group"] == "pin"]
        if timing["group"] != "timing" or len(pins) != 1:
            continue
        timing_type = timing.get("timing_type", "")
        if timing_type in OUTPUT_TYPES:
            check = "output"
        else:
            check = next((name for name, types in CHECK_TYPES.items() if timing_type in types), None)
        key = (pins[0]["name"], timing.get("related_pin"), check, table)
        if key not in changes:
            continue
        values = re.fullmatch(r'values\("([^"]*)"\);', stripped)
        if not values:
            raise HandoffError(f"Liberty line {index + 1}: cannot read '{stripped}'")
        indent = line[: len(line) - len(line.lstrip())]
        if key in tables:
            opening = lines[stack[-1]["line"]]
            if "(scalar)" not in opening or "," in values.group(1):
                raise HandoffError(f"Liberty line {index + 1}: {table} of {key[0]} is not a scalar")
            value = float(values.group(1))
            lines[stack[-1]["line"]] = opening.replace("(scalar)", f"({TABLE_TEMPLATE})")
            moved = ", ".join(f"{value + change:.5f}" for change in tables[key][0])
            lines[index] = indent + f'values("{moved}");'
        else:
            moved = ",".join(f"{float(value) + changes[key]:.5f}" for value in values.group(1).split(","))
            lines[index] = indent + f'values("{moved}");'
        applied[key] += 1
    if stack:
        raise HandoffError("Liberty text ends inside a group")
    missing = [key for key in changes if applied[key] == 0]
    doubled = [key for key in changes if applied[key] > 1]
    if missing:
        raise HandoffError(f"the view has no table for {len(missing)} corrections, such as {missing[:3]}")
    if doubled:
        raise HandoffError(f"the view has several tables for {len(doubled)} corrections, such as {doubled[:3]}")
    if tables:
        cell = next((index for index, line in enumerate(lines) if re.match(r"\s*cell\s*\(", line)), None)
        if cell is None:
            raise HandoffError("the view holds no cell")
        lines[cell:cell] = [f"  lu_table_template({TABLE_TEMPLATE}) {{",
                            "    variable_1 : constrained_pin_transition;",
                            '    index_1("' + ", ".join(f"{point:.5f}" for point in sweep) + '");',
                            "  }"]
    return "\n".join(lines)


# ------------------------------------------------------------------ sessions

def flat_env(args, role, sdc_files):
    flat = {"top_spef": pairs(args.top_spef, "top parasitics"), "part_spef": pairs(args.part_spef, "partition parasitics"),
            "corner": pairs(args.flat_corner, "flat corner")}
    require([args.top_netlist, args.part_netlist, flat["top_spef"][role], flat["part_spef"][role]])
    return {
        "FLAT_TOP": args.level, "FLAT_PART": args.flat_part, "FLAT_INSTANCES": args.instances,
        "FLAT_ROLE": role, "FLAT_CORNER": flat["corner"][role],
        "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_PART_NETLIST": args.part_netlist,
        "FLAT_TOP_SPEF": flat["top_spef"][role], "FLAT_PART_SPEF": flat["part_spef"][role],
        "FLAT_SDC": " ".join(sdc_files),
    }


def split_sdc(path, view_path, drive_path, clock_drive_path):
    """The hand-off SDC without its driving cells, those alone, and those on the clock inputs alone."""
    text = "\n".join(read_lines(path)) + "\n"
    drives = [words for kind, _, _, words in commands(text) if kind == "command" and words[0] == "set_driving_cell"]
    if not drives:
        raise HandoffError(f"{path} sets no driving cell")
    kept = [line for line in text.splitlines() if not line.lstrip().startswith("set_driving_cell")]
    if len(text.splitlines()) - len(kept) != len(drives):
        raise HandoffError(f"{path}: a set_driving_cell command spans several lines")
    with open(view_path, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    with open(drive_path, "w") as handle:
        handle.write("\n".join(" ".join(words) for words in drives) + "\n")
    with open(clock_drive_path, "w") as handle:
        handle.write("\n".join(command for _, _, command in clock_drives(text, path)) + "\n")
    return derates(commands(text))


def generate(args):
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(args.out, exist_ok=True)
    sdc = pairs(args.sdc, "hand-off SDC")
    liberty = pairs(args.liberty, "Liberty")
    stdcell = pairs(args.stdcell, "standard cells")
    spef = pairs(args.spef, "parasitics") if args.spef else {}
    figures_script = os.path.abspath(args.figures_script)
    require([figures_script, args.netlist] + [sdc[mode] for mode in args.modes])

    views = []
    view_jobs = []
    for mode in args.modes:
        view_sdc = os.path.join(args.work, f"{args.level}_{mode}_view.sdc")
        drive_sdc = os.path.join(args.work, f"{args.level}_{mode}_drive.sdc")
        clock_drive_sdc = os.path.join(args.work, f"{args.level}_{mode}_clock_drive.sdc")
        early, late = split_sdc(sdc[mode], view_sdc, drive_sdc, clock_drive_sdc)
        for role in args.corner:
            if role not in liberty or role not in stdcell:
                raise HandoffError(f"no Liberty given for the {role} corner")
            require(liberty[role].split() + [stdcell[role]])
            name = f"{args.level}_{mode}_{role}"
            stem = os.path.join(args.work, name)
            sweep = library_transitions(stdcell[role])
            swept = {"VIEW_SWEEP": " ".join(f"{point:.5f}" for point in sweep), "VIEW_SWEEP_DRIVE": clock_drive_sdc,
                     "VIEW_DRIVE": drive_sdc}
            env = {
                "VIEW_LOAD": args.load, "VIEW_CORNER": role, "VIEW_MODE": mode, "VIEW_THREADS": args.threads,
                "VIEW_PINS": stem + "_level.txt", "VIEW_RAW": stem + "_raw.lib", "VIEW_LIBRARY": name,
                "VIEW_CELL": args.level, "VIEW_FIGURES_SCRIPT": figures_script, "VIEW_INTERFACES": args.interfaces,
                "VIEW_SWEEP_PINS": stem + "_level_sweep.txt", **swept,
            }
            if args.load == "flat":
                env.update(flat_env(args, role, [view_sdc, os.path.abspath(args.time_once)]))
                env["FLAT_MODE"] = mode
                env["FLAT_LIBERTY"] = liberty[role]
                env["FLAT_THREADS"] = args.threads
            else:
                if role not in spef:
                    raise HandoffError(f"no parasitics given for the {role} corner")
                require([spef[role]])
                env.update({"VIEW_TOP": args.level, "VIEW_NETLIST": args.netlist, "VIEW_LIBERTY": liberty[role],
                            "VIEW_SPEF": spef[role], "VIEW_SDC": view_sdc})
            view_jobs.append((stem + "_level", {key: str(value) for key, value in env.items()}))
            views.append({"mode": mode, "role": role, "name": name, "stem": stem, "view_sdc": view_sdc,
                          "swept": swept, "sweep": sweep, "early": early, "late": late})

    print(f"==== {args.level}: raw views and the level's port slacks")
    run_sessions(view_jobs, args.flat_parallel if args.load == "flat" else args.parallel,
                 script="handoff_views.tcl", result_key="VIEW_PINS")

    model_netlist = wrapper(args.netlist, args.level, os.path.join(args.work, f"{args.level}_model.v"))
    model_jobs = []
    for view in views:
        stem = view["stem"]
        model_jobs.append((stem + "_model", {
            "VIEW_LOAD": "level", "VIEW_CORNER": view["role"], "VIEW_MODE": view["mode"],
            "VIEW_THREADS": str(args.threads), "VIEW_PINS": stem + "_model.txt", "VIEW_TOP": f"{args.level}_model",
            "VIEW_NETLIST": model_netlist, "VIEW_LIBERTY": f"{stdcell[view['role']]} {stem}_raw.lib",
            "VIEW_SDC": view["view_sdc"], "VIEW_SWEEP_PINS": stem + "_model_sweep.txt", **view["swept"],
        }))
    print(f"==== {args.level}: raw views as one cell")
    run_sessions(model_jobs, args.parallel, script="handoff_views.tcl", result_key="VIEW_PINS")

    title = f"Liberty corrections of {args.level}"
    report = [title, "=" * len(title), "", f"Hand-off views of {args.origin}.", ""]
    report += textwrap.wrap(
        "Each Liberty view was written by write_timing_model in an sta session of its own corner and mode, from "
        "the sign-off netlist and parasitics, without the driving cells of the hand-off SDC. write_timing_model "
        "leaves out the derates, and the clock paths inside the view start from an ideal edge at the clock pin. "
        "The same session then timed the level itself port by port under the hand-off SDC, and a second session "
        "timed the raw view as one cell under that SDC. scripts/handoff_liberty.py added the difference of the "
        "two slacks to the setup and hold value of each input, data edge and clock, and to the clock-to-output "
        "table of each output, edge and clock.", 76)
    report += [""] + textwrap.wrap(
        "write_timing_model gives each input a scalar setup and hold. Both sessions also timed every data input "
        "with set_input_transition at each input transition of the standard-cell delay and constraint tables "
        "of the corner and midway between them, the clock inputs keeping the hand-off driving cell, and each "
        "scalar became a table over the constrained pin's transition with the correction measured at each of "
        "them. Where the correction "
        "measured under the hand-off SDC is larger than the table gives at the transition that the hand-off "
        "driving cell gives at the view's pin, the whole table was raised by the difference. A raised table "
        "is pessimistic by its raise at a set transition, and a table left as measured is pessimistic under the "
        "hand-off SDC by the difference, so that neither is optimistic.", 76)
    report += [""] + textwrap.wrap(
        "The corrections are measured, not modelled. They hold for the hand-off SDC of the view's mode: its "
        "derates, its clock driving cell and its output loads, with the data inputs driven by its driving cell "
        "or at the transitions of the tables. The first table below gives their range at the hand-off SDC "
        "(ns, added to the view's values) and the largest pessimism left there at a port (ns, the level's "
        "slack less the corrected view's). The second gives the range of the input corrections at each "
        "transition of the sweep, and the third the number of input tables raised, the largest raise and the "
        "largest pessimism left at the hand-off SDC by an input table. The lists after them give every "
        "corrected arc with the raw view's slack, the level's slack, the change and the pessimism left, and "
        "every input table as its raise and its changes, raise included, at the transitions of the sweep.", 76)
    summary = [f"{'mode':5s} {'corner':6s} {'arc':6s} {'check':5s} {'count':>5s} {'least':>8s} {'most':>8s} "
               f"{'left':>7s}"]
    swept_summary = [f"{'mode':5s} {'corner':6s} {'check':5s} {'transition':>10s} {'count':>5s} {'least':>8s} "
                     f"{'most':>8s}"]
    raise_summary = [f"{'mode':5s} {'corner':6s} {'check':5s} {'count':>5s} {'raised':>6s} {'most':>8s} {'left':>7s}"]
    details = [f"{'mode':5s} {'corner':6s} {'dir':3s} {'port':16s} {'edge':4s} {'check':5s} {'clock':8s} "
               f"{'raw':>9s} {'level':>9s} {'change':>8s} {'left':>7s}"]
    table_lines = [f"{'mode':5s} {'corner':6s} {'port':16s} {'edge':4s} {'check':5s} {'clock':8s} {'raise':>7s} "
                   "transition:change"]
    for view in views:
        mode, role, name, stem = view["mode"], view["role"], view["name"], view["stem"]
        reference, wires, _, _ = read_pins(stem + "_level.txt")
        model, _, transitions, _ = read_pins(stem + "_model.txt")
        reference_sweep = read_pins(stem + "_level_sweep.txt")[3]
        model_sweep = read_pins(stem + "_model_sweep.txt")[3]
        if args.load == "flat":
            check_wires(wires, args.instances.split(), pairs(args.part_spef, "partition parasitics")[role])
        if not reference:
            raise HandoffError(f"{stem}_level.txt: no port is timed")
        try:
            changes, rows = corrections(reference, model, view["early"], view["late"])
            points, tables = transition_tables(changes, transitions, model_sweep, reference_sweep)
        except HandoffError as error:
            raise HandoffError(f"{name}: {error}")
        if points != view["sweep"]:
            raise HandoffError(f"{name}: the sessions were timed at {points}, not at {view['sweep']}")

        with open(stem + "_raw.lib") as handle:
            text = handle.read()
        text = edit_liberty(text, changes, tables, points)
        note = (f"{name}.lib: {args.level} in {mode} mode at the {role} corner, for {args.level}_{mode}.sdc. "
                "Written by write_timing_model from the sign-off netlist and parasitics, with the setup, hold and "
                "clock-to-output values of every port corrected against the level's own timing, and the setup "
                "and hold of every input made tables over its transition, by "
                f"scripts/handoff_liberty.py (see {args.level}_liberty_corrections.txt), {args.origin}.")
        text, count = re.subn(r'comment(\s*): "";', lambda found: f'comment{found.group(1)}: "{note}";', text, 1)
        if count != 1:
            raise HandoffError(f"{stem}_raw.lib has no empty comment attribute")
        header = "/*\n" + "\n".join(f" * {line}" for line in textwrap.wrap(note, 74)) + "\n */\n"
        with open(os.path.join(args.out, name + ".lib"), "w") as handle:
            handle.write(header + text)

        groups = defaultdict(list)
        for direction, port, edge, check, clock, raw, level, change, left in rows:
            arc = "input" if direction == "in" else "output"
            if arc == "input":
                left = tables[(port, clock, check, f"{edge}_constraint")][2]
            groups[(arc, check)].append((change, left))
            details.append(f"{mode:5s} {role:6s} {direction:3s} {port:16s} {edge:4s} {check:5s} {clock:8s} "
                           f"{raw:9.4f} {level:9.4f} {change:8.4f} {round(left, 4) + 0.0:7.4f}")
        for (arc, check), values in sorted(groups.items()):
            changed = [change for change, _ in values]
            summary.append(f"{mode:5s} {role:6s} {arc:6s} {check:5s} {len(values):5d} {min(changed):8.4f} "
                           f"{max(changed):8.4f} {round(max(left for _, left in values), 4) + 0.0:7.4f}")

        by_check = defaultdict(list)
        for (port, clock, check, table), (swept, raised, left) in sorted(tables.items()):
            by_check[check].append((swept, raised, left))
            table_lines.append(f"{mode:5s} {role:6s} {port:16s} {table.split('_')[0]:4s} {check:5s} {clock:8s} "
                               f"{raised:7.4f} " + " ".join(f"{point:.4f}:{change:+.4f}"
                                                            for point, change in zip(points, swept)))
        for check, entries in sorted(by_check.items()):
            for column, point in enumerate(points):
                values = [swept[column] for swept, _, _ in entries]
                swept_summary.append(f"{mode:5s} {role:6s} {check:5s} {point:10.4f} {len(values):5d} "
                                     f"{min(values):8.4f} {max(values):8.4f}")
            raises = [raised for _, raised, _ in entries]
            raise_summary.append(f"{mode:5s} {role:6s} {check:5s} {len(entries):5d} "
                                 f"{sum(1 for raised in raises if raised > 0):6d} {max(raises):8.4f} "
                                 f"{round(max(left for _, _, left in entries), 4) + 0.0:7.4f}")
        print(f"{args.level} {mode} {role}: {len(changes)} arcs corrected, {len(tables)} input tables, "
              f"wrote {shown(os.path.join(args.out, name + '.lib'))}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(report + [""] + summary + [""] + swept_summary + [""] + raise_summary + [""]
                               + details + [""] + table_lines) + "\n")
    print(f"handoff_liberty: wrote {shown(args.report)}")


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off Liberty views of one level.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--load", choices=("level", "flat"), required=True)
    parser.add_argument("--netlist", required=True, help="the level's sign-off netlist")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="ROLE")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC")
    parser.add_argument("--liberty", action="append", required=True, metavar="ROLE=FILES")
    parser.add_argument("--stdcell", action="append", required=True, metavar="ROLE=LIBERTY")
    parser.add_argument("--spef", action="append", default=[], metavar="ROLE=SPEF")
    parser.add_argument("--flat-part", default="")
    parser.add_argument("--instances", default="")
    parser.add_argument("--top-netlist", default="")
    parser.add_argument("--part-netlist", default="")
    parser.add_argument("--top-spef", action="append", default=[], metavar="ROLE=SPEF")
    parser.add_argument("--part-spef", action="append", default=[], metavar="ROLE=SPEF")
    parser.add_argument("--flat-corner", action="append", default=[], metavar="ROLE=NAME")
    parser.add_argument("--time-once", default="")
    parser.add_argument("--interfaces", required=True, help="Tcl list: clock {inputs} {outputs} ...")
    parser.add_argument("--figures-script", required=True)
    parser.add_argument("--origin", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--flat-parallel", type=int, default=2)
    args = parser.parse_args()
    if args.load == "flat" and not (args.flat_part and args.instances and args.top_netlist and args.part_netlist
                                    and args.top_spef and args.part_spef and args.flat_corner and args.time_once):
        parser.error("a flat load needs --flat-part, --instances, the netlists, parasitics, corners and --time-once")

    try:
        generate(args)
    except (HandoffError, OSError, ValueError) as error:
        sys.exit(f"handoff_liberty: {error}")


if __name__ == "__main__":
    main()
