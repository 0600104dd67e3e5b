#!/usr/bin/env python3
"""Port-group slacks of the top timed on the partition's views against the flat run's."""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstract.py FLAT_SLACKS ABSTRACT_SLACKS")
    flat = json.load(open(sys.argv[1]))
    abstract = json.load(open(sys.argv[2]))
    if not abstract["inputs"].get("abstract"):
        sys.exit(f"{sys.argv[2]} is not a run on the partition's views")
    if flat["inputs"].get("abstract"):
        sys.exit(f"{sys.argv[1]} is not a flat run")
    print("Port groups: slack on the partition's views minus flat slack, ps (worst instance of each)")
    print(f"{'mode':6s} {'group':26s} {'setup view':>10s} {'flat':>8s} {'diff':>7s}"
          f" {'hold view':>10s} {'flat':>8s} {'diff':>7s}")
    worst = {"setup": 0.0, "hold": 0.0}
    for mode, groups in abstract["table"].items():
        if mode not in flat["table"]:
            sys.exit(f"the flat run has no {mode} mode")
        for label, instances in groups.items():
            row = []
            for check in ("setup", "hold"):
                key = f"{check}_ps"
                view = [instances[name][key] for name in instances]
                plain = [flat["table"][mode][label][name][key] for name in instances]
                if any(not isinstance(value, (int, float)) for value in view + plain):
                    sys.exit(f"{mode} {label} {check}: a slack is missing ({view}, {plain})")
                diff = min(view) - min(plain)
                worst[check] = max(worst[check], abs(diff))
                row += [f"{min(view):10.1f}", f"{min(plain):8.1f}", f"{diff:+7.1f}"]
            print(f"{mode:6s} {label:26s} " + " ".join(row))
    print(f"largest difference: setup {worst['setup']:.1f} ps, hold {worst['hold']:.1f} ps")


if __name__ == "__main__":
    main()
