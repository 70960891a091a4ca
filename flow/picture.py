# ----------------------------------------------------------------------------
# picture.py
# Layout picture of the final GDS
# ----------------------------------------------------------------------------

import pya

# Only the signal metals M2 to M7 are drawn, so the routing over the cells,
# the macro row and the strip can be told apart. The base layers of the
# cells and the top mesh would cover them.
shown = {20, 30, 40, 50, 60, 70}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
