# ----------------------------------------------------------------------------
# picture.py
# Layout picture of the final GDS
# ----------------------------------------------------------------------------

import pya

# Only the signal metals M3 to M7 are drawn, each in a colour of its own.
# The cells' base layers, the M1 and M2 rails and the top mesh would cover
# the routing over the band, the macro row and the strip.
colours = {30: 0x4080ff, 40: 0xff5050, 50: 0x40c040, 60: 0xffb030, 70: 0xc060ff}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    shown = properties.source_layer in colours and properties.source_datatype == 0
    properties.visible = shown
    if shown:
        colour = colours[properties.source_layer]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.transparent = True
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
