# ----------------------------------------------------------------------------
# gds_png.py  Small picture of the final GDS
# ----------------------------------------------------------------------------

import pya

# klayout -zz -r scripts/gds_png.py -rd gds=GDS -rd png=PNG

# Name, source, colour, stipple; later rows are drawn over earlier ones.
# Metal1, fill and the marker layers are left out so that the signal
# routing, the TopMetal grid and the pad openings stay readable.
SHOWN = [
    ("Metal2",    "10/0",   0x6090d0, 2),
    ("Metal3",    "30/0",   0x40a060, 2),
    ("Metal4",    "50/0",   0xa060c0, 2),
    ("Metal5",    "67/0",   0xc0a030, 2),
    ("TopMetal1", "126/0",  0xe07010, 5),
    ("TopMetal2", "134/0",  0xc01010, 9),
    ("Passiv",    "9/0",    0x303030, 0),
    ("EdgeSeal",  "39/0",   0x606060, 0),
    ("macros",    "1000/0", 0x000000, 1),
]
SIZE = 1000

view = pya.LayoutView()
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = layout.top_cell()

# SRAM outlines
# Drawn in memory only, on a layer number that the kit does not use
outline = layout.layer(1000, 0)
macros = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        top.shapes(outline).insert(instance.bbox())
        macros += 1
if macros == 0:
    raise RuntimeError(f"no SRAM macro in the top cell of {gds}")

# Layers
view.clear_layers()
view.max_hier()
for name, source, colour, stipple in SHOWN:
    node = pya.LayerPropertiesNode()
    node.name = name
    node.source = source + "@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = 3 if name == "macros" else 1
    view.insert_layer(view.end_layers(), node)

# Picture
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, SIZE, SIZE)
print(f"{png}: {top.name}, {macros} macros, {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")
