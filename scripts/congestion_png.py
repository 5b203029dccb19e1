# ----------------------------------------------------------------------------
# congestion_png.py  Global route congestion picture of a database
# ----------------------------------------------------------------------------

# openroad -python -exit -no_splash -threads 2 scripts/congestion_png.py --odb ODB --png PNG

import argparse
import bisect
import os
import sys

import klayout.db as kdb
import klayout.lay as klay
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=900)
arguments = parser.parse_args()
if not os.path.isfile(arguments.odb):
    sys.exit(f"no database at {arguments.odb}")

openroad_tech = Tech()
design = Design(openroad_tech)
design.readDb(arguments.odb)
block = design.getBlock()
tech = block.getTech()
grid = block.getGCellGrid()
if grid is None or not any(net.getGuides() for net in block.getNets()):
    sys.exit(f"{arguments.odb} holds no global route")

grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
columns = len(grid_x)
rows = len(grid_y)
die = block.getDieArea()
layers = [tech.findRoutingLayer(level)
          for level in range(block.getMinRoutingLayer(), block.getMaxRoutingLayer() + 1)]

# ============================================================================
# Demand from the route guides
# ============================================================================

# Usage is counted as the router counts it: one track for every net that
# crosses the edge from a gcell to its right or upper neighbour.
demand = {layer.getName(): [[0] * rows for _ in range(columns)] for layer in layers}

for net in block.getNets():
    crossings = set()
    for guide in net.getGuides():
        name = guide.getLayer().getName()
        if name not in demand:
            continue
        box = guide.getBox()
        first_column = bisect.bisect_right(grid_x, box.xMin()) - 1
        last_column = bisect.bisect_left(grid_x, box.xMax()) - 1
        first_row = bisect.bisect_right(grid_y, box.yMin()) - 1
        last_row = bisect.bisect_left(grid_y, box.yMax()) - 1
        if last_column > first_column:
            for column in range(first_column, last_column):
                crossings.add((name, column, first_row))
        elif last_row > first_row:
            for row in range(first_row, last_row):
                crossings.add((name, first_column, row))
    for name, column, row in crossings:
        demand[name][column][row] += 1

# ============================================================================
# Capacity left after reserves and blockages
# ============================================================================

# The gcell grid stored in the database is the router's last view, and
# after an incremental route on a loaded database it holds only the nets
# that were routed again. It is rebuilt here instead. With the guides
# dropped from memory, the router's own set-up writes each gcell's tracks
# and the tracks it takes away for layer reserves, macros and the supply
# grid. The database file is never written.
for net in block.getNets():
    net.clearGuides()
design.evalTclString("global_route -start_incremental")
design.evalTclString("global_route -end_incremental")

grid = block.getGCellGrid()
if list(grid.getGridX()) != grid_x or list(grid.getGridY()) != grid_y:
    sys.exit("the router built a different gcell grid")

available = {}
for layer in layers:
    name = layer.getName()
    available[name] = [[int(grid.getCapacity(layer, column, row) - grid.getUsage(layer, column, row))
                        for row in range(rows)] for column in range(columns)]

# ============================================================================
# Usage per gcell
# ============================================================================

# All layers together give the colour. A gcell where any one layer carries
# more nets than it has tracks is marked apart, as such a gcell is hidden
# in the sum when the layers above it are free.
combined = [[None] * rows for _ in range(columns)]
overflow = [[False] * rows for _ in range(columns)]
peak_combined = (0.0, 0, 0)
peak_layer = (0.0, None, 0, 0)
for column in range(columns):
    for row in range(rows):
        used_sum = 0
        tracks_sum = 0
        for layer in layers:
            name = layer.getName()
            tracks = max(0, available[name][column][row])
            used = demand[name][column][row]
            used_sum += used
            tracks_sum += tracks
            if used > tracks:
                overflow[column][row] = True
            if used > 0:
                ratio = used / tracks if tracks > 0 else float("inf")
                if ratio > peak_layer[0]:
                    peak_layer = (ratio, name, column, row)
        if tracks_sum > 0:
            combined[column][row] = used_sum / tracks_sum
            if combined[column][row] > peak_combined[0]:
                peak_combined = (combined[column][row], column, row)
        elif used_sum > 0:
            overflow[column][row] = True

microns = block.getDbUnitsPerMicron()


def centre(column, row):
    x = (grid_x[column] + (grid_x[column + 1] if column + 1 < columns else die.xMax())) / 2
    y = (grid_y[row] + (grid_y[row + 1] if row + 1 < rows else die.yMax())) / 2
    return f"({x / microns:.0f}, {y / microns:.0f}) um"


for layer in layers:
    name = layer.getName()
    used = sum(map(sum, demand[name]))
    tracks = sum(max(0, value) for line in available[name] for value in line)
    over = sum(1 for column in range(columns) for row in range(rows)
               if demand[name][column][row] > max(0, available[name][column][row]))
    print(f"{name:8s} demand {used:8d}  capacity {tracks:8d}  usage {100.0 * used / tracks:5.1f}%  "
          f"gcells over capacity {over}")

overflow_count = sum(map(sum, overflow))
high_count = sum(1 for line in combined for value in line if value is not None and value >= 0.8)
ratio, column, row = peak_combined
summary = f"Peak {100 * ratio:.0f}% of all layers near {centre(column, row)}, {high_count} gcells at 80% or more"
ratio, name, column, row = peak_layer
ratio_text = "a net with no track" if ratio == float("inf") else f"{100 * ratio:.0f}%"
layer_summary = (f"Worst single layer {ratio_text} on {name} near {centre(column, row)}, "
                 f"{overflow_count} gcells with a layer over capacity")
print(summary)
print(layer_summary)

# ============================================================================
# Picture
# ============================================================================

# Upper bound of each bin, colour
BINS = [
    (0.1, 0xffffe0), (0.2, 0xfff3b0), (0.3, 0xffe080), (0.4, 0xfec65a), (0.5, 0xfda144),
    (0.6, 0xfb7a35), (0.7, 0xef4a2b), (0.8, 0xd42020), (0.9, 0xad0a26), (1.0, 0x7a0026),
]
OVER_COLOUR    = 0x3f007d
BLOCKED_COLOUR = 0xb0b0b0
FRAME_COLOUR   = 0x000000
PAD_COLOUR     = 0x606060

layout = kdb.Layout()
layout.dbu = 1.0 / microns
top = layout.create_cell("congestion")
heat_layers = [layout.layer(number, 0) for number in range(len(BINS))]
over_layer = layout.layer(20, 0)
blocked_layer = layout.layer(21, 0)
pad_layer = layout.layer(22, 0)
frame_layer = layout.layer(23, 0)
text_layer = layout.layer(24, 0)

# Heat map
regions = {layer: kdb.Region() for layer in heat_layers + [over_layer, blocked_layer]}
for column in range(columns):
    x_max = grid_x[column + 1] if column + 1 < columns else die.xMax()
    for row in range(rows):
        y_max = grid_y[row + 1] if row + 1 < rows else die.yMax()
        ratio = combined[column][row]
        if overflow[column][row]:
            target = over_layer
        elif ratio is None:
            target = blocked_layer
        else:
            target = heat_layers[min(bisect.bisect_left([bound for bound, _ in BINS], ratio), len(BINS) - 1)]
        regions[target].insert(kdb.Box(grid_x[column], grid_y[row], x_max, y_max))
for layer, region in regions.items():
    top.shapes(layer).insert(region.merged())

# Die, core, macros and pads
core = block.getCoreArea()
outlines = [die, core] + [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
for box in outlines:
    top.shapes(frame_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for inst in block.getInsts():
    if inst.getMaster().isPad():
        box = inst.getBBox()
        top.shapes(pad_layer).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Text and legend, sized in pixels of the final picture
pixel = die.dx() / (arguments.width * 0.94)
font = kdb.TextGenerator.default_generator()
font_scale = 12 * pixel * layout.dbu / (font.height() * font.dbu())


def write(text, x, y):
    top.shapes(text_layer).insert(font.text(text, layout.dbu, font_scale).moved(int(x), int(y)))


def swatch(layer, x, y):
    top.shapes(layer).insert(kdb.Box(int(x), int(y), int(x + 40 * pixel), int(y + 14 * pixel)))
    top.shapes(frame_layer).insert(kdb.Box(int(x), int(y), int(x + 40 * pixel), int(y + 14 * pixel)))


layer_range = f"{layers[0].getName()} to {layers[-1].getName()}"
write(f"{block.getName()} global route congestion, {layer_range} together, "
      f"{grid_x[1] / microns:.1f} um gcells", die.xMin(), die.yMax() + 64 * pixel)
write("Routed demand over the tracks left after layer reserves, macros and supply grid",
      die.xMin(), die.yMax() + 46 * pixel)
write(summary, die.xMin(), die.yMax() + 28 * pixel)
write(layer_summary, die.xMin(), die.yMax() + 10 * pixel)

legend_y = die.yMin() - 30 * pixel
for index, layer in enumerate(heat_layers):
    swatch(layer, die.xMin() + index * 40 * pixel, legend_y)
for index in range(0, len(BINS) + 1, 2):
    write(f"{index * 10}%", die.xMin() + index * 40 * pixel - 8 * pixel, legend_y - 20 * pixel)
swatch(over_layer, die.xMin() + 440 * pixel, legend_y)
write("a layer over capacity", die.xMin() + 486 * pixel, legend_y)
swatch(blocked_layer, die.xMin() + 700 * pixel, legend_y)
write("no track", die.xMin() + 746 * pixel, legend_y)

view = klay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
styles = [(layer, colour, 0) for layer, (_, colour) in zip(heat_layers, BINS)]
styles += [(over_layer, OVER_COLOUR, 0), (blocked_layer, BLOCKED_COLOUR, 0), (pad_layer, PAD_COLOUR, 0),
           (frame_layer, FRAME_COLOUR, 1), (text_layer, FRAME_COLOUR, 0)]
for layer, colour, stipple in styles:
    node = klay.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = stipple
    node.width = 2 if layer == frame_layer else 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_box(kdb.DBox(die.xMin() - 27 * pixel, die.yMin() - 60 * pixel,
                       die.xMax() + 27 * pixel, die.yMax() + 88 * pixel) * layout.dbu)
height = round(arguments.width * (die.dy() + 148 * pixel) / (die.dx() + 54 * pixel))
view.save_image(arguments.png, arguments.width, height)
print(f"{arguments.png} {arguments.width} x {height} pixels")
