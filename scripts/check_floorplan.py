#!/usr/bin/env python3
"""Floorplan and scan targets: openroad -python -exit scripts/check_floorplan.py LEVEL DESIGN.odb"""

import re
import sys
import tomllib

import odb
import openroad

# The specification's targets for each level. Pin rules give, for a port name
# pattern, the die edge and the span along it: (low, high) in um from the
# edge's start, or ("slice", n) for the n-th of four equal core slices.
SPINE_SIDE = r"(wr_|alloc_|credit_limit|iss_|slot_busy|credit_error|clk$|rst_n$|link_rst_n$|scan_)"
TARGETS = {
    "cri_part": {
        "utilisation_pct": 52.0,
        # cells grow by repair between global and detailed placement
        "utilisation_tolerance": 3.0,
        "scan_chains": 4,
        "slices": 4,
        "halo_um": 1.0,
        "hold_room_um": 2.0,
        "pins": [
            (SPINE_SIDE, "bottom", (2.0, 62.0)),
            (r"chan_(valid|credit)\[(\d+)\]", "top", ("slice", lambda m: int(m.group(2)))),
            (r"chan_data\[(\d+)\]", "top", ("slice", lambda m: int(m.group(1)) // 64)),
        ],
    },
}

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        if not condition:
            self.misses.append(message)
        return condition


def load(path, design, tech, settings):
    if path.endswith(".odb"):
        design.readDb(path)
        return
    platform = settings["platform_dir"]
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for flavour in settings["vt_list"].split():
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
    for macro in settings["macros"].split():
        tech.readLef(f"{platform}/lef/{macro}.lef")
    design.readDef(path)


def read_settings(design, level):
    names = ["target_utilisation", "scan_chains", "min_layer", "max_layer", "signal_layers",
             "clock_layers", "supply_pin_layer", "macro_halo", "vt_list", "macros", "platform_dir",
             "scan_in", "scan_out", "scan_enable", "scan_swap"]
    design.evalTclString(f"source flow/lib/platform.tcl; source flow/{level}/setup.tcl")
    return {name: design.evalTclString(f"set {name}") for name in names}


def check_settings(check, settings, target, limits):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    check.expect(abs(float(settings["target_utilisation"]) * 100 - target["utilisation_pct"]) < 0.01,
                 f"flow utilisation target {settings['target_utilisation']} is not {target['utilisation_pct']}%")
    check.expect(int(settings["scan_chains"]) == target["scan_chains"],
                 f"flow builds {settings['scan_chains']} scan chains, not {target['scan_chains']}")
    check.expect(settings["min_layer"] == "M1" and settings["max_layer"] == top_layer,
                 f"flow layers {settings['min_layer']} to {settings['max_layer']}, not M1 to {top_layer}")
    for key in ("signal_layers", "clock_layers"):
        highest = settings[key].split("-")[-1]
        check.expect(LAYERS.index(highest) <= LAYERS.index(top_layer),
                     f"flow {key} {settings[key]} go above {top_layer}")
    check.expect(LAYERS.index(settings["supply_pin_layer"]) <= LAYERS.index(top_supply),
                 f"supply pins on {settings['supply_pin_layer']}, above {top_supply}")
    check.expect(float(settings["macro_halo"]) >= target["halo_um"],
                 f"macro halo {settings['macro_halo']} um is under {target['halo_um']} um")


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilisation(check, block, dbu, target):
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    used /= dbu * dbu
    percent = 100.0 * used / core_area
    check.expect(abs(percent - target["utilisation_pct"]) <= target["utilisation_tolerance"],
                 f"utilisation {percent:.1f}% is not within {target['utilisation_tolerance']} points "
                 f"of {target['utilisation_pct']}%")
    return percent


def pin_edge(inst, dbu):
    """The macro edge that holds its signal pins, after its orientation."""
    box = box_um(inst.getBBox(), dbu)
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x / dbu)
            ys.append(y / dbu)
    x = sum(xs) / len(xs)
    y = sum(ys) / len(ys)
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get), box


def check_macros(check, block, dbu, target, settings):
    core = box_um(block.getCoreArea(), dbu)
    slice_width = (core[2] - core[0]) / target["slices"]
    halo = target["halo_um"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getPlacementStatus() != "NONE"]
    soft = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if blockage.isSoft()]
    origins = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(cell.getLocation()[1] in origins for cell in cells)
    for inst in macros:
        name = inst.getName()
        edge, box = pin_edge(inst, dbu)
        centre = (box[0] + box[2]) / 2
        slice_index = min(int((centre - core[0]) / slice_width), target["slices"] - 1)
        slice_centre = core[0] + (slice_index + 0.5) * slice_width
        facing = "west" if slice_centre < centre else "east"
        check.expect(edge == facing, f"{name} has its pins on the {edge} edge, away from its slice's logic")

        # No row may enter the keep-out, and once cells are legalised none may
        # lie in it. Global placement still lets cells overlap it.
        keep_out = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        rows = [row.getName() for row in block.getRows() if overlaps(box_um(row.getBBox(), dbu), keep_out)]
        check.expect(not rows, f"{len(rows)} rows run into the keep-out of {name}")
        if legal:
            intruders = [cell.getName() for cell in cells if overlaps(box_um(cell.getBBox(), dbu), keep_out)]
            check.expect(not intruders, f"{len(intruders)} cells inside the keep-out of {name}, "
                                        f"such as {intruders[:3]}")

        reach = float(settings["macro_halo"]) + 0.01
        room = [b for b in soft if b[1] <= box[1] + 0.01 and b[3] >= box[3] - 0.01
                and ((edge == "west" and box[0] - reach <= b[2] <= box[0])
                     or (edge == "east" and box[2] <= b[0] <= box[2] + reach))]
        check.expect(any(b[2] - b[0] >= target["hold_room_um"] for b in room),
                     f"{name} has no hold buffer room of {target['hold_room_um']} um at its pin edge")


def check_pins(check, block, dbu, target, top_layer):
    die = box_um(block.getDieArea(), dbu)
    core = box_um(block.getCoreArea(), dbu)
    slice_width = (core[2] - core[0]) / target["slices"]
    tech = block.getDataBase().getTech()
    top_index = tech.findLayer(top_layer).getRoutingLevel()
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not check.expect(len(pins) > 0 and pins[0].getBoxes(), f"port {name} has no pin"):
            continue
        shape = pins[0].getBoxes()[0]
        check.expect(shape.getTechLayer().getRoutingLevel() <= top_index,
                     f"port {name} is on {shape.getTechLayer().getName()}, above {top_layer}")
        x = (shape.xMin() + shape.xMax()) / 2 / dbu
        y = (shape.yMin() + shape.yMax()) / 2 / dbu
        sides = {"west": x - die[0], "east": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        side = min(sides, key=sides.get)
        along = x if side in ("bottom", "top") else y
        for pattern, edge, span in target["pins"]:
            match = re.match(pattern, name)
            if not match:
                continue
            if span[0] == "slice":
                index = span[1](match)
                low = core[0] + index * slice_width
                high = low + slice_width
            else:
                low, high = span
            check.expect(side == edge and low <= along <= high,
                         f"port {name} is on the {side} edge at {along:.2f} um, "
                         f"not on the {edge} edge within {low:.1f} to {high:.1f} um")
            break
        else:
            check.expect(False, f"port {name} has no pin rule")


def check_layers(check, block, top_layer, top_supply):
    tech = block.getDataBase().getTech()
    top_index = tech.findLayer(top_layer).getRoutingLevel()
    supply_index = tech.findLayer(top_supply).getRoutingLevel()
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for shape in swire.getWires():
                    layer = shape.getTechLayer() if not shape.isVia() else None
                    if layer is not None:
                        check.expect(layer.getRoutingLevel() <= supply_index,
                                     f"supply net {net.getName()} has wires on {layer.getName()}")
        wire = net.getWire()
        if wire is not None and not net.isSpecial():
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_index:
                    check.expect(False, f"net {net.getName()} is routed on {layer.getName()}")
                    break


def follow(net):
    """Loads of a net, looking through buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster()
        if re.match(r"(BUF|HB)", master.getName()):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    loads += follow(output.getNet())
        else:
            loads.append(iterm)
    return loads + [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def check_scan(check, block, target, settings):
    scan_masters = settings["scan_swap"].split()[1::2]
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() in scan_masters}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check.expect(not plain, f"{len(plain)} flops or latches have no scan twin, such as {plain[:3]}")

    enable = block.findBTerm(settings["scan_enable"]).getNet()
    enabled = {iterm.getInst().getName() for iterm in follow(enable)
               if not isinstance(iterm, tuple) and iterm.getMTerm().getName() == "SE"}
    missing = sorted(flops - enabled)
    check.expect(not missing, f"{len(missing)} scan flops miss {settings['scan_enable']}, such as {missing[:3]}")

    seen = set()
    lengths = []
    for chain in range(target["scan_chains"]):
        start = block.findBTerm(f"{settings['scan_in']}[{chain}]")
        if not check.expect(start is not None and start.getNet() is not None,
                            f"scan chain {chain} has no {settings['scan_in']}[{chain}]"):
            continue
        net = start.getNet()
        length = 0
        end = None
        while True:
            loads = follow(net)
            step = [load for load in loads if not isinstance(load, tuple) and load.getMTerm().getName() == "SI"]
            ports = [load[1] for load in loads if isinstance(load, tuple)]
            if ports and not step:
                end = ports[0]
                break
            if not check.expect(len(step) == 1, f"scan chain {chain} forks or stops after {length} flops"):
                break
            inst = step[0].getInst()
            if not check.expect(inst.getName() not in seen, f"{inst.getName()} is on two scan chains"):
                break
            seen.add(inst.getName())
            length += 1
            net = inst.findITerm("QN").getNet()
            if not check.expect(net is not None, f"scan chain {chain} stops at {inst.getName()}"):
                break
        check.expect(end == f"{settings['scan_out']}[{chain}]",
                     f"scan chain {chain} ends at {end}, not {settings['scan_out']}[{chain}]")
        lengths.append(length)
    off_chain = sorted(flops - seen)
    check.expect(not off_chain, f"{len(off_chain)} scan flops are on no chain, such as {off_chain[:3]}")
    if lengths:
        check.expect(max(lengths) - min(lengths) <= max(1, max(lengths) // 50),
                     f"scan chains are unbalanced: {lengths}")
    return lengths


def main():
    level, path = sys.argv[1], sys.argv[2]
    target = TARGETS[level]
    with open(f"signoff/{level}.limits.toml", "rb") as file:
        limits = tomllib.load(file)
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]

    tech = openroad.Tech()
    design = openroad.Design(tech)
    settings = read_settings(design, level)
    load(path, design, tech, settings)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    check = Check()
    check_settings(check, settings, target, limits)
    percent = check_utilisation(check, block, dbu, target)
    check_macros(check, block, dbu, target, settings)
    check_pins(check, block, dbu, target, top_layer)
    check_layers(check, block, top_layer, top_supply)
    lengths = check_scan(check, block, target, settings)

    print(f"{level}: utilisation {percent:.1f}%, scan chains {lengths}")
    for miss in check.misses:
        print(f"MISS {miss}")
    print("floorplan check " + ("failed" if check.misses else "passed"))
    sys.exit(1 if check.misses else 0)


if __name__ == "__main__":
    main()
