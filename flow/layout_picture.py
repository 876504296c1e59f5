# ============================================================================
# layout_picture.py : placed units and macros of the layout, as PNG
# ============================================================================
#
# openroad -python -exit flow/layout_picture.py DATABASE PICTURE

import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

WIDTH = 1600
TEXT_HEIGHT = 3.0
MARGIN = 2.0

# Unit pattern, legend name, colour
UNITS = [
    (r"u_coef_in", "coefficient input", 0x8d6e63),
    (r"g_lane\[0\]", "lane 0", 0x1b5e20),
    (r"g_lane\[1\]", "lane 1", 0x388e3c),
    (r"g_lane\[2\]", "lane 2", 0x66bb6a),
    (r"g_lane\[3\]", "lane 3", 0x9ccc65),
    (r"u_tables", "operand tables", 0xf9a825),
    (r"u_network", "network", 0x1565c0),
    (r"g_engine\[0\]", "engine 0", 0xc62828),
    (r"g_engine\[1\]", "engine 1", 0xef6c00),
    (r"u_snapshot", "snapshot queue", 0x00838f),
    (r"u_settle", "settle", 0x7b1fa2),
    (r"u_out", "output", 0xf06292),
    (r"u_regs", "register port", 0x4e342e),
    (r"u_core_reset|u_cfg_reset", "resets", 0x000000),
]
OTHER = ("other cells", 0xbdbdbd)
MACRO_FILL = 0xeeeeee
INK = 0x212121

# Macro wrapper instances and their labels
MACROS = {
    "u_bank_a0": "bank a0",
    "u_bank_a1": "bank a1",
    "u_bank_b0": "bank b0",
    "u_bank_b1": "bank b1",
    "u_rate0": "rate 0",
    "u_rate1": "rate 1",
    "u_snapshot": "snapshot",
}


def text_region(text, x, y, height, unit, rotate=False):
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 1.0 / unit, height / generator.dheight())
    if rotate:
        region.transform(kdb.Trans(kdb.Trans.R90))
    box = region.bbox()
    return region.moved(int(x * unit) - box.center().x, int(y * unit) - box.center().y)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DATABASE PICTURE")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    layout = kdb.Layout()
    layout.dbu = 1.0 / unit
    top = layout.create_cell("layout")
    names = [name for _, name, _ in UNITS] + [OTHER[0], "macro", "ink"]
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(names)}
    colours = {name: colour for _, name, colour in UNITS}
    colours.update({OTHER[0]: OTHER[1], "macro": MACRO_FILL, "ink": INK})
    patterns = [(re.compile(rf"^{pattern}[./]"), name) for pattern, name, _ in UNITS]

    # Die outline
    frame = kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    top.shapes(layers["ink"]).insert(frame - frame.sized(-150))

    # Standard cells by unit
    macros = []
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        box = inst.getBBox()
        shape = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if master.isBlock():
            macros.append((inst.getName().replace("\\", ""), shape))
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
            continue
        plain = inst.getName().replace("\\", "")
        unit_name = next((name for pattern, name in patterns if pattern.match(plain)), OTHER[0])
        top.shapes(layers[unit_name]).insert(shape)

    # Macros, outlined and labelled
    for name, shape in macros:
        wrapper = next((key for key in MACROS if name.startswith(key + "/")), name.split("/")[0])
        label = MACROS.get(wrapper, wrapper)
        outline = kdb.Region(shape)
        top.shapes(layers["macro"]).insert(shape)
        top.shapes(layers["ink"]).insert(outline - outline.sized(-250))
        centre = shape.center()
        tall = shape.height() > 1.5 * shape.width()
        words = text_region(label, centre.x / unit, centre.y / unit, TEXT_HEIGHT, unit, rotate=tall)
        if words.bbox().width() > 0.9 * shape.width():
            words = kdb.Region()
            for line, word in enumerate(label.split()):
                offset = (len(label.split()) / 2 - line - 0.5) * 1.6 * TEXT_HEIGHT
                words.insert(text_region(word, centre.x / unit, centre.y / unit + offset, TEXT_HEIGHT, unit))
        top.shapes(layers["ink"]).insert(words)

    # Legend in two rows under the die
    entries = [(name, name) for _, name, _ in UNITS] + [(OTHER[0], OTHER[0]), ("macro", "SRAM macro")]
    per_row = (len(entries) + 1) // 2
    column = (die.dx() / unit) / per_row
    for index, (layer_name, label) in enumerate(entries):
        row, place = divmod(index, per_row)
        x = die.xMin() / unit + place * column
        y = die.yMin() / unit - (row + 1) * 2.2 * TEXT_HEIGHT
        swatch = kdb.Box(int(x * unit), int(y * unit), int((x + 1.6 * TEXT_HEIGHT) * unit), int((y + TEXT_HEIGHT) * unit))
        top.shapes(layers[layer_name]).insert(swatch)
        if layer_name == "macro":
            edge = kdb.Region(swatch)
            top.shapes(layers["ink"]).insert(edge - edge.sized(-250))
        words = text_region(label, 0, 0, TEXT_HEIGHT, unit)
        box = words.bbox()
        top.shapes(layers["ink"]).insert(words.moved(
            int((x + 2.2 * TEXT_HEIGHT) * unit) - box.left, int((y + TEXT_HEIGHT / 2) * unit) - box.center().y))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for name in names:
        node = lay.LayerPropertiesNode()
        node.source = f"{names.index(name) + 1}/0@{index + 1}"
        node.fill_color = colours[name]
        node.frame_color = colours[name]
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Picture box: the die and the legend, with a thin margin
    area = top.dbbox().enlarged(MARGIN, MARGIN)
    height = int(WIDTH * area.height() / area.width()) + 1
    view.save_image_with_options(sys.argv[2], WIDTH, height, 0, 3, 0, area, False)
    print(f"Picture: {sys.argv[2]}, {WIDTH} x {height}")


if __name__ == "__main__":
    main()
