#!/usr/bin/env python3
"""Flat timing of cri_top and its four partitions in sta, one session a corner and mode."""

import argparse
import importlib.util
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
INSTANCES = ["u_part_nw", "u_part_ne", "u_part_sw", "u_part_se"]
THREADS = 4


def budget_groups():
    spec = importlib.util.spec_from_file_location("budget", ROOT / "scripts" / "budget.py")
    budget = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(budget)
    groups = []
    for group, ports, direction, *_ in budget.GROUPS:
        kind = "input" if direction == "in" else "output"
        groups.append((f"{group} ({kind})", ports.split()))
    return groups


def tcl_list(groups):
    return " ".join(f"{{{label}}} {{{' '.join(ports)}}}" for label, ports in groups)


def run_session(args, corner, mode, groups):
    """One sta session; returns its results, runtime and peak memory."""
    name = f"{corner}_{mode}"
    out = Path(args.out)
    log_path = out / f"{name}.log"
    results_path = out / f"{name}.tsv"
    results_path.unlink(missing_ok=True)
    env = dict(os.environ,
               FLAT_CORNER=corner,
               FLAT_MODE=mode,
               FLAT_PART_NETLIST=args.part_netlist,
               FLAT_TOP_NETLIST=args.top_netlist,
               FLAT_PART_SPEF=args.part_spef,
               FLAT_TOP_SPEF=args.top_spef,
               FLAT_CLOCKS=args.clocks,
               FLAT_GROUPS=tcl_list(groups),
               FLAT_ABSTRACT=args.abstract or "",
               FLAT_RESULTS=str(results_path))
    command = ["sta", "-no_init", "-no_splash", "-threads", str(THREADS), "-exit", "scripts/flat_timing.tcl"]
    print(f"flat timing: {name} ...", flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    runtime = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    lines = log_path.read_text(errors="replace").splitlines()
    errors = [line for line in lines if line.startswith(("FLAT ERROR", "Error"))]
    if code != 0 or errors or not results_path.exists():
        for line in (errors or lines[-20:]):
            print(f"  {line}")
        sys.exit(f"flat timing: {name} failed (exit {code}), log in {log_path}")
    session = parse_results(results_path, name)
    session["runtime_s"] = round(runtime, 1)
    session["max_rss_mb"] = round(usage.ru_maxrss / 1024)
    print(f"  {session['runtime_s']:.0f} s, {session['max_rss_mb']} MB, setup WNS {session['overall']['setup_wns']} ps,"
          f" hold WNS {session['overall']['hold_wns']} ps", flush=True)
    return session


def parse_results(path, name):
    session = {"inputs": {}, "steps_ms": {}, "overall": {}, "annotation": {}, "check": {}, "cells": {},
               "groups": {}, "internal": {}}
    done = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "done":
            done = True
        elif kind == "time":
            session["steps_ms"][fields[1]] = int(fields[2])
        elif kind in ("input", "overall", "annotation", "check", "cells", "reference"):
            session.setdefault(kind, {})[fields[1]] = number_or_text(fields[2])
        elif kind == "group":
            label, instance, check, slack, start, end = fields[1:]
            path_info = {"slack_ps": number_or_text(slack), "startpoint": start, "endpoint": end}
            session["groups"].setdefault(label, {}).setdefault(instance, {})[check] = path_info
        elif kind == "pins":
            session.setdefault("pins", {}).setdefault(fields[1], {})[fields[2]] = int(fields[3])
        elif kind == "internal":
            instance, check, slack, start, end = fields[1:]
            path_info = {"slack_ps": number_or_text(slack), "startpoint": start, "endpoint": end}
            session["internal"].setdefault(instance, {})[check] = path_info
        else:
            sys.exit(f"flat timing: {path}:{number}: unknown line: {line}")
    if not done:
        sys.exit(f"flat timing: {name} stopped before its last report ({path})")
    return session


def number_or_text(text):
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        return text


def worst(values):
    numbers = [value for value in values if isinstance(value, (int, float))]
    return min(numbers) if numbers else "none"


def summary(data, groups):
    """Plain text tables of the results."""
    sessions = data["sessions"]
    title = "Timing of cri_top on the partition's views" if data["inputs"].get("abstract") else "Flat timing of cri_top"
    lines = [f"{title}, {data['source']}", ""]
    lines.append(f"{'corner':8s} {'mode':6s} {'setup WNS':>10s} {'setup TNS':>11s} {'hold WNS':>9s} {'hold TNS':>10s}"
                 f" {'unclocked':>9s} {'time (s)':>8s} {'memory (MB)':>11s}")
    for name, session in sessions.items():
        corner, mode = name.split("_")
        overall = session["overall"]
        lines.append(f"{corner:8s} {mode:6s} {overall['setup_wns']:>10} {overall['setup_tns']:>11} "
                     f"{overall['hold_wns']:>9} {overall['hold_tns']:>10} "
                     f"{session['check']['unclocked_registers']:>9} {session['runtime_s']:>8.0f} "
                     f"{session['max_rss_mb']:>11}")
    lines.append("")
    for name, session in sessions.items():
        annotation = session["annotation"]
        lines.append(f"{name}: unannotated loaded drivers {annotation['unannotated_loaded']}, "
                     f"drivers without load {annotation.get('unannotated_dangling', '-')}, "
                     f"scan flops held in shift {session['check'].get('scan_enables_held', '-')}")
        for key, value in session.get("reference", {}).items():
            lines.append(f"{name}: {key} {value}")
    for mode in data["modes"]:
        lines += ["", f"Port groups, {mode} mode: worst setup slack (slow) / worst hold slack (fast), ps"]
        lines.append(f"{'group':26s}" + "".join(f"{instance:>20s}" for instance in INSTANCES))
        for label, _ in groups:
            cells = []
            for instance in INSTANCES:
                setup = group_slack(sessions, "slow", mode, label, instance, "setup")
                hold = group_slack(sessions, "fast", mode, label, instance, "hold")
                cells.append(f"{setup} / {hold}")
            lines.append(f"{label:26s}" + "".join(f"{cell:>20s}" for cell in cells))
        lines += ["", f"Inside each partition, {mode} mode: worst setup (slow) / hold (fast), ps"]
        for instance in INSTANCES:
            setup = sessions.get(f"slow_{mode}", {}).get("internal", {}).get(instance, {}).get("setup", {})
            hold = sessions.get(f"fast_{mode}", {}).get("internal", {}).get(instance, {}).get("hold", {})
            lines.append(f"{instance:12s} setup {setup.get('slack_ps', '-')!s:>8} "
                         f"({setup.get('startpoint', '-')} -> {setup.get('endpoint', '-')})")
            lines.append(f"{'':12s} hold  {hold.get('slack_ps', '-')!s:>8} "
                         f"({hold.get('startpoint', '-')} -> {hold.get('endpoint', '-')})")
    return "\n".join(lines) + "\n"


def group_slack(sessions, corner, mode, label, instance, check):
    session = sessions.get(f"{corner}_{mode}")
    if not session:
        return "-"
    return session["groups"][label][instance][check]["slack_ps"]


def write_dev_inputs(args):
    """Netlists and placement-estimated SPEF of both levels from one flow stage."""
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for level in ("cri_part", "cri_top"):
        odb = ROOT / "build" / level / f"{args.stage}.odb"
        if not odb.exists():
            sys.exit(f"flat timing: missing {odb}")
        macros = ["$lib_dir/fakeregfile_128x64.lib"] if level == "cri_part" else \
            ["$lib_dir/fakeregfile_64x64.lib", "build/cri_part/views/cri_part_slow.lib"]
        script = out / f"{level}.tcl"
        script.write_text("\n".join([
            "source flow/lib/platform.tcl",
            f"source flow/{level}/setup.tcl",
            f"set_thread_count {THREADS}",
            f"read_db {odb}",
            "source $platform_dir/liberty_suppressions.tcl",
            "foreach lib [kit_libs slow $vt_list] { read_liberty $lib }",
            *[f"read_liberty {lib}" for lib in macros],
            "source $platform_dir/setRC.tcl",
            f"estimate_parasitics -placement -spef_file {out}/{level}.spef",
            f"write_verilog {out}/{level}.v",
            "",
        ]))
        log = out / f"{level}.log"
        with open(log, "w") as handle:
            code = subprocess.call(["openroad", "-no_init", "-exit", str(script)], cwd=ROOT, stdout=handle,
                                   stderr=subprocess.STDOUT)
        if code != 0:
            sys.exit(f"flat timing: writing the {level} netlist failed, log in {log}")
        print(f"flat timing: {out}/{level}.v and {level}.spef from {odb}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/flat")
    parser.add_argument("--part-netlist", default="build/cri_part/9_final.v")
    parser.add_argument("--top-netlist", default="build/cri_top/9_final.v")
    parser.add_argument("--part-spef", default="build/cri_part/9_final.spef")
    parser.add_argument("--top-spef", default="build/cri_top/9_final.spef")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--source", default="the routed netlists and extracted SPEF of both levels",
                        help="what the inputs are, for the reports")
    parser.add_argument("--abstract", metavar="VIEWS",
                        help="time the top on the partition's timing views in VIEWS (cri_part_CORNER.lib)"
                             " in place of its netlist and SPEF")
    parser.add_argument("--dev-inputs", metavar="STAGE", dest="stage",
                        help="only write both levels' netlists and estimated SPEF from STAGE.odb into --out")
    args = parser.parse_args()

    if args.stage:
        write_dev_inputs(args)
        return

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    groups = budget_groups()
    source = args.source
    if not args.part_spef and not args.top_spef:
        source += ", read without parasitics"
    if args.abstract:
        args.part_netlist = ""
        args.part_spef = ""
    data = {
        "source": source,
        "clocks": args.clocks,
        "inputs": {"part_netlist": args.part_netlist, "top_netlist": args.top_netlist,
                   "part_spef": args.part_spef, "top_spef": args.top_spef, "abstract": args.abstract or ""},
        "instances": INSTANCES,
        "modes": args.modes,
        "sessions": {},
    }
    (out / "slacks.json").unlink(missing_ok=True)
    for corner in args.corners:
        for mode in args.modes:
            data["sessions"][f"{corner}_{mode}"] = run_session(args, corner, mode, groups)

    # the budget table takes setup at the slow corner and hold at the fast one
    data["table"] = {}
    for mode in args.modes:
        for label, _ in groups:
            for instance in INSTANCES:
                data["table"].setdefault(mode, {}).setdefault(label, {})[instance] = {
                    "setup_ps": group_slack(data["sessions"], "slow", mode, label, instance, "setup"),
                    "hold_ps": group_slack(data["sessions"], "fast", mode, label, instance, "hold"),
                }
    (out / "slacks.json").write_text(json.dumps(data, indent=1) + "\n")
    text = summary(data, groups)
    (out / "summary.txt").write_text(text)
    print(text, end="")
    print(f"flat timing: results in {out}/slacks.json and {out}/summary.txt")


if __name__ == "__main__":
    main()
