#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_views.py
# Liberty views against the flat netlists at the ports
# ------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys
import textwrap

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff import (HandoffError, check_wires, pairs, read_lines, read_result, require,  # noqa: E402
                     run_sessions, shown)
from handoff_sdc import commands  # noqa: E402

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)
NUMBER = re.compile(r"[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?")

# The second condition, where no correction was measured
LOAD_FACTOR = 2.0
TRANSITION_FACTOR = 2.0
CONDITIONS = ("hand-off", "doubled")

# The corrections report lists slacks to 0.1 ps.
REPORT_TOLERANCE = 0.0005


def wrapper(netlist, level, path):
    """A module that holds the level's Liberty cell alone, with the level's ports."""
    require([netlist])
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(rf"\bmodule\s+{re.escape(level)}\s*\((.*?)\bendmodule\b", text, re.S)
    if not found:
        raise HandoffError(f"{netlist} holds no module {level}")
    declarations = []
    for direction, width, names in DECLARATION.findall(found.group(1)):
        for name in names.split(","):
            declarations.append((direction, width.strip(), name.strip()))
    if not declarations:
        raise HandoffError(f"{netlist}: no port of {level} found")
    names = [name for _, _, name in declarations]
    lines = [f"module {level}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {level} model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ------------------------------------------------------------------ second condition

def read_transitions(path):
    """{port: {edge: ns}} of the data inputs of a reference session."""
    lines = read_lines(path)
    if not lines or lines[-1] != "end":
        raise HandoffError(f"{path}: unfinished result")
    transitions = {}
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] != "transition" or len(fields) != 4:
            raise HandoffError(f"{path}: unparsed line '{line}'")
        transitions[fields[1]] = {"rise": float(fields[2]), "fall": float(fields[3])}
        for edge, value in transitions[fields[1]].items():
            if not 0.0 < value < 10.0:
                raise HandoffError(f"{path}: {edge} transition {value:g} ns at {fields[1]}")
    if not transitions:
        raise HandoffError(f"{path}: no input transition")
    return transitions


def clock_drives(text, source):
    """(start, end, command) of each set_driving_cell of an SDC, the command narrowed to the clock inputs."""
    found = commands(text)
    clocks = []
    for kind, _, _, words in found:
        if kind == "command" and words[0] == "create_clock":
            ports = re.fullmatch(r"\[get_ports \{?([^{}\[\]]+)\}?\]", words[-1])
            if not ports:
                raise HandoffError(f"{source}: cannot read the source of '{' '.join(words)}'")
            clocks += ports.group(1).split()
    if not clocks:
        raise HandoffError(f"{source} creates no clock")
    drives = []
    for kind, start, end, words in found:
        if kind == "command" and words[0] == "set_driving_cell":
            if words[-1] != "[all_inputs]":
                raise HandoffError(f"{source}: '{' '.join(words)}' does not drive [all_inputs]")
            drives.append((start, end, " ".join(words[:-1] + ["[get_ports {" + " ".join(clocks) + "}]"])))
    if not drives:
        raise HandoffError(f"{source} sets no driving cell")
    return drives


def doubled_sdc(source, transitions, path):
    """The hand-off SDC with its output loads doubled and each data input at a set transition."""
    text = "\n".join(read_lines(source)) + "\n"

    # The driving cell would override set_input_transition, so it stays on
    # the clock inputs alone.
    edits = clock_drives(text, source)
    for kind, start, end, words in commands(text):
        if kind != "command" or words[0] != "set_load":
            continue
        values = [index for index, word in enumerate(words) if NUMBER.fullmatch(word)]
        if len(values) != 1:
            raise HandoffError(f"{source}: cannot read the load of '{' '.join(words)}'")
        replaced = list(words)
        replaced[values[0]] = f"{float(words[values[0]]) * LOAD_FACTOR:.4f}"
        edits.append((start, end, " ".join(replaced)))
    if not any(command.startswith("set_load ") for _, _, command in edits):
        raise HandoffError(f"{source} sets no output load")
    pieces = []
    last = 0
    for start, end, command in sorted(edits):
        pieces += [text[last:start], command]
        last = end
    pieces.append(text[last:])

    lines = ["", "# " + "=" * 66 + " second condition", "",
             f"# Written by scripts/compare_views.py from {os.path.basename(source)}, with the output",
             f"# loads above at {LOAD_FACTOR:g} times that file's and its driving cell on the clock inputs alone.",
             f"# Every data input takes {TRANSITION_FACTOR:g} times the transition that the driving cell gave",
             "# there in the flat reference at the hand-off condition."]
    for port, edges in sorted(transitions.items()):
        for edge, value in sorted(edges.items()):
            lines.append(f"set_input_transition -{edge} {value * TRANSITION_FACTOR:.4f} [get_ports {{{port}}}]")
    with open(path, "w") as handle:
        handle.write("".join(pieces) + "\n".join(lines) + "\n")
    return [command for _, _, command in edits if command.startswith("set_load ")]


# ------------------------------------------------------------------ results

def group_rows(level, place, model_path, flat_path, untimed, wires=None):
    """Per port group: ports, model and flat slack and every port's difference, or None where untimed."""
    model_pins = {}
    flat_pins = {}
    _, _, model = read_result(model_path, model_pins)
    _, _, flat = read_result(flat_path, flat_pins)
    if wires is not None:
        check_wires(flat_pins["wires"], *wires)
    if set(model) != set(flat):
        raise HandoffError(f"{model_path} and {flat_path} list different port groups")
    rows = []
    for key in sorted(model):
        ports, model_slack = model[key]
        flat_ports, flat_slack = flat[key]
        if ports != flat_ports:
            raise HandoffError(f"{level}: group {key[0]} holds {ports} ports in the view, {flat_ports} flat")
        if ":".join((level,) + key) in untimed and flat_slack is None:
            rows.append((key, ports, model_slack, None, None))
            continue
        if model_slack is None or flat_slack is None:
            side = model_path if model_slack is None else flat_path
            raise HandoffError(f"{level}: group {' '.join(key)} cannot be timed at {place} ({side})")
        differences = []
        for pin_key, flat_value in sorted(flat_pins["pins"].items()):
            if pin_key[:3] != key or flat_value is None:
                continue
            model_value = model_pins["pins"].get(pin_key)
            if model_value is None:
                raise HandoffError(f"{level}: {model_path} has no {key[2]} path at {pin_key[3]}, the flat netlist has")
            differences.append((model_value - flat_value, pin_key[3], model_value, flat_value))
        if not differences:
            raise HandoffError(f"{level}: no port of group {' '.join(key)} is timed at {place} ({flat_path})")
        rows.append((key, ports, model_slack, flat_slack, differences))
    return rows, model_pins["pins"]


def read_corrections(path):
    """{(mode, role, direction, port, check): least raw slack} from a corrections report."""
    raw = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 11 or fields[2] not in ("in", "out"):
            continue
        key = (fields[0], fields[1], fields[2], fields[3], fields[5])
        raw[key] = min(raw.get(key, float("inf")), float(fields[7]))
    if not raw:
        raise HandoffError(f"{path} lists no corrected arc")
    return raw


def check_raw(report, raw_path, mode, role, pins):
    """The raw view must be the one whose slacks the corrections report lists."""
    compared = 0
    for (_, direction, check, port), slack in pins.items():
        listed = report.get((mode, role, direction, port, check))
        if slack is None or listed is None:
            continue
        if abs(slack - listed) > REPORT_TOLERANCE:
            raise HandoffError(f"{shown(raw_path)} gives {slack:.4f} ns of {check} slack at {port}, the corrections "
                               f"report {listed:.4f} ns, so it is not the view that was corrected")
        compared += 1
    if not compared:
        raise HandoffError(f"no port of {shown(raw_path)} is listed in the corrections report")
    return compared


# ------------------------------------------------------------------ main

def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty views with the flat netlists at the ports.")
    parser.add_argument("--handoff", required=True, help="folder with one hand-off folder a level")
    parser.add_argument("--raw", required=True, help="folder with the raw views (LEVEL_MODE_CORNER_raw.lib)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--levels", nargs="+", help="the levels to compare, both by default")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--roles", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="ROLE=NAME")
    parser.add_argument("--stdcell", action="append", required=True, metavar="ROLE=LIBERTY")
    parser.add_argument("--flat-liberty", action="append", required=True, metavar="ROLE=FILES")
    parser.add_argument("--part-liberty", action="append", required=True, metavar="ROLE=FILES")
    parser.add_argument("--top-spef", action="append", required=True, metavar="ROLE=SPEF")
    parser.add_argument("--part-spef", action="append", required=True, metavar="ROLE=SPEF")
    parser.add_argument("--top-groups", action="append", required=True, metavar="MODE=GROUPS")
    parser.add_argument("--part-groups", action="append", required=True, metavar="MODE=GROUPS")
    parser.add_argument("--time-once", required=True, help="SDC read after the hand-off SDC in a flat load")
    parser.add_argument("--untimed", action="append", default=[], metavar="LEVEL:GROUP:DIR:CHECK",
                        help="a check that the SDC leaves untimed, which must then be untimed on both sides")
    parser.add_argument("--limit-ps", type=float, default=5.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--out", required=True)
    parser.add_argument("--raw-out", required=True)
    args = parser.parse_args()

    try:
        misses = compare(args)
    except (HandoffError, OSError, ValueError) as error:
        sys.exit(f"compare_views: {error}")
    if misses:
        sys.exit(f"compare_views: a view is more than {args.limit_ps:g} ps optimistic in "
                 f"{misses} {'row' if misses == 1 else 'rows'}")


def compare(args):
    os.makedirs(args.work, exist_ok=True)
    levels = args.levels or [args.top, args.part]
    for level in levels:
        if level not in (args.top, args.part):
            raise HandoffError(f"level {level} is neither {args.top} nor {args.part}")
    corner = pairs(args.corner, "corner")
    stdcell = pairs(args.stdcell, "stdcell")
    flat_liberty = pairs(args.flat_liberty, "flat Liberty")
    part_liberty = pairs(args.part_liberty, "partition Liberty")
    top_spef = pairs(args.top_spef, "top parasitics")
    part_spef = pairs(args.part_spef, "partition parasitics")
    groups = {args.top: pairs(args.top_groups, "top groups"), args.part: pairs(args.part_groups, "partition groups")}
    for level in levels:
        for mode in args.modes:
            if mode not in groups[level]:
                raise HandoffError(f"no port groups given for {level} in {mode}")
    for role in args.roles:
        for table, what in ((corner, "corner"), (stdcell, "stdcell"), (flat_liberty, "flat Liberty"),
                            (part_liberty, "partition Liberty"), (top_spef, "top parasitics"),
                            (part_spef, "partition parasitics")):
            if role not in table:
                raise HandoffError(f"no {what} given for the {role} corner")
    time_once = os.path.abspath(args.time_once)
    instances = args.instances.split()

    manifests = [os.path.join(args.handoff, level, "MANIFEST.csv") for level in levels]
    require(manifests)
    with open(manifests[0]) as handle:
        first = next(csv.DictReader(handle), None)
    if first is None:
        raise HandoffError(f"{manifests[0]} lists no file")
    origin = f"commit {first['commit']}, run {first['run']}"
    reports = {}
    for level in levels:
        path = os.path.join(args.handoff, level, f"{level}_liberty_corrections.txt")
        require([path])
        reports[level] = read_corrections(path)

    models = {level: wrapper(netlist, level, os.path.join(args.work, f"{level}_model.v"))
              for level, netlist in ((args.top, args.top_netlist), (args.part, args.part_netlist)) if level in levels}

    def view(level, name):
        return os.path.join(args.handoff, level, name)

    def job(name, env, queue):
        stem = os.path.join(args.work, name)
        env = {key: str(value) for key, value in env.items()}
        env.update({"HANDOFF_RESULT": stem + ".txt", "HANDOFF_THREADS": str(args.threads), "HANDOFF_PINS": "1"})
        queue.append((stem, env))
        return env["HANDOFF_RESULT"]

    def reference(level, role, mode, sdc):
        common = {"HANDOFF_CORNER": role, "HANDOFF_MODE": mode, "HANDOFF_GROUPS": groups[level][mode]}
        if level == args.top:
            require([top_spef[role], part_spef[role]] + flat_liberty[role].split())
            return {**common, "HANDOFF_LOAD": "flat", "HANDOFF_WIRES": args.instances,
                    "FLAT_TOP": args.top, "FLAT_PART": args.part, "FLAT_INSTANCES": args.instances,
                    "FLAT_MODE": mode, "FLAT_ROLE": role, "FLAT_CORNER": corner[role],
                    "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_PART_NETLIST": args.part_netlist,
                    "FLAT_TOP_SPEF": top_spef[role], "FLAT_PART_SPEF": part_spef[role],
                    "FLAT_LIBERTY": flat_liberty[role], "FLAT_SDC": f"{sdc} {time_once}",
                    "FLAT_THREADS": args.threads}
        require([part_spef[role]] + part_liberty[role].split())
        return {**common, "HANDOFF_LOAD": "level", "HANDOFF_TOP": args.part,
                "HANDOFF_NETLIST": args.part_netlist, "HANDOFF_LIBERTY": part_liberty[role],
                "HANDOFF_SPEF": part_spef[role], "HANDOFF_SDC": sdc}

    def model(level, role, mode, liberty, sdc):
        require([stdcell[role], liberty])
        return {"HANDOFF_CORNER": role, "HANDOFF_MODE": mode, "HANDOFF_GROUPS": groups[level][mode],
                "HANDOFF_LOAD": "level", "HANDOFF_TOP": f"{level}_model", "HANDOFF_NETLIST": models[level],
                "HANDOFF_LIBERTY": f"{stdcell[role]} {liberty}", "HANDOFF_SPEF": "", "HANDOFF_SDC": sdc}

    # The second condition's SDC needs the transitions that the hand-off
    # condition measures, so the flat references at the hand-off condition
    # run first.
    first_stage = []
    second_stage = []
    models_stage = []
    compared = []
    for level in levels:
        for role in args.roles:
            for mode in args.modes:
                sdc = view(level, f"{level}_{mode}.sdc")
                require([sdc])
                stem = f"{level}_{role}_{mode}"
                entry = {"level": level, "role": role, "mode": mode, "sdc": sdc, "results": {},
                         "transitions": os.path.join(args.work, stem + "_transitions.txt"),
                         "doubled_sdc": os.path.join(args.work, stem + "_doubled.sdc"),
                         "raw_view": os.path.join(args.raw, f"{level}_{mode}_{role}_raw.lib")}
                if os.path.exists(entry["transitions"]):
                    os.remove(entry["transitions"])
                corrected = view(level, f"{level}_{mode}_{role}.lib")
                results = entry["results"]
                results[("hand-off", "flat")] = job(stem + "_flat", {
                    **reference(level, role, mode, sdc), "HANDOFF_TRANSITIONS": entry["transitions"]}, first_stage)
                results[("doubled", "flat")] = job(stem + "_doubled_flat",
                                                   reference(level, role, mode, entry["doubled_sdc"]), second_stage)
                results[("hand-off", "model")] = job(stem + "_model", model(level, role, mode, corrected, sdc),
                                                     models_stage)
                results[("doubled", "model")] = job(stem + "_doubled_model",
                                                    model(level, role, mode, corrected, entry["doubled_sdc"]),
                                                    models_stage)
                results[("raw", "model")] = job(stem + "_raw", model(level, role, mode, entry["raw_view"], sdc),
                                                models_stage)
                compared.append(entry)

    missing = [f"{role}/{mode}" for role in args.roles for mode in args.modes
               if not any((entry["role"], entry["mode"]) == (role, mode) for entry in compared)]
    if missing:
        raise HandoffError("no comparison at " + ", ".join(missing))

    run_sessions(first_stage, args.parallel)
    for entry in compared:
        if entry["level"] == args.top:
            details = {}
            read_result(entry["results"][("hand-off", "flat")], details)
            check_wires(details["wires"], instances, part_spef[entry["role"]])
        entry["measured"] = read_transitions(entry["transitions"])
        entry["loads"] = doubled_sdc(entry["sdc"], entry["measured"], entry["doubled_sdc"])
    run_sessions(second_stage + models_stage, args.parallel)

    limit = args.limit_ps / 1000.0
    misses = 0
    failing_pins = []
    raw_rows = []
    checked = 0
    lines = ["Liberty views against the flat netlists", "=" * 39, "",
             f"Views of {shown(args.handoff)} ({origin}).",
             f"Each Liberty view is timed as one cell with its level's hand-off SDC of the same mode. {args.top}",
             "is compared with the flat top, its netlist and the partitions' netlists with their",
             "parasitics as scripts/flat_timing.tcl loads them, with scripts/time_once.sdc read",
             f"after the SDC; {args.part} with its own final",
             "netlist and parasitics, under the same SDC. Slacks are the worst of each port group",
             "in ns, and the difference is model minus flat. The last column is the largest",
             "difference at a single port of the group. A view fails where a difference exceeds",
             f"{args.limit_ps:g} ps, that is, where it is optimistic. A group must be timed on both",
             "sides unless the SDC leaves it untimed, and every partition of the flat top must",
             "carry the wire capacitance of its parasitics file once.", "",
             "Both sides are timed at two conditions. The hand-off condition is the SDC as",
             "delivered, at which the corrections were measured. The doubled condition gives every",
             f"output {LOAD_FACTOR:g} times the SDC's load, and every data input a set_input_transition of",
             f"{TRANSITION_FACTOR:g} times the transition that the SDC's driving cell gave at that input in the",
             "flat reference at the hand-off condition, of the same corner and mode, for each edge.",
             "The clock inputs keep the SDC's driving cell. The table gives the range of the",
             "measured transitions (ns) and the input with the slowest.", "",
             f"{'level':8s} {'corner':6s} {'mode':5s} {'least':>7s} {'most':>7s} {'slowest at':14s}  output load"]
    for entry in compared:
        measured = [(value, port) for port, edges in entry["measured"].items() for value in edges.values()]
        lines.append(f"{entry['level']:8s} {entry['role']:6s} {entry['mode']:5s} {min(measured)[0]:7.4f} "
                     f"{max(measured)[0]:7.4f} {max(measured)[1]:14s}  {'; '.join(entry['loads'])}")
    lines.append("")

    for level in levels:
        lines += [level, "-" * len(level), "",
                  f"{'condition':9s} {'corner':6s} {'mode':5s} {'group':8s} {'dir':3s} {'check':5s} {'ports':>5s} "
                  f"{'model':>9s} {'flat':>9s} {'difference':>10s} {'worst port':>10s}  verdict"]
        for condition in CONDITIONS:
            for entry in compared:
                if entry["level"] != level:
                    continue
                role, mode, results = entry["role"], entry["mode"], entry["results"]
                wires = (instances, part_spef[role]) if level == args.top else None
                rows, _ = group_rows(level, f"{role} in {mode}, {condition} condition", results[(condition, "model")],
                                     results[(condition, "flat")], args.untimed, wires)
                for key, ports, model_slack, flat_slack, differences in rows:
                    head = f"{condition:9s} {role:6s} {mode:5s} {key[0]:8s} {key[1]:3s} {key[2]:5s} {ports:5d} "
                    if differences is None:
                        shown_model = "untimed" if model_slack is None else f"{model_slack:.3f}"
                        lines.append(head + f"{shown_model:>9s} {'untimed':>9s}{'':22s}  PASS")
                        continue
                    worst = max(difference for difference, _, _, _ in differences)
                    for difference, port, model_value, flat_value in differences:
                        if difference > limit:
                            failing_pins.append((difference, f"{level} {condition} {role} {mode} {port} {key[2]}: "
                                                 f"model {model_value:.3f}, flat {flat_value:.3f}, "
                                                 f"{difference * 1000:.1f} ps optimistic"))
                    difference = model_slack - flat_slack
                    verdict = "PASS" if difference <= limit and worst <= limit else "FAIL"
                    misses += verdict == "FAIL"
                    shown_values = [round(value, 3) + 0.0 for value in (model_slack, flat_slack, difference, worst)]
                    lines.append(head + "{:9.3f} {:9.3f} {:10.3f} {:10.3f}  ".format(*shown_values) + verdict)
        lines.append("")

        for entry in compared:
            if entry["level"] != level:
                continue
            role, mode, results = entry["role"], entry["mode"], entry["results"]
            rows, raw_pins = group_rows(level, f"{role} in {mode}, raw view", results[("raw", "model")],
                                        results[("hand-off", "flat")], args.untimed)
            checked += check_raw(reports[level], entry["raw_view"], mode, role, raw_pins)
            for key, ports, model_slack, flat_slack, differences in rows:
                if differences is not None:
                    raw_rows.append((level, role, mode, key, ports, model_slack, flat_slack, max(differences)))

    if failing_pins:
        failing_pins.sort(key=lambda item: -item[0])
        lines += [f"Ports where a view is optimistic ({len(failing_pins)}, the 20 most optimistic):", ""]
        lines += [f"  {line}" for _, line in failing_pins[:20]] + [""]
    rows = sum(1 for line in lines if line.endswith(("  PASS", "  FAIL")))
    lines.append(f"compare_views: {'PASS' if not misses else f'FAIL, {misses} of {rows} rows optimistic'}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"compare_views: wrote {shown(args.out)}")

    write_raw(args, levels, origin, raw_rows, checked)
    return misses


def write_raw(args, levels, origin, raw_rows, checked):
    title = "Raw Liberty views against the flat netlists"
    lines = [title, "=" * len(title), ""]
    lines += textwrap.wrap(
        f"Raw views of {shown(args.handoff)} ({origin}), as write_timing_model wrote them before correction, "
        f"from {shown(args.raw)}. Each is timed as one cell under its level's hand-off SDC as delivered and "
        "compared with the same flat reference as the corrected views. The raw slacks of every listed port agree "
        f"with the level's corrections report within {REPORT_TOLERANCE * 1000:g} ps ({checked} port checks). "
        "Optimism is the raw view's slack less the flat slack at the worst port of the group, in ps. A negative "
        "figure is pessimism.", 88)
    lines.append("")
    for level in levels:
        lines += [level, "-" * len(level), "",
                  f"{'corner':6s} {'mode':5s} {'group':8s} {'dir':3s} {'check':5s} {'ports':>5s} "
                  f"{'raw':>9s} {'flat':>9s} {'optimism':>9s}  worst port"]
        for owner, role, mode, key, ports, model_slack, flat_slack, worst in raw_rows:
            if owner == level:
                lines.append(f"{role:6s} {mode:5s} {key[0]:8s} {key[1]:3s} {key[2]:5s} {ports:5d} "
                             f"{model_slack:9.3f} {flat_slack:9.3f} {worst[0] * 1000 + 0.0:9.1f}  {worst[1]}")
        lines.append("")

    columns = [(role, mode) for role in args.roles for mode in args.modes]
    heads = " ".join(f"{role + ' ' + mode:>10s}" for role, mode in columns)
    lines += ["Largest optimism of each group before correction, both directions (ps)", "",
              f"{'level':8s} {'group':8s} {'check':5s} {heads}"]
    for level in levels:
        names = sorted({key[0] for owner, _, _, key, _, _, _, _ in raw_rows if owner == level})
        for name in names:
            for check in ("setup", "hold"):
                cells = []
                for role, mode in columns:
                    found = [worst[0] for owner, row_role, row_mode, key, _, _, _, worst in raw_rows
                             if (owner, row_role, row_mode, key[0], key[2]) == (level, role, mode, name, check)]
                    cells.append(f"{max(found) * 1000 + 0.0:10.1f}" if found else f"{'-':>10s}")
                lines.append(f"{level:8s} {name:8s} {check:5s} " + " ".join(cells))
    text = "\n".join(lines) + "\n"
    with open(args.raw_out, "w") as handle:
        handle.write(text)
    print(f"compare_views: wrote {shown(args.raw_out)}")


if __name__ == "__main__":
    main()
