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

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from handoff import HandoffError, check_wires, pairs, read_result, require, run_sessions, shown  # noqa: E402

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\]\s*)?([^;]+);", re.M)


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


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty views with the flat netlists at the ports.")
    parser.add_argument("--handoff", required=True, help="folder with one hand-off folder a level")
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

    models = {level: wrapper(netlist, level, os.path.join(args.work, f"{level}_model.v"))
              for level, netlist in ((args.top, args.top_netlist), (args.part, args.part_netlist)) if level in levels}

    jobs = []
    flat_jobs = []
    compared = []

    def view(level, name):
        return os.path.join(args.handoff, level, name)

    def job(name, env, queue):
        stem = os.path.join(args.work, name)
        env = {key: str(value) for key, value in env.items()}
        env.update({"HANDOFF_RESULT": stem + ".txt", "HANDOFF_THREADS": str(args.threads), "HANDOFF_PINS": "1"})
        queue.append((stem, env))
        return env["HANDOFF_RESULT"]

    for level in levels:
        for role in args.roles:
            for mode in args.modes:
                sdc = view(level, f"{level}_{mode}.sdc")
                model_liberty = f"{stdcell[role]} {view(level, f'{level}_{mode}_{role}.lib')}"
                common = {"HANDOFF_CORNER": role, "HANDOFF_MODE": mode, "HANDOFF_GROUPS": groups[level][mode]}
                model = job(f"{level}_{role}_{mode}_model", {
                    **common, "HANDOFF_LOAD": "level", "HANDOFF_TOP": f"{level}_model",
                    "HANDOFF_NETLIST": models[level], "HANDOFF_LIBERTY": model_liberty, "HANDOFF_SPEF": "",
                    "HANDOFF_SDC": sdc}, jobs)
                if level == args.top:
                    require([sdc, top_spef[role], part_spef[role]] + model_liberty.split() + flat_liberty[role].split())
                    flat = job(f"{level}_{role}_{mode}_flat", {
                        **common, "HANDOFF_LOAD": "flat", "HANDOFF_WIRES": args.instances,
                        "FLAT_TOP": args.top, "FLAT_PART": args.part, "FLAT_INSTANCES": args.instances,
                        "FLAT_MODE": mode, "FLAT_ROLE": role, "FLAT_CORNER": corner[role],
                        "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_PART_NETLIST": args.part_netlist,
                        "FLAT_TOP_SPEF": top_spef[role], "FLAT_PART_SPEF": part_spef[role],
                        "FLAT_LIBERTY": flat_liberty[role], "FLAT_SDC": f"{sdc} {time_once}",
                        "FLAT_THREADS": args.threads}, flat_jobs)
                else:
                    require([sdc, part_spef[role]] + model_liberty.split() + part_liberty[role].split())
                    flat = job(f"{level}_{role}_{mode}_flat", {
                        **common, "HANDOFF_LOAD": "level", "HANDOFF_TOP": args.part,
                        "HANDOFF_NETLIST": args.part_netlist, "HANDOFF_LIBERTY": part_liberty[role],
                        "HANDOFF_SPEF": part_spef[role], "HANDOFF_SDC": sdc}, jobs)
                compared.append((level, role, mode, model, flat))

    run_sessions(flat_jobs, args.parallel)
    run_sessions(jobs, args.parallel)

    limit = args.limit_ps / 1000.0
    misses = 0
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
             "carry the wire capacitance of its parasitics file once.", ""]
    failing_pins = []
    for level in levels:
        lines += [level, "-" * len(level), "",
                  f"{'corner':6s} {'mode':5s} {'group':8s} {'dir':3s} {'check':5s} {'ports':>5s} "
                  f"{'model':>9s} {'flat':>9s} {'difference':>10s} {'worst port':>10s}  verdict"]
        for owner, role, mode, model_path, flat_path in compared:
            if owner != level:
                continue
            model_pins = {}
            flat_pins = {}
            _, _, model = read_result(model_path, model_pins)
            _, _, flat = read_result(flat_path, flat_pins)
            if level == args.top:
                check_wires(flat_pins["wires"], instances, part_spef[role])
            if set(model) != set(flat):
                raise HandoffError(f"{model_path} and {flat_path} list different port groups")
            for key in sorted(model):
                ports, model_slack = model[key]
                flat_ports, flat_slack = flat[key]
                if ports != flat_ports:
                    raise HandoffError(f"{level}: group {key[0]} holds {ports} ports in the view, {flat_ports} flat")
                if ":".join((level,) + key) in args.untimed and flat_slack is None:
                    shown_model = "untimed" if model_slack is None else f"{model_slack:.3f}"
                    lines.append(f"{role:6s} {mode:5s} {key[0]:8s} {key[1]:3s} {key[2]:5s} {ports:5d} "
                                 f"{shown_model:>9s} {'untimed':>9s}{'':22s}  PASS")
                    continue
                if model_slack is None or flat_slack is None:
                    side = model_path if model_slack is None else flat_path
                    raise HandoffError(f"{level}: group {' '.join(key)} cannot be timed at {role} in {mode} ({side})")
                worst = None
                for pin_key, flat_value in sorted(flat_pins["pins"].items()):
                    if pin_key[:3] != key or flat_value is None:
                        continue
                    model_value = model_pins["pins"].get(pin_key)
                    if model_value is None:
                        raise HandoffError(f"{level}: the view has no {key[2]} path at {pin_key[3]} "
                                           f"at {role} in {mode}, the flat netlist has")
                    difference = model_value - flat_value
                    worst = difference if worst is None else max(worst, difference)
                    if difference > limit:
                        failing_pins.append(f"{level} {role} {mode} {pin_key[3]} {key[2]}: model {model_value:.3f}, "
                                            f"flat {flat_value:.3f}, {difference * 1000:.1f} ps optimistic")
                if worst is None:
                    raise HandoffError(f"{level}: no port of group {' '.join(key)} is timed at {role} in {mode}")
                difference = model_slack - flat_slack
                verdict = "PASS" if difference <= limit and worst <= limit else "FAIL"
                misses += verdict == "FAIL"
                shown_values = [round(value, 3) + 0.0 for value in (model_slack, flat_slack, difference, worst)]
                lines.append(f"{role:6s} {mode:5s} {key[0]:8s} {key[1]:3s} {key[2]:5s} {ports:5d} "
                             "{:9.3f} {:9.3f} {:10.3f} {:10.3f}  ".format(*shown_values) + verdict)
        lines.append("")
    if failing_pins:
        lines += [f"Ports where a view is optimistic ({len(failing_pins)}, the first 20):", ""]
        lines += [f"  {line}" for line in failing_pins[:20]] + [""]
    missing = [f"{role}/{mode}" for role in args.roles for mode in args.modes
               if not any(entry[1:3] == (role, mode) for entry in compared)]
    if missing:
        raise HandoffError("no comparison at " + ", ".join(missing))
    rows = sum(1 for line in lines if line.endswith(("  PASS", "  FAIL")))
    lines.append(f"compare_views: {'PASS' if not misses else f'FAIL, {misses} of {rows} rows optimistic'}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"compare_views: wrote {shown(args.out)}")
    return misses


if __name__ == "__main__":
    main()
