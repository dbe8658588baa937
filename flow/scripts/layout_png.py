# Picture of a routed GDS: the signal and grid metal, M2 to M6
# klayout -b -r layout_png.py -rd gds=IN.gds -rd png=OUT.png -rd width=PIXELS

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

# Lower layers first, so that the straps of M5 and M6 stay on top
for source, colour in [("20/0", 0xd0d0d0), ("30/0", 0x7fb3d5), ("40/0", 0x82c785),
                       ("50/0", 0xe59866), ("60/0", 0xa569bd)]:
    layer = pya.LayerPropertiesNode()
    layer.source = source + "@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 0
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
box = view.cellview(0).layout().top_cell().dbbox()
size = int(width)
view.save_image(png, size, int(size * box.height() / box.width()))
