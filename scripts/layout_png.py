#!/usr/bin/env python3
# Usage: python3 scripts/layout_png.py DB.odb OUT.png [--title TEXT]
# python3 must import klayout. The database is read by openroad -python running this file with --dump.

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 800

# name, colour, dither pattern (0 solid, 1 hollow)
STYLES = [
    ("cells", 0x4f7cac, 0),
    ("macros", 0xe0a030, 0),
    ("straps", 0xc9bde6, 0),
    ("die", 0x202020, 1),
    ("pins", 0xd02020, 0),
    ("title", 0x202020, 1),
]


def dump(db_path, json_path, strap_layers):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()

    def corners(box):
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]

    shapes = {"die": [corners(block.getDieArea())], "cells": [], "macros": [], "straps": [], "pins": []}
    for inst in block.getInsts():
        if inst.isPlaced():
            kind = "macros" if inst.getMaster().isBlock() else "cells"
            shapes[kind].append(corners(inst.getBBox()))

    # Followpin rails and fill on the lower layers would hide the cells, so only stripes are drawn.
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia() or wire.getWireShapeType() != "STRIPE":
                    continue
                if strap_layers == "all" or wire.getTechLayer().getName() in strap_layers.split(","):
                    shapes["straps"].append(corners(wire))

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            shapes["pins"] += [corners(box) for box in pin.getBoxes()]

    shapes["dbu"] = block.getDbUnitsPerMicron()
    Path(json_path).write_text(json.dumps(shapes))


def render(shapes, png_path, title):
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 1.0 / shapes["dbu"]
    top = layout.create_cell("top")
    die = kdb.Box(*shapes["die"][0])
    layers = {name: layout.layer(number + 1, 0) for number, (name, _, _) in enumerate(STYLES)}
    for name in ("cells", "macros", "straps", "die"):
        for box in shapes[name]:
            top.shapes(layers[name]).insert(kdb.Box(*box))

    # Pins are far below a pixel, so each gets a marker of fixed size on the die edge.
    marker = die.width() // 250
    for box in shapes["pins"]:
        center = kdb.Box(*box).center()
        top.shapes(layers["pins"]).insert(kdb.Box(center, center).enlarged(marker, marker))

    margin = die.width() // 40
    frame = die.enlarged(margin, margin)
    if title:
        heading = kdb.Text(title, kdb.Trans(die.left, die.top + margin * 2))
        top.shapes(layers["title"]).insert(heading)
        frame += kdb.Point(die.left, die.top + margin * 4)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("default-text-size", str(margin * 1.6 * layout.dbu))
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (name, colour, pattern) in enumerate(STYLES):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number + 1}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(frame.left * layout.dbu, frame.bottom * layout.dbu,
                           frame.right * layout.dbu, frame.top * layout.dbu))

    height = round(WIDTH * frame.height() / frame.width())
    view.save_image(str(png_path), WIDTH, height)


def main():
    if sys.argv[1:2] == ["--dump"]:
        dump(sys.argv[2], sys.argv[3], sys.argv[4])
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    # A top's M7 to M9 mesh covers the whole die, so it can be left out.
    parser.add_argument("--straps", default="all", help="layers whose straps are drawn, such as M5,M6")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        json_path = Path(folder) / "shapes.json"
        subprocess.run(["openroad", "-python", "-exit", __file__, "--dump", args.database, str(json_path), args.straps],
                       check=True, stdout=subprocess.DEVNULL)
        shapes = json.loads(json_path.read_text())
    render(shapes, args.png, args.title)


if __name__ == "__main__":
    main()
