# ============================================================================
# layout_picture.py : routed layout of the GDS, as PNG
# ============================================================================
#
# klayout -zz -r flow/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG

import klayout.lay as lay

WIDTH = 2400

# Routing layers and their colours, lower layers paler so that the upper
# routing shows through
COLOURS = {
    "M2 drawing": 0xd8d8d8,
    "M3 drawing": 0xa8c8e8,
    "M4 drawing": 0x3070c0,
    "M5 drawing": 0x30a050,
    "M6 drawing": 0xe08020,
    "M7 drawing": 0xc02040,
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("text-visible", "false")
view.max_hier()

iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    name = " ".join(layer.name.split()[3:])
    layer.visible = name in COLOURS
    if layer.visible:
        layer.fill_color = COLOURS[name]
        layer.frame_color = COLOURS[name]
        layer.dither_pattern = 0
        layer.transparent = False
    view.set_layer_properties(iterator, layer)
    iterator.next()

# The picture spans the top cell's extent, with no margin
cell_box = view.cellview(0).layout().top_cell().dbbox()
height = int(WIDTH * cell_box.height() / cell_box.width()) + 1
view.save_image_with_options(png, WIDTH, height, 0, 0, 0, cell_box, False)
