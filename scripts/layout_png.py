# ----------------------------------------------------------------------------
# layout_png.py  Small picture of a placed or routed design
# ----------------------------------------------------------------------------

import pya

# klayout -zz -r scripts/layout_png.py -rd boxes=BOXES -rd png=PNG

# Kind, colour, stipple (0 solid, 1 hollow)
KINDS = {
    "die":   (0x202020, 1),
    "core":  (0x808080, 1),
    "pad":   (0xd08030, 0),
    "cell":  (0x6f88c8, 0),
    "macro": (0x303030, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(KINDS)}

with open(boxes) as source:
    for line in source:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(value) for value in numbers)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for kind, (colour, stipple) in KINDS.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[kind]).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, 800, 800)
