# ============================================================================
# layout_picture.py : routed layout of the GDS, as PNG
# ============================================================================
#
# klayout -zz -r flow/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd png=PNG

import klayout.lay as lay

WIDTH = 1600

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Drawn metal from M2 to M7 only, so that the routing shows
shown = {"M2 drawing", "M3 drawing", "M4 drawing", "M5 drawing", "M6 drawing", "M7 drawing"}
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    visible = " ".join(layer.name.split()[3:]) in shown
    layer.visible = visible
    view.set_layer_properties(iterator, layer)
    iterator.next()

# The picture spans the top cell's extent, with no margin
cell_box = view.cellview(0).layout().top_cell().dbbox()
height = int(WIDTH * cell_box.height() / cell_box.width()) + 1
view.save_image_with_options(png, WIDTH, height, 0, 0, 0, cell_box, False)
