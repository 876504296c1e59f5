# ============================================================================
# drop_map.py : static supply drop of one net, as PNG
# ============================================================================
"""Draws the drop map of one supply net from sign-off's voltage file.

Run with `openroad -python -exit scripts/drop_map.py DB VOLTAGES PICTURE RUN`,
where VOLTAGES is ir/NET.voltage.csv of a sign-off run on the database DB.
Each square of BIN um takes the largest drop of the cell pins in it, and
each macro is filled with its own drop. The limit is read from the project's
limits file.
"""

import argparse
import csv
import pathlib
import sys
import tomllib

import klayout.db as kdb
import klayout.lay as lay
import odb

LIMITS = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "rdoq.limits.toml"
SUPPLY = 0.7
BIN = 2.0
WIDTH = 2400
LINE = 4.0

# Scale steps as fractions of the limit, finer at the low end where most
# cells are, and their colours
UNDER = [0.0, 0.05, 0.1, 0.15, 0.2, 0.3, 0.45, 0.65, 0.85]
OVER = [1.0, 1.25, 1.5, 1.75, 2.0]
COLOURS = [0x440154, 0x472d7b, 0x3b528b, 0x2c728e, 0x21918c, 0x28ae80, 0x5ec962, 0xaddc30, 0xfde725,
           0xfdae61, 0xf46d43, 0xd73027, 0xa50026, 0x67001f]
DARK = {0, 1, 2, 3, 4, 11, 12, 13}
INK = 0x212121
PAPER = 0xffffff

MACROS = {
    "u_bank_a0": "bank a0",
    "u_bank_a1": "bank a1",
    "u_bank_b0": "bank b0",
    "u_bank_b1": "bank b1",
    "u_rate0": "rate 0",
    "u_rate1": "rate 1",
    "u_snapshot": "snapshot",
}


def label(text, x, y, unit, centred=True):
    shape = kdb.Text(text, kdb.Trans(kdb.Vector(int(x * unit), int(y * unit))))
    shape.halign = kdb.Text.HAlignCenter if centred else kdb.Text.HAlignLeft
    shape.valign = kdb.Text.VAlignCenter
    return shape


def read_drops(path, power):
    pins = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (SUPPLY - volts) if power else volts
            pins.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop * 1e3))
    if not pins:
        sys.exit(f"drop_map: no pin in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("voltages")
    parser.add_argument("picture")
    parser.add_argument("run")
    args = parser.parse_args()

    limit_pct = tomllib.loads(LIMITS.read_text())["limits"]["ir_drop_pct"]
    limit = SUPPLY * limit_pct * 10
    edges = [fraction * limit for fraction in UNDER + OVER]

    def level(drop):
        return max(index for index, edge in enumerate(edges) if drop >= edge or index == 0)

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    name = pathlib.Path(args.voltages).name.split(".")[0]
    net = block.findNet(name)
    if net is None:
        sys.exit(f"drop_map: no net {name} in {args.database}")
    pins = read_drops(args.voltages, net.getSigType() == "POWER")

    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros[inst.getName().replace("\\", "")] = kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Largest drop in every bin, and each macro's own
    bins = {}
    macro_drop = {}
    for instance, x, y, drop in pins:
        if instance in macros:
            macro_drop[instance] = max(drop, macro_drop.get(instance, 0.0))
            continue
        key = (int(x / BIN), int(y / BIN))
        bins[key] = max(drop, bins.get(key, 0.0))
    missing = sorted(set(macros) - set(macro_drop))
    if missing:
        sys.exit(f"drop_map: no voltage for {', '.join(missing)}")

    layout = kdb.Layout()
    layout.dbu = 1.0 / unit
    top = layout.create_cell("drop")
    colours = COLOURS + [INK, PAPER]
    layers = [layout.layer(index + 1, 0) for index in range(len(colours))]
    ink, paper = layers[-2], layers[-1]
    regions = [kdb.Region() for _ in edges]
    size = int(BIN * unit)
    for (column, row), drop in bins.items():
        regions[level(drop)].insert(kdb.Box(column * size, row * size, (column + 1) * size, (row + 1) * size))
    for index, region in enumerate(regions):
        top.shapes(layers[index]).insert(region.merged() & kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())))

    # Die and macros
    frame = kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    top.shapes(ink).insert(frame - frame.sized(-150))
    for instance, box in macros.items():
        wrapper = next((key for key in MACROS if instance.startswith(key + "/")), instance.split("/")[0])
        drop = macro_drop[instance]
        outline = kdb.Region(box)
        top.shapes(layers[level(drop)]).insert(box)
        top.shapes(ink).insert(outline - outline.sized(-250))
        centre = box.center()
        lettering = top.shapes(paper if level(drop) in DARK else ink)
        lettering.insert(label(MACROS.get(wrapper, wrapper), centre.x / unit, centre.y / unit + LINE / 2, unit))
        lettering.insert(label(f"{drop:.1f} mV", centre.x / unit, centre.y / unit - LINE / 2, unit))

    # Title over the die
    worst_instance, worst = max(((pin[0], pin[3]) for pin in pins), key=lambda item: item[1])
    title = (f"{name} static drop, run {args.run}: worst {worst:.1f} mV ({worst / SUPPLY / 10:.2f}%) "
             f"at {worst_instance.split('/')[0]}, limit {limit:.1f} mV ({limit_pct}%)")
    top.shapes(ink).insert(label(title, die.xMin() / unit, die.yMax() / unit + LINE, unit, centred=False))

    # Scale under the die
    swatch = (die.dx() / unit) / len(edges)
    for index, lower in enumerate(edges):
        x = die.xMin() / unit + index * swatch
        y = die.yMin() / unit - 2 * LINE
        top.shapes(layers[index]).insert(kdb.Box(int(x * unit), int(y * unit), int((x + 0.2 * swatch) * unit), int((y + 0.8 * LINE) * unit)))
        words = f"{lower:.1f} to {edges[index + 1]:.1f} mV" if index + 1 < len(edges) else f"over {lower:.1f} mV"
        top.shapes(ink).insert(label(words, x + 0.24 * swatch, y + 0.4 * LINE, unit, centred=False))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for number, colour in enumerate(colours):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    area = top.bbox().to_dtype(1.0 / unit).enlarged(2.0, 2.0)
    height = int(WIDTH * area.height() / area.width()) + 1
    view.save_image_with_options(args.picture, WIDTH, height, 0, 3, 0, area, False)
    print(f"drop_map: {args.picture}, {WIDTH} x {height}, worst {worst:.2f} mV at {worst_instance}")


main()
