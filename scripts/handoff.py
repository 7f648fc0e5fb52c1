#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff.py
# Hand-off views, checks and manifests for chip integration
# ------------------------------------------------------------------

import argparse
import csv
import fnmatch
import functools
import hashlib
import importlib.machinery
import importlib.util
import os
import re
import shutil
import subprocess
import sys
from collections import Counter

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.dont_write_bytecode = True


class HandoffError(Exception):
    pass


def load_script(name, path):
    loader = importlib.machinery.SourceFileLoader(name, path)
    spec = importlib.util.spec_from_loader(name, loader)
    module = importlib.util.module_from_spec(spec)
    loader.exec_module(module)
    return module


def shown(path):
    """A path as the reports print it, from the project's root where it lies below."""
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def require(paths):
    missing = [path for path in dict.fromkeys(paths) if not os.path.isfile(path) or not os.access(path, os.R_OK)]
    if missing:
        raise HandoffError("cannot read " + ", ".join(missing))


def read_lines(path):
    require([path])
    with open(path) as handle:
        return handle.read().splitlines()


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            raise HandoffError(f"{what} '{item}' is not NAME=VALUE")
        name, value = item.split("=", 1)
        found[name] = value
    return found


# ------------------------------------------------------------------ commit

def commit(args):
    def git(*words):
        result = subprocess.run(["git", "-C", args.root, *words], capture_output=True, text=True)
        if result.returncode:
            raise HandoffError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
        return result.stdout

    head = git("rev-parse", "HEAD").strip()
    if not re.fullmatch(r"[0-9a-f]{40}", head):
        raise HandoffError(f"git rev-parse HEAD gave '{head}'")
    dirty = git("status", "--porcelain").strip()
    text = head + ("-dirty" if dirty else "")
    with open(args.out, "w") as handle:
        handle.write(text + "\n")
    print(f"handoff: commit {text}")


def read_commit(path):
    lines = read_lines(path)
    if len(lines) != 1 or not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", lines[0]):
        raise HandoffError(f"{path} holds no commit")
    return lines[0]


# ------------------------------------------------------------------ inputs

def inputs(args):
    require(args.files)
    print(f"handoff: {len(args.files)} inputs found")


# ------------------------------------------------------------------ netlists

def netlist_instances(counter, path, top):
    modules = counter.read_modules([path])
    if top not in modules:
        raise HandoffError(f"{path} holds no module {top}")
    return modules, modules[top]


def match(args):
    """The sign-off netlist, which its parasitics follow, against the hand-off netlist."""
    counter = load_script("count_unapproved", os.path.join(HERE, "count_unapproved"))
    physical = {line.split()[0] for line in read_lines(args.physical) if line.strip()}
    require([args.signoff, args.netlist])
    _, signoff = netlist_instances(counter, args.signoff, args.top)
    _, handoff = netlist_instances(counter, args.netlist, args.top)
    signoff = {(master, name) for master, name in signoff if master not in physical}
    handoff = set(handoff)
    only_signoff = sorted(signoff - handoff)
    only_handoff = sorted(handoff - signoff)
    print(f"{args.top}: {len(handoff)} logical instances in {shown(args.netlist)}, "
          f"{len(signoff)} in {shown(args.signoff)} without physical-only cells")
    if only_signoff or only_handoff:
        for master, name in (only_signoff + only_handoff)[:10]:
            print(f"  differs: {master} {name}")
        raise HandoffError(f"{shown(args.netlist)} and {shown(args.signoff)} differ in "
                           f"{len(only_signoff) + len(only_handoff)} instances, so the final database "
                           "is not the one that was signed off")


# ------------------------------------------------------------------ GDS

def macro_counts(counter, path, top, patterns):
    _, instances = netlist_instances(counter, path, top)
    return Counter(master for master, _ in instances
                   if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns))


def gds(args):
    import klayout.db

    counter = load_script("count_unapproved", os.path.join(HERE, "count_unapproved"))
    require([args.gds, args.netlist] + [item.split("=", 1)[1] for item in args.inner])
    layout = klayout.db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise HandoffError(f"{args.gds}: top cells {tops}, not {args.top} alone")

    def children(name):
        cell = layout.cell(name)
        found = Counter()
        for inst in cell.each_inst():
            found[layout.cell(inst.cell_index).name] += inst.size()
        return found

    def state(name):
        cell = layout.cell(name)
        if cell is None:
            return "MISSING"
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if cell.is_ghost_cell() or (shapes == 0 and cell.child_cells() == 0):
            return "EMPTY"
        return "merged"

    checks = [(args.top, args.netlist, args.top)]
    for item in args.inner:
        cell, netlist = item.split("=", 1)
        checks.append((cell, netlist, cell))

    failures = []
    for cell, netlist, module in checks:
        expected = macro_counts(counter, netlist, module, args.macro)
        if not expected:
            raise HandoffError(f"{netlist}: no macro instance in {module}")
        if layout.cell(cell) is None:
            failures.append(f"cell {cell} is missing")
            continue
        found = children(cell)
        listed = sorted(name for name in found if not name.startswith(("VIA_", "via")))
        print(f"{shown(args.gds)}: {cell} holds {len(found)} child cells, "
              f"{sum(found[name] for name in found if name in expected)} macro instances")
        for name in sorted(expected):
            content = state(name)
            print(f"  {name:36s} netlist {expected[name]:3d}  GDS {found.get(name, 0):3d}  {content}")
            if found.get(name, 0) != expected[name]:
                failures.append(f"{cell} holds {found.get(name, 0)} instances of {name}, the netlist {expected[name]}")
            if content != "merged":
                failures.append(f"{name} is {content.lower()}")
        others = [name for name in listed if name not in expected and not name.startswith("sg13g2_")]
        if others:
            print(f"  other child cells: {' '.join(others)}")
    # A merged block must be the block's own GDS of this hand-off, so its
    # child instances and its own shapes on every layer are compared.
    for item in args.same_as:
        cell, path = item.split("=", 1)
        require([path])
        block = klayout.db.Layout()
        block.read(path)
        if layout.cell(cell) is None or block.cell(cell) is None:
            failures.append(f"no cell {cell} to compare with {shown(path)}")
            continue

        def content(source, name):
            found = Counter()
            for inst in source.cell(name).each_inst():
                found["instances of " + source.cell(inst.cell_index).name] += inst.size()
            for index in source.layer_indexes():
                info = source.get_info(index)
                found[f"shapes on {info.layer}/{info.datatype}"] += source.cell(name).shapes(index).size()
            return Counter({key: value for key, value in found.items() if value})

        merged = content(layout, cell)
        own = content(block, cell)
        differing = sorted(key for key in set(merged) | set(own) if merged[key] != own[key])
        print(f"  {cell} in {shown(args.gds)} against {shown(path)}: "
              f"{len(differing)} of {len(set(merged) | set(own))} figures differ")
        for key in differing[:5]:
            print(f"    {key}: merged {merged[key]}, own {own[key]}")
        if differing:
            failures.append(f"the merged {cell} differs from {shown(path)}")
    if failures:
        raise HandoffError(f"{shown(args.gds)}: " + "; ".join(failures))
    print(f"gds {args.top}: PASS")


def drop_cell(args):
    """A copy of a GDS without one cell and its instances, for the failure test."""
    import klayout.db

    require([args.gds])
    layout = klayout.db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        raise HandoffError(f"{shown(args.gds)} holds no cell {args.cell}")
    cell.prune_cell()
    layout.write(args.out)
    print(f"handoff: {shown(args.out)} has {args.cell} and its instances dropped")


# ------------------------------------------------------------------ timing sessions

def session_jobs(args, sdc_for, measure):
    corners = args.corner
    liberty = pairs(args.liberty, "liberty")
    spef = pairs(args.spef, "spef")
    jobs = []
    for mode in args.modes:
        for corner in corners:
            if corner not in liberty or corner not in spef:
                raise HandoffError(f"no Liberty or parasitics given for the {corner} corner")
            sdc = sdc_for(mode)
            stem = os.path.join(args.work, f"{args.level}_{corner}_{mode}_{args.tag}")
            env = {
                "HANDOFF_LOAD": "level",
                "HANDOFF_TOP": args.level,
                "HANDOFF_CORNER": corner,
                "HANDOFF_MODE": mode,
                "HANDOFF_NETLIST": args.netlist,
                "HANDOFF_LIBERTY": liberty[corner],
                "HANDOFF_SPEF": spef[corner],
                "HANDOFF_SDC": sdc,
                "HANDOFF_GROUPS": args.groups,
                "HANDOFF_RESULT": stem + ".txt",
                "HANDOFF_THREADS": str(args.threads),
                "HANDOFF_MEAN": "1" if measure else "0",
            }
            require([args.netlist, spef[corner], sdc] + liberty[corner].split())
            jobs.append((stem, env))
    return jobs


def run_sessions(jobs, parallel, script="handoff_timing.tcl", result_key="HANDOFF_RESULT"):
    """sta sessions, at most parallel at once; each fails on its exit code or an unfinished result."""
    script = os.path.join(HERE, script)
    waiting = list(jobs)
    running = []
    failed = []
    while waiting or running:
        while waiting and len(running) < parallel:
            stem, env = waiting.pop(0)
            if os.path.exists(env[result_key]):
                os.remove(env[result_key])
            log = open(stem + ".log", "w")
            process = subprocess.Popen(["sta", "-no_init", "-exit", script], env={**os.environ, **env},
                                       stdout=log, stderr=subprocess.STDOUT)
            running.append((process, stem, env, log))
        process, stem, env, log = running.pop(0)
        process.wait()
        log.close()
        result = env[result_key]
        finished = os.path.isfile(result) and read_lines(result)[-1:] == ["end"]
        if process.returncode or not finished:
            with open(stem + ".log") as handle:
                tail = handle.read().splitlines()[-8:]
            print("\n".join(f"  {line}" for line in tail))
            failed.append(stem + ".log")
        else:
            print(f"  session {os.path.basename(stem)}: done")
    if failed:
        raise HandoffError("sta session failed, see " + ", ".join(failed))


def read_result(path, details=None):
    """Clock arrivals and group slacks; with details, a dict, also the port and wire lines."""
    means = {}
    references = {}
    slacks = {}
    pins = {}
    wires = {}
    lines = read_lines(path)
    if not lines or lines[-1] != "end" or not lines[0].startswith("session "):
        raise HandoffError(f"{path}: unfinished result")
    for line in lines[1:-1]:
        fields = line.split()
        if fields[0] == "mean" and len(fields) == 3:
            means[fields[1]] = float(fields[2])
        elif fields[0] == "reference" and len(fields) == 5:
            references[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        elif fields[0] == "slack" and len(fields) == 6:
            group, direction, check, ports, value = fields[1:]
            slacks[(group, direction, check)] = (int(ports), None if value == "none" else float(value))
        elif fields[0] == "pin" and len(fields) == 6:
            group, direction, check, port, value = fields[1:]
            pins[(group, direction, check, port)] = None if value == "none" else float(value)
        elif fields[0] == "wires" and len(fields) == 4:
            wires[fields[1]] = (int(fields[2]), float(fields[3]))
        else:
            raise HandoffError(f"{path}: unparsed line '{line}'")
    if details is not None:
        details["pins"] = pins
        details["wires"] = wires
    return means, references, slacks


@functools.lru_cache(maxsize=None)
def spef_wire_total(path):
    """Total wire capacitance (F) of a parasitics file's nets that are not ports."""
    names = {}
    ports = set()
    section = None
    unit = None
    total = 0.0
    count = 0
    scales = {"PF": 1e-12, "FF": 1e-15}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                if scale not in scales:
                    raise HandoffError(f"{path}: capacitance unit {scale}")
                unit = float(value) * scales[scale]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                if unit is None or len(fields) < 3:
                    raise HandoffError(f"{path}: cannot read '{line.strip()}'")
                if names.get(fields[1], fields[1]) in ports:
                    continue
                total += float(fields[2]) * unit
                count += 1
            elif section == "names" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif section == "ports" and line.strip() and not line.startswith("*"):
                ports.add(line.split()[0].replace("\\", ""))
    if not count:
        raise HandoffError(f"{path}: no net found")
    return count, total


def check_wires(wires, instances, spef):
    """A flat load must carry each partition's wires exactly once."""
    _, expected = spef_wire_total(spef)
    for instance in instances:
        if instance not in wires:
            raise HandoffError(f"no wire capacitance reported for {instance}")
        _, found = wires[instance]
        if abs(found - expected) > 0.001 * expected:
            raise HandoffError(f"{instance} holds {found * 1e12:.3f} pF of wire in the flat load, its parasitics "
                               f"file {expected * 1e12:.3f} pF, so the flat timing is not that of the layout")


def measure(args):
    os.makedirs(args.work, exist_ok=True)
    args.tag = "project"
    run_sessions(session_jobs(args, lambda mode: args.sdc, True), args.parallel)


def check(args):
    """The generated SDC against the project's, port group by port group."""
    os.makedirs(args.work, exist_ok=True)
    args.tag = "handoff"
    generated = pairs(args.generated, "generated SDC")
    for mode in args.modes:
        if mode not in generated:
            raise HandoffError(f"no generated SDC given for mode {mode}")
    jobs = session_jobs(args, lambda mode: generated[mode], False)
    run_sessions(jobs, args.parallel)

    rows = []
    arrivals = []
    misses = 0
    for stem, env in jobs:
        project_path = stem[: -len(args.tag)] + "project.txt"
        means, references, project = read_result(project_path)
        _, _, handoff = read_result(env["HANDOFF_RESULT"])
        for clock, (early, late, pin) in references.items():
            arrivals.append((env["HANDOFF_CORNER"], env["HANDOFF_MODE"], clock, means[clock],
                             (early + late) / 2, early, late, pin))
        if set(project) != set(handoff):
            raise HandoffError(f"{env['HANDOFF_RESULT']} and {project_path} list different port groups")
        for key in sorted(project):
            ports, before = project[key]
            _, after = handoff[key]
            if before is None or after is None:
                raise HandoffError(f"no constrained path for {' '.join(key)} at {env['HANDOFF_CORNER']} "
                                   f"in {env['HANDOFF_MODE']} ({project_path})")
            difference = (after - before) * 1000.0
            verdict = "PASS" if abs(difference) <= args.limit_ps else "FAIL"
            misses += verdict == "FAIL"
            rows.append((env["HANDOFF_CORNER"], env["HANDOFF_MODE"], *key, ports, before, after, difference, verdict))

    lines = [f"Hand-off SDC of {args.level} against {shown(args.sdc)}, worst slack per port group, "
             f"limit {args.limit_ps:g} ps", ""]
    lines.append(f"{'corner':6s} {'mode':5s} {'group':8s} {'dir':3s} {'check':5s} {'ports':>5s} "
                 f"{'project (ns)':>12s} {'hand-off (ns)':>13s} {'diff (ps)':>9s}  verdict")
    for corner, mode, group, direction, check_name, ports, before, after, difference, verdict in rows:
        lines.append(f"{corner:6s} {mode:5s} {group:8s} {direction:3s} {check_name:5s} {ports:5d} "
                     f"{before:12.4f} {after:13.4f} {difference:9.2f}  {verdict}")
    lines += ["", "Clock arrival at the reference register, against the mean over all registers (ns)", "",
              f"{'corner':6s} {'mode':5s} {'clock':8s} {'mean':>8s} {'reference':>9s} {'early':>8s} {'late':>8s}  register"]
    for corner, mode, clock, mean, middle, early, late, pin in arrivals:
        lines.append(f"{corner:6s} {mode:5s} {clock:8s} {mean:8.4f} {middle:9.4f} {early:8.4f} {late:8.4f}  {pin}")
    lines.append("")
    lines.append(f"sdc_check {args.level}: " + ("PASS" if not misses else f"FAIL ({misses} over {args.limit_ps:g} ps)"))
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    if misses:
        raise HandoffError(f"the hand-off SDC of {args.level} differs from {shown(args.sdc)}, see {shown(args.report)}")


def move_arrival(args):
    """A copy of a generated SDC with one table entry moved, for the failure test."""
    lines = read_lines(args.sdc)
    pattern = re.compile(rf"^(\s+{args.corner}\s+\{{.*\b{args.clock}\s+)(-?[0-9.]+)(.*)$")
    moved = 0
    for index, line in enumerate(lines):
        found = pattern.match(line)
        if found:
            value = float(found.group(2)) + args.by
            lines[index] = f"{found.group(1)}{value:.4f}{found.group(3)}"
            moved += 1
    if moved != 1:
        raise HandoffError(f"{args.sdc}: {moved} table entries for {args.clock} at {args.corner}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: {args.out} has {args.clock} at {args.corner} moved by {args.by:+g} ns")


# ------------------------------------------------------------------ approved cells

RULE = """\
The approved list is derived by scripts/approved_cells.py from the Liberty
files of the installed kit listed below. Every cell of the library is
approved except latches other than the clock gate sg13g2_slgcp_1, tristate
drivers, bus holders, delay cells other than the longest (by mean delay at
the slow corner), and combinational cells with more than three inputs.
scripts/count_unapproved walks the netlist through its hierarchy and counts
each leaf instance against that list. A master on the approved list is
approved and one on the removed list is unapproved. A master that matches
a macro pattern ({macros}) is counted apart, and any other
master fails the count.

The clock-tree cells are the approved buffers and inverters of drive 4
and up. scripts/clock_cells.py walks each clock network from its port
through tree cells and the clock gate sg13g2_slgcp_1 to the register,
SRAM and partition clock pins, judging each cell by its Liberty, and
fails on any other cell that it meets there. An antenna diode on a clock
net is counted as a load.
"""


def count_level(script, lists, netlist, top, macros):
    command = [script, "--approved", lists["approved"], "--removed", lists["removed"], "--top", top]
    for pattern in macros:
        command += ["--macro", pattern]
    result = subprocess.run(command + [netlist], capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip()
    found = re.search(rf"^UNAPPROVED {re.escape(top)} (\d+)$", result.stdout, re.M)
    if found is None:
        raise HandoffError(f"count_unapproved printed no count for {top}:\n{output}")
    if result.returncode:
        raise HandoffError(f"count_unapproved failed on {netlist}:\n{output}")
    return int(found.group(1)), output


def master_counts(counter, netlist, top):
    modules, _ = netlist_instances(counter, netlist, top)
    counts = Counter()
    # walk() files each leaf under the name that classify returns, so the
    # master itself gives a count per master.
    counter.walk(modules, top, "", lambda master: master, counts, [], [])
    return counts


def clock_level(lists, netlist, top, clocks, liberty, blocks):
    """The clock-tree cell check on one level: (passed, verdict line, output)."""
    command = [sys.executable, os.path.join(HERE, "clock_cells.py"), "--level", top, "--tree-cells", lists["clock"]]
    for clock in clocks:
        command += ["--clock", clock]
    for path in liberty:
        command += ["--liberty", path]
    for block in blocks:
        command += ["--block", block]
    result = subprocess.run(command + [netlist], capture_output=True, text=True)
    output = (result.stdout + result.stderr).strip().replace(netlist, os.path.basename(netlist))
    found = re.search(rf"^clock_cells {re.escape(top)}: (PASS|FAIL), .*$", result.stdout, re.M)
    if found is None:
        raise HandoffError(f"clock_cells printed no verdict for {top}:\n{output}")
    passed = found.group(1) == "PASS"
    if passed != (result.returncode == 0):
        raise HandoffError(f"clock_cells exited {result.returncode} after '{found.group(0)}'")
    return passed, found.group(0), output


def derive_list(args):
    """The approved list derived again from the installed kit, which must equal the flow's."""
    derived = subprocess.run([sys.executable, os.path.join(HERE, "approved_cells.py"), "--out", args.derive],
                             capture_output=True, text=True)
    if derived.returncode:
        raise HandoffError(f"approved_cells.py failed:\n{derived.stdout}{derived.stderr}")
    lists = {"approved": os.path.join(args.derive, "approved_cells.txt"),
             "removed": os.path.join(args.derive, "dont_use_cells.txt"),
             "clock": os.path.join(args.derive, "clock_tree_cells.txt")}
    for kind, name in (("approved", "approved_cells.txt"), ("removed", "dont_use_cells.txt"),
                       ("clock", "clock_tree_cells.txt")):
        used = os.path.join(args.flow_cells, name)
        if read_lines(used) != read_lines(lists[kind]):
            raise HandoffError(f"{used} differs from the list derived from the installed kit ({lists[kind]})")

    report = read_lines(os.path.join(args.derive, "approved_cells.rpt"))
    sources = [line.strip() for line in report if line.startswith("  /")]
    summary = [line for line in report if re.match(r"^(Cells in the library|Approved cells|Removed cells): ", line)]
    removed = []
    inside = False
    for line in report:
        if re.match(r"^Removed cell\s+reason$", line):
            inside = True
        elif inside and not line.strip():
            break
        elif inside:
            removed.append(line)
    if not sources or len(summary) != 3 or not removed:
        raise HandoffError(f"cannot read {os.path.join(args.derive, 'approved_cells.rpt')}")
    return lists, sources, summary, removed


def cells(args):
    counter = load_script("count_unapproved", os.path.join(HERE, "count_unapproved"))
    script = os.path.join(HERE, "count_unapproved")
    run_commit = read_commit(args.commit_file)
    lists, sources, summary, removed_lines = derive_list(args)
    approved = set(read_lines(lists["approved"]))
    removed = set(read_lines(lists["removed"]))

    def status(master):
        if master in approved:
            return "approved"
        if master in removed:
            return "REMOVED"
        return "macro"

    def head(title, netlists):
        lines = [title, "=" * len(title), "", f"Hand-off run {args.run}, commit {run_commit}.", ""]
        lines += ["Netlists counted, with every instance:"]
        lines += [f"  {os.path.basename(netlist)}, written from {shown(database)}"
                  for netlist, database in netlists]
        lines += ["", "Approved list", "-------------", ""]
        lines += RULE.format(macros=", ".join(args.macro)).splitlines()
        lines += ["", "Liberty files read:"] + [f"  {path}" for path in sources]
        lines += [""] + summary + ["", "Removed cell                reason"] + removed_lines + [""]
        return lines

    levels = {}
    clock_results = {}
    for key, level, netlist, database, physical, clocks, blocks in (
            ("part", args.part, args.part_netlist, args.part_db, args.part_physical, args.part_clocks, []),
            ("top", args.top, args.top_netlist, args.top_db, args.top_physical, args.top_clocks,
             [f"{args.part}={','.join(args.part_clocks)}"])):
        unapproved, output = count_level(script, lists, netlist, level, args.macro)
        physical_only = {line.split()[0] for line in read_lines(physical) if line.strip()}
        levels[key] = (level, (netlist, database), master_counts(counter, netlist, level),
                       physical_only, unapproved, output)
        clock_results[key] = clock_level(lists, netlist, level, clocks, args.clock_liberty, blocks)

    def totals(counts, physical_only):
        standard = sum(count for master, count in counts.items() if status(master) != "macro")
        fill = sum(count for master, count in counts.items() if master in physical_only)
        macros = sum(count for master, count in counts.items() if status(master) == "macro")
        return standard, fill, macros

    for key, out in (("part", args.part_out), ("top", args.top_out)):
        level, source, counts, physical_only, unapproved, output = levels[key]
        lines = head(f"Approved-cell report, {level}", [source])
        lines += ["Masters used", "------------", "", f"{'master':36s} {'list':9s} {'count':>8s}"]
        for master in sorted(counts):
            lines.append(f"{master:36s} {status(master):9s} {counts[master]:8d}")
        standard, fill, macros = totals(counts, physical_only)
        lines += ["",
                  f"{'standard-cell instances':46s} {standard:8d}",
                  f"{'  physical-only (no output in the Liberty)':46s} {fill:8d}",
                  f"{'  logic':46s} {standard - fill:8d}",
                  f"{'macro instances':46s} {macros:8d}",
                  f"{'outside the approved list':46s} {unapproved:8d}",
                  f"{'clock-tree cells':46s} {clock_results[key][1].split(': ', 1)[1]}", "",
                  "count_unapproved:"] + [f"  {line}" for line in output.splitlines()] + [""]
        lines += ["clock_cells:"] + [f"  {line}" if line else "" for line in clock_results[key][2].splitlines()] + [""]
        with open(out, "w") as handle:
            handle.write("\n".join(lines))
        print(f"{level}: {standard} standard cells ({standard - fill} logic), {unapproved} outside the approved list")
        print(clock_results[key][1])

    part, part_source, part_counts, part_physical, part_unapproved, _ = levels["part"]
    top, top_source, top_counts, top_physical, top_unapproved, _ = levels["top"]
    copies = top_counts.get(part, 0)
    if copies == 0:
        raise HandoffError(f"{top_source[0]} holds no instance of {part}")
    lines = head(f"Approved-cell report, all levels of {top}", [top_source, part_source])
    lines += [f"{top} holds {copies} copies of {part}, and each copy is counted.", "",
              "Masters used", "------------", "",
              f"{'master':36s} {'list':9s} {part + ' (one)':>14s} {top + ' own':>12s} {'all levels':>12s}"]
    summed = Counter()
    for master in sorted((set(part_counts) | set(top_counts)) - {part}):
        inside = part_counts.get(master, 0)
        own = top_counts.get(master, 0)
        summed[master] = own + copies * inside
        lines.append(f"{master:36s} {status(master):9s} {inside:14d} {own:12d} {summed[master]:12d}")
    part_totals = totals(part_counts, part_physical)
    top_counts_own = Counter({master: count for master, count in top_counts.items() if master != part})
    top_totals = totals(top_counts_own, top_physical)
    all_totals = totals(summed, part_physical | top_physical)
    unapproved = top_unapproved + copies * part_unapproved
    lines += [""]
    for label, index in (("standard-cell instances", 0), ("  physical-only (no output in the Liberty)", 1)):
        lines.append(f"{label:46s} {part_totals[index]:14d} {top_totals[index]:12d} {all_totals[index]:12d}")
    lines.append(f"{'  logic':46s} {part_totals[0] - part_totals[1]:14d} {top_totals[0] - top_totals[1]:12d} "
                 f"{all_totals[0] - all_totals[1]:12d}")
    lines.append(f"{'macro instances':46s} {part_totals[2]:14d} {top_totals[2]:12d} {all_totals[2]:12d}")
    lines.append(f"{'outside the approved list':46s} {part_unapproved:14d} {top_unapproved:12d} {unapproved:12d}")
    lines += ["", "Clock-tree cells on each level's clock networks:"]
    lines += [f"  {clock_results[key][1]}" for key in ("part", "top")]
    lines.append("")
    with open(args.all_out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"all levels: {all_totals[0]} standard cells ({all_totals[0] - all_totals[1]} logic), "
          f"{unapproved} outside the approved list")
    failed = [clock_results[key][1] for key in ("part", "top") if not clock_results[key][0]]
    if unapproved or failed:
        problems = [f"{unapproved} instances outside the approved list"] if unapproved else []
        raise HandoffError("; ".join(problems + failed))


# ------------------------------------------------------------------ package

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def package(args):
    run_commit = read_commit(args.commit_file)
    items = []
    for item in args.file:
        fields = item.split("=", 2)
        source = fields[0]
        name = fields[1] if len(fields) > 1 else os.path.basename(source)
        origin = fields[2] if len(fields) > 2 else source
        origin = " ".join(os.path.relpath(word, args.root) if os.path.isabs(word) else word
                          for word in origin.split(" "))
        items.append((source, name, origin))
    require([source for source, _, _ in items])
    names = [name for _, name, _ in items]
    if len(set(names)) != len(names):
        raise HandoffError("two files share one name in " + args.dest)

    if os.path.isdir(args.dest):
        shutil.rmtree(args.dest)
    os.makedirs(args.dest)
    rows = []
    for source, name, origin in items:
        target = os.path.join(args.dest, name)
        shutil.copyfile(source, target)
        rows.append([name, os.path.getsize(target), sha256(target), origin, run_commit, args.run])
    manifest = os.path.join(args.dest, "MANIFEST.csv")
    with open(manifest, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "source", "commit", "run"])
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files in {args.dest}, listed in {manifest}")


# ------------------------------------------------------------------ main

def main():
    parser = argparse.ArgumentParser(description="Hand-off views and their checks.")
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("commit")
    step.add_argument("--root", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(action=commit)

    step = steps.add_parser("inputs")
    step.add_argument("files", nargs="+")
    step.set_defaults(action=inputs)

    step = steps.add_parser("match")
    step.add_argument("--top", required=True)
    step.add_argument("--signoff", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--physical", required=True)
    step.set_defaults(action=match)

    step = steps.add_parser("gds")
    step.add_argument("--gds", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--inner", action="append", default=[], metavar="CELL=NETLIST")
    step.add_argument("--same-as", action="append", default=[], metavar="CELL=GDS")
    step.add_argument("--macro", action="append", required=True)
    step.set_defaults(action=gds)

    step = steps.add_parser("drop-cell")
    step.add_argument("--gds", required=True)
    step.add_argument("--cell", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(action=drop_cell)

    for name, action in (("measure", measure), ("check", check)):
        step = steps.add_parser(name)
        step.add_argument("--level", required=True)
        step.add_argument("--sdc", required=True, help="the project's SDC")
        step.add_argument("--netlist", required=True)
        step.add_argument("--groups", required=True, help="Tcl dict: group {port patterns}")
        step.add_argument("--modes", nargs="+", required=True)
        step.add_argument("--corner", action="append", required=True, metavar="NAME")
        step.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILES")
        step.add_argument("--spef", action="append", required=True, metavar="CORNER=FILE")
        step.add_argument("--work", required=True)
        step.add_argument("--threads", type=int, default=2)
        step.add_argument("--parallel", type=int, default=2)
        step.set_defaults(action=action)
        if name == "check":
            step.add_argument("--generated", action="append", required=True, metavar="MODE=SDC")
            step.add_argument("--report", required=True)
            step.add_argument("--limit-ps", type=float, default=5.0)

    step = steps.add_parser("move-arrival")
    step.add_argument("--sdc", required=True)
    step.add_argument("--corner", required=True)
    step.add_argument("--clock", required=True)
    step.add_argument("--by", type=float, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(action=move_arrival)

    step = steps.add_parser("cells")
    step.add_argument("--part", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--part-netlist", required=True)
    step.add_argument("--top-netlist", required=True)
    step.add_argument("--macro", action="append", required=True)
    step.add_argument("--flow-cells", required=True)
    step.add_argument("--derive", required=True)
    step.add_argument("--commit-file", required=True)
    step.add_argument("--run", required=True)
    step.add_argument("--part-db", required=True)
    step.add_argument("--top-db", required=True)
    step.add_argument("--part-physical", required=True)
    step.add_argument("--top-physical", required=True)
    step.add_argument("--part-out", required=True)
    step.add_argument("--top-out", required=True)
    step.add_argument("--all-out", required=True)
    step.add_argument("--part-clocks", nargs="+", required=True)
    step.add_argument("--top-clocks", nargs="+", required=True)
    step.add_argument("--clock-liberty", action="append", required=True)
    step.set_defaults(action=cells)

    step = steps.add_parser("package")
    step.add_argument("--root", required=True)
    step.add_argument("--dest", required=True)
    step.add_argument("--commit-file", required=True)
    step.add_argument("--run", required=True)
    step.add_argument("--file", action="append", required=True, metavar="SOURCE[=NAME[=ORIGIN]]")
    step.set_defaults(action=package)

    args = parser.parse_args()
    try:
        args.action(args)
    except (HandoffError, OSError, ValueError) as error:
        sys.exit(f"handoff {args.step}: {error}")


if __name__ == "__main__":
    main()
