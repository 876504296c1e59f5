#!/usr/bin/env python3
# ============================================================================
# placement_picture.py : placed cells coloured by unit, as PNG
# ============================================================================
#
# openroad -python -exit flow/placement_picture.py DATABASE PICTURE

import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

# Unit pattern, legend name, colour
UNITS = [
    (r"g_lane\[[0-3]\]", "west lanes", 0x2e7d32),
    (r"g_lane\[[4-7]\]", "east lanes", 0x66bb6a),
    (r"u_coef_in", "coefficient input", 0x6d4c41),
    (r"u_tables", "operand tables", 0xf9a825),
    (r"u_network", "network", 0x1565c0),
    (r"g_engine\[0\]", "engine 0", 0xc62828),
    (r"g_engine\[1\]", "engine 1", 0xef6c00),
    (r"u_settle", "settle", 0x6a1b9a),
    (r"u_out", "output", 0xad1457),
    (r"u_snapshot", "snapshot queue", 0x00838f),
    (r"u_regs", "register port", 0x4e342e),
    (r"u_core_reset|u_cfg_reset", "resets", 0x000000),
]
OTHER = ("buffers, taps and top", 0xbdbdbd)
MACRO = ("macros", 0x424242)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_picture.py DATABASE PICTURE")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()

    layout = kdb.Layout()
    layout.dbu = 1.0 / block.getDbUnitsPerMicron()
    top = layout.create_cell("placement")
    names = [name for _, name, _ in UNITS] + [OTHER[0], MACRO[0], "outline"]
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    patterns = [(re.compile(rf"^{pattern}[./]"), name) for pattern, name, _ in UNITS]

    die = block.getDieArea()
    frame = kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    top.shapes(layers["outline"]).insert(frame - frame.sized(-300))
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if inst.getMaster().isBlock():
            top.shapes(layers[MACRO[0]]).insert(shape)
            continue
        plain = inst.getName().replace("\\", "")
        unit = next((name for pattern, name in patterns if pattern.match(plain)), OTHER[0])
        top.shapes(layers[unit]).insert(shape)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                top.shapes(layers["outline"]).insert(
                    kdb.Box(pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax()).enlarged(200))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {name: colour for _, name, colour in UNITS}
    colours.update({OTHER[0]: OTHER[1], MACRO[0]: MACRO[1], "outline": 0x000000})
    for name in names:
        node = lay.LayerPropertiesNode()
        node.source = f"{names.index(name) + 1}/0@{index + 1}"
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
        node.name = name
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    width = 2400
    height = max(200, int(width * die.dy() / die.dx()) + 40)
    view.save_image(sys.argv[2], width, height)
    print(f"Picture: {sys.argv[2]}, {width} x {height}")
    for _, name, colour in UNITS:
        print(f"  #{colour:06x} {name}")
    print(f"  #{OTHER[1]:06x} {OTHER[0]}")


if __name__ == "__main__":
    main()
