# Scan chains of a flat netlist, traced from each scan input to a scan output

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\S")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

# Cells that a chain may pass through, with their input and output pins and
# whether they invert.
REPEATERS = (
    (re.compile(r"^(BUF|HB)"), "A", "Y", False),
    (re.compile(r"^INV"), "A", "Y", True),
)


def statements(path):
    with open(path) as netlist:
        tokens = [token.lstrip("\\") for token in TOKEN.findall(netlist.read())]
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            statement = []
        else:
            statement.append(token)


def read_netlist(path):
    instances = {}
    for statement in statements(path):
        if not statement or statement[0] in DECLARATIONS or len(statement) < 3:
            continue
        master, name = statement[0], statement[1]
        pins = {}
        position = 2
        while position < len(statement):
            if statement[position] == "." and statement[position + 2] == "(":
                pin = statement[position + 1]
                net = statement[position + 3]
                pins[pin] = None if net == ")" else net
                position += 4
            else:
                position += 1
        instances[name] = (master, pins)
    return instances


def repeater(master):
    for pattern, input_pin, output_pin, inverting in REPEATERS:
        if pattern.match(master):
            return input_pin, output_pin, inverting
    return None


def trace(instances, scan_in, scan_out, chain):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                loads[net].append((name, pin))

    # Next scan stop after a net: SI pins and scan outputs, reached through
    # buffers and inverters only. Each stop comes with the repeaters and the
    # inverters among them on the way.
    def stops_after(net, depth=0):
        found = []
        if re.fullmatch(rf"{scan_out}\[\d+\]", net):
            found.append((("port", net), 0, 0))
        for name, pin in loads[net]:
            master, pins = instances[name]
            if pin == "SI":
                found.append((("flop", name), 0, 0))
                continue
            kind = repeater(master)
            if kind and pin == kind[0] and pins.get(kind[1]) and depth < 32:
                for stop, repeaters, inverters in stops_after(pins[kind[1]], depth + 1):
                    found.append((stop, repeaters + 1, inverters + int(kind[2])))
        return found

    flops = [name for name, (master, pins) in instances.items() if "SI" in pins]
    on_chain = {}
    results = []
    faults = []
    for bit in range(chain):
        net = f"{scan_in}[{bit}]"
        length = 0
        repeaters = 0
        inverters = 0
        end = None
        members = []
        while True:
            stops = stops_after(net)
            if len(stops) != 1:
                where = "scan_in" if length == 0 else f"flop {length} ({previous})"
                faults.append(f"chain {bit}: {len(stops)} scan stops after {where}")
                break
            (kind, name), passed, inverted = stops[0]
            repeaters += passed
            inverters += inverted
            if kind == "port":
                end = name
                break
            if name in on_chain:
                faults.append(f"chain {bit}: flop {name} is also on chain {on_chain[name]}")
                break
            on_chain[name] = bit
            members.append(name)
            length += 1
            previous = name
            net = instances[name][1].get("QN")
            if net is None:
                faults.append(f"chain {bit}: flop {name} has no QN net")
                break
        results.append((bit, length, repeaters, inverters, end, members))
        if end is not None and end != f"{scan_out}[{bit}]":
            faults.append(f"chain {bit}: ends on {end}")

    missing = [name for name in flops if name not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    return results, len(flops), faults


def stitched_lengths(path):
    lengths = {}
    with open(path) as log:
        for line in log:
            found = re.match(r"scan chain (\d+) \(.*\): (\d+) flops", line)
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--cells", help="file for the masters used, one a line")
    parser.add_argument("--plusargs", help="file for the bench's expected lengths and parities")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    if arguments.cells:
        with open(arguments.cells, "w") as cells:
            cells.write("\n".join(sorted({master for master, pins in instances.values()})) + "\n")

    results, flop_count, faults = trace(instances, arguments.scan_in, arguments.scan_out, arguments.chains)
    stitched = stitched_lengths(arguments.stitch_log)

    # The bench expects the stitched length. Each SDFH flop and each inverter
    # on the way inverts once.
    plusargs = []
    print(f"{'chain':>5} {'stitched':>8} {'traced':>6} {'repeaters':>9} {'inverters':>9} {'parity':>6}  end")
    for bit, length, repeaters, inverters, end, members in results:
        expected = stitched.get(bit)
        if expected is None:
            faults.append(f"chain {bit}: not in the stitching log")
            expected = length
        elif expected != length:
            faults.append(f"chain {bit}: {length} flops traced, {expected} stitched")
        parity = (expected + inverters) % 2
        plusargs += [f"+length{bit}={expected}", f"+parity{bit}={parity}"]
        print(f"{bit:>5} {expected:>8} {length:>6} {repeaters:>9} {inverters:>9} {parity:>6}  {end or '-'}")
    print(f"scan flops: {flop_count}, on chains: {sum(result[1] for result in results)}")

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")
    for fault in faults:
        print(f"TRACE FAULT {fault}")
    print("TRACE FAIL" if faults else "TRACE PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
