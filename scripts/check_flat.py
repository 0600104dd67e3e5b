#!/usr/bin/env python3
"""Judges a flat timing run (make flat-timing): setup and hold met at the slow
and fast corners in both modes, across every partition's edge and inside it.

It reads slacks.json from scripts/flat_timing.py. The run must be flat (both
levels' netlists), with both levels' SPEF and propagated clocks, have all four
sessions, no unclocked register and no loaded driver without parasitics. Every
session's worst setup and hold slack, each port group's worst slack on each
instance and each partition's internal worst slack must be a number and at
least 0 ps. Anything missing or unreadable is a failure. Exit 0 on pass, 1 on
a miss, 2 on a file that can't be read.
"""
import argparse
import json
import sys

SESSIONS = ("slow_func", "slow_shift", "fast_func", "fast_shift")


def number(value):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        return None
    return float(value)


def judge(data):
    misses = []
    lines = []
    inputs = data.get("inputs")
    if not isinstance(inputs, dict):
        return ["no inputs section"], lines
    if inputs.get("abstract"):
        misses.append(f"timed on the partition's views ({inputs['abstract']}), not flat")
    for key in ("part_netlist", "top_netlist", "part_spef", "top_spef"):
        if not inputs.get(key):
            misses.append(f"input {key} is empty")
    if data.get("clocks") != "propagated":
        misses.append(f"clocks are {data.get('clocks')!r}, not propagated")
    sessions = data.get("sessions")
    if not isinstance(sessions, dict):
        return misses + ["no sessions section"], lines
    instances = data.get("instances") or []
    if not instances:
        misses.append("no instances listed")
    for name in SESSIONS:
        session = sessions.get(name)
        if not isinstance(session, dict):
            misses.append(f"{name}: session missing")
            continue
        overall = session.get("overall", {})
        for key in ("setup_wns", "hold_wns"):
            value = number(overall.get(key))
            if value is None:
                misses.append(f"{name}: {key} is {overall.get(key)!r}, not a number")
            elif value < 0:
                misses.append(f"{name}: {key} {value:.1f} ps")
        lines.append(f"{name:10s} setup WNS {overall.get('setup_wns')!s:>8} ps, "
                     f"hold WNS {overall.get('hold_wns')!s:>8} ps")
        unclocked = session.get("check", {}).get("unclocked_registers")
        if unclocked != 0:
            misses.append(f"{name}: unclocked registers {unclocked!r}")
        loaded = session.get("annotation", {}).get("unannotated_loaded")
        if loaded != 0:
            misses.append(f"{name}: loaded drivers without parasitics {loaded!r}")
        groups = session.get("groups")
        if not isinstance(groups, dict) or not groups:
            misses.append(f"{name}: no port groups")
            groups = {}
        for label, per_instance in groups.items():
            for instance in instances:
                entry = per_instance.get(instance, {}) if isinstance(per_instance, dict) else {}
                for check in ("setup", "hold"):
                    slack = entry.get(check, {}).get("slack_ps") if isinstance(entry.get(check), dict) else None
                    value = number(slack)
                    if value is None:
                        misses.append(f"{name}: {label} on {instance}: {check} slack {slack!r}")
                    elif value < 0:
                        where = entry[check].get("endpoint", "-")
                        misses.append(f"{name}: {label} on {instance}: {check} {value:.1f} ps at {where}")
        internal = session.get("internal")
        if not isinstance(internal, dict):
            misses.append(f"{name}: no internal section")
            internal = {}
        for instance in instances:
            for check in ("setup", "hold"):
                entry = internal.get(instance, {}).get(check)
                slack = entry.get("slack_ps") if isinstance(entry, dict) else None
                value = number(slack)
                if value is None:
                    misses.append(f"{name}: inside {instance}: {check} slack {slack!r}")
                elif value < 0:
                    misses.append(f"{name}: inside {instance}: {check} {value:.1f} ps at {entry.get('endpoint', '-')}")
    return misses, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("slacks", nargs="?", default="build/flat/slacks.json")
    args = parser.parse_args()
    try:
        with open(args.slacks) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FLAT ERROR: {args.slacks}: {error}")
        return 2
    if not isinstance(data, dict):
        print(f"FLAT ERROR: {args.slacks} is not a flat timing result")
        return 2
    misses, lines = judge(data)
    print(f"flat timing of {args.slacks}")
    for line in lines:
        print("  " + line)
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FLAT FAIL: {len(misses)} misses")
        return 1
    print("FLAT PASS: setup and hold met in every session, port group and partition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
