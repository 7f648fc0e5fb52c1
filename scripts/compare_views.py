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
from handoff import HandoffError, pairs, read_result, require, run_sessions, shown  # noqa: E402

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
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--roles", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, metavar="ROLE=NAME")
    parser.add_argument("--stdcell", action="append", required=True, metavar="ROLE=LIBERTY")
    parser.add_argument("--flat-liberty", action="append", required=True, metavar="ROLE=FILES")
    parser.add_argument("--part-liberty", action="append", required=True, metavar="ROLE=FILES")
    parser.add_argument("--top-spef", action="append", required=True, metavar="ROLE=SPEF")
    parser.add_argument("--part-spef", action="append", required=True, metavar="ROLE=SPEF")
    parser.add_argument("--top-groups", action="append", required=True, metavar="MODE=GROUPS")
    parser.add_argument("--part-groups", action="append", required=True, metavar="MODE=GROUPS")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        compare(args)
    except (HandoffError, OSError, ValueError) as error:
        sys.exit(f"compare_views: {error}")


def compare(args):
    os.makedirs(args.work, exist_ok=True)
    corner = pairs(args.corner, "corner")
    stdcell = pairs(args.stdcell, "stdcell")
    flat_liberty = pairs(args.flat_liberty, "flat Liberty")
    part_liberty = pairs(args.part_liberty, "partition Liberty")
    top_spef = pairs(args.top_spef, "top parasitics")
    part_spef = pairs(args.part_spef, "partition parasitics")
    top_groups = pairs(args.top_groups, "top groups")
    part_groups = pairs(args.part_groups, "partition groups")

    manifests = [os.path.join(args.handoff, level, "MANIFEST.csv") for level in (args.top, args.part)]
    require(manifests)
    with open(manifests[0]) as handle:
        first = next(csv.DictReader(handle), None)
    if first is None:
        raise HandoffError(f"{manifests[0]} lists no file")
    origin = f"commit {first['commit']}, run {first['run']}"

    models = {level: wrapper(netlist, level, os.path.join(args.work, f"{level}_model.v"))
              for level, netlist in ((args.top, args.top_netlist), (args.part, args.part_netlist))}

    jobs = []
    pairs_of = []

    def view(level, name):
        return os.path.join(args.handoff, level, name)

    def job(name, env):
        stem = os.path.join(args.work, name)
        env = {key: str(value) for key, value in env.items()}
        env["HANDOFF_RESULT"] = stem + ".txt"
        env["HANDOFF_THREADS"] = str(args.threads)
        jobs.append((stem, env))
        return env["HANDOFF_RESULT"]

    for role in args.roles:
        for mode, groups in top_groups.items():
            sdc = view(args.top, f"{args.top}_{mode}.sdc")
            model_liberty = f"{stdcell[role]} {view(args.top, f'{args.top}_{role}.lib')}"
            require([sdc, top_spef[role], part_spef[role]] + model_liberty.split() + flat_liberty[role].split())
            model = job(f"{args.top}_{role}_{mode}_model", {
                "HANDOFF_LOAD": "level", "HANDOFF_TOP": f"{args.top}_model", "HANDOFF_NETLIST": models[args.top],
                "HANDOFF_LIBERTY": model_liberty, "HANDOFF_SPEF": "", "HANDOFF_SDC": sdc,
                "HANDOFF_CORNER": role, "HANDOFF_MODE": mode, "HANDOFF_GROUPS": groups})
            flat = job(f"{args.top}_{role}_{mode}_flat", {
                "HANDOFF_LOAD": "flat", "HANDOFF_CORNER": role, "HANDOFF_MODE": mode, "HANDOFF_GROUPS": groups,
                "FLAT_TOP": args.top, "FLAT_PART": args.part, "FLAT_INSTANCES": args.instances,
                "FLAT_MODE": mode, "FLAT_ROLE": role, "FLAT_CORNER": corner[role],
                "FLAT_TOP_NETLIST": args.top_netlist, "FLAT_PART_NETLIST": args.part_netlist,
                "FLAT_TOP_SPEF": top_spef[role], "FLAT_PART_SPEF": part_spef[role],
                "FLAT_LIBERTY": flat_liberty[role], "FLAT_SDC": sdc})
            pairs_of.append((args.top, role, mode, model, flat))
        for mode, groups in part_groups.items():
            sdc = view(args.part, f"{args.part}_{mode}.sdc")
            model_liberty = f"{stdcell[role]} {view(args.part, f'{args.part}_{role}.lib')}"
            require([sdc, part_spef[role]] + model_liberty.split() + part_liberty[role].split())
            model = job(f"{args.part}_{role}_{mode}_model", {
                "HANDOFF_LOAD": "level", "HANDOFF_TOP": f"{args.part}_model", "HANDOFF_NETLIST": models[args.part],
                "HANDOFF_LIBERTY": model_liberty, "HANDOFF_SPEF": "", "HANDOFF_SDC": sdc,
                "HANDOFF_CORNER": role, "HANDOFF_MODE": mode, "HANDOFF_GROUPS": groups})
            flat = job(f"{args.part}_{role}_{mode}_flat", {
                "HANDOFF_LOAD": "level", "HANDOFF_TOP": args.part, "HANDOFF_NETLIST": args.part_netlist,
                "HANDOFF_LIBERTY": part_liberty[role], "HANDOFF_SPEF": part_spef[role], "HANDOFF_SDC": sdc,
                "HANDOFF_CORNER": role, "HANDOFF_MODE": mode, "HANDOFF_GROUPS": groups})
            pairs_of.append((args.part, role, mode, model, flat))

    # The flat sessions run on three threads, so one session at a time.
    run_sessions(jobs, 1)

    lines = ["Liberty views against the flat netlists", "=" * 39, "",
             f"Views of {shown(args.handoff)} ({origin}).",
             f"Each Liberty view is timed as one cell with its level's hand-off SDC. {args.top} is",
             f"compared with the flat top, its netlist and the partitions' netlists with their",
             f"parasitics as scripts/flat_timing.tcl loads them; {args.part} with its own final",
             "netlist and parasitics, under the same SDC. Slacks are the worst of each port group",
             "in ns, and the difference is model minus flat.", ""]
    for level in (args.top, args.part):
        lines += [level, "-" * len(level), "",
                  f"{'corner':6s} {'mode':5s} {'group':8s} {'dir':3s} {'check':5s} {'ports':>5s} "
                  f"{'model':>9s} {'flat':>9s} {'difference':>10s}"]
        for owner, role, mode, model_path, flat_path in pairs_of:
            if owner != level:
                continue
            _, _, model = read_result(model_path)
            _, _, flat = read_result(flat_path)
            if set(model) != set(flat):
                raise HandoffError(f"{model_path} and {flat_path} list different port groups")
            for key in sorted(model):
                ports, model_slack = model[key]
                flat_ports, flat_slack = flat[key]
                if model_slack is None or flat_slack is None or ports != flat_ports:
                    side = model_path if model_slack is None else flat_path
                    raise HandoffError(f"no slack for {' '.join(key)} at {role} in {mode} ({side})")
                lines.append(f"{role:6s} {mode:5s} {key[0]:8s} {key[1]:3s} {key[2]:5s} {ports:5d} "
                             f"{model_slack:9.3f} {flat_slack:9.3f} {model_slack - flat_slack:10.3f}")
        lines.append("")
    text = "\n".join(lines)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"compare_views: wrote {shown(args.out)}")


if __name__ == "__main__":
    main()
