# Copy of a netlist with its scan chains damaged: crossed, cut or shortened

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts" / "scan_flush"))

import trace_chains  # noqa: E402


def si_connection(text, flop):
    # Instance names are escaped in the netlist, so match either spelling.
    name = re.escape(flop)
    header = re.search(rf"(?:\\{name} |(?<![\w\\]){name}) *\(", text)
    if header is None:
        sys.exit(f"no instance {flop}")
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, header.end())
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--cross", nargs=2, type=int, metavar="CHAIN", help="swap SI of the flops at --position")
    parser.add_argument("--cut", type=int, metavar="CHAIN", help="leave SI of the flop at --position open")
    parser.add_argument("--skip", type=int, metavar="CHAIN", help="take the flop at --position out of the chain")
    parser.add_argument("--position", type=int, default=100)
    arguments = parser.parse_args()

    instances = trace_chains.read_netlist(arguments.netlist)
    results, flop_count, faults = trace_chains.trace(instances, "scan_in", "scan_out", arguments.chains)
    if faults:
        sys.exit(f"the netlist to damage is already faulty: {faults[0]}")
    members = {result[0]: result[5] for result in results}
    text = Path(arguments.netlist).read_text()

    # Edits go from the end of the file, so earlier offsets stay valid.
    edits = []
    if arguments.cross:
        first, second = (members[chain][arguments.position] for chain in arguments.cross)
        first_span = si_connection(text, first)
        second_span = si_connection(text, second)
        edits.append((first_span, text[slice(*second_span)]))
        edits.append((second_span, text[slice(*first_span)]))
        print(f"crossed: SI of {first} and {second} swapped")
    if arguments.cut is not None:
        flop = members[arguments.cut][arguments.position]
        edits.append((si_connection(text, flop), ""))
        print(f"cut: SI of {flop} left open")
    if arguments.skip is not None:
        flop, after = members[arguments.skip][arguments.position:arguments.position + 2]
        edits.append((si_connection(text, after), text[slice(*si_connection(text, flop))]))
        edits.append((si_connection(text, flop), ""))
        print(f"shortened: {flop} bypassed")
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()
