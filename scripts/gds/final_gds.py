# ----------------------------------------------------------------------------
# final_gds.py  Seal ring and density fill of the chip
# ----------------------------------------------------------------------------

import time
import pya

# klayout -zz -r scripts/gds/final_gds.py -rd input=GDS -rd seal=GDS -rd output=GDS -rd threads=N

threads = int(globals().get("threads", 4))
started = time.time()


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


# ============================================================================
# Layers and rules
# ============================================================================

DIE_AREA       = (189, 4)
EDGE_SEAL      = (39, 0)
EDGE_SEAL_AREA = (39, 4)
BOND_PAD       = (41, 0)
TRANS          = (26, 0)
NO_METAL_FILL  = (160, 0)
ACTIV          = 1
GATPOLY        = 5

DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24

# Every metal keeps its space from shapes on its drawing, pin, filler,
# nofill and slit purposes and from the metal-fill blocking layer. The
# sign-off parasitics come from the database, which holds no fill, so each
# metal keeps the widest space from signal metal that still leaves every
# 800 um window over the core some points above MFil.h: 0.5 um on Metal2
# and Metal3, 0.6 um on Metal4 (its thinnest window had 3 points at 0.8 um
# on the trial layout) and 0.8 um on Metal5. The TopMetal space
# covers TMFil.d to TRANS as well as TMFil.c.
# A pattern is (box width, box height, pitch x, pitch y) in um, largest
# first. Only Metal2 takes the denser first pattern, which its global
# density needs outside the core.
SMALL_SQUARES = [(3.0, 3.0, 3.42, 3.42), (2.0, 2.0, 2.42, 2.42), (1.4, 1.4, 1.82, 1.82), (1.0, 1.0, 1.42, 1.42)]
METALS = {
    "Metal1":    {"layer": 8,   "space": 0.6, "pattern": [(4.2, 4.2, 5.0, 5.0), (3.0, 2.0, 3.6, 3.78), (1.6, 1.6, 2.6, 2.6)]},
    "Metal2":    {"layer": 10,  "space": 0.5, "pattern": [(4.0, 4.0, 4.42, 4.42)] + SMALL_SQUARES},
    "Metal3":    {"layer": 30,  "space": 0.5, "pattern": [(3.5, 3.5, 4.5, 4.5)] + SMALL_SQUARES},
    "Metal4":    {"layer": 50,  "space": 0.6, "pattern": [(3.5, 3.5, 4.5, 4.5)] + SMALL_SQUARES},
    "Metal5":    {"layer": 67,  "space": 0.8, "pattern": [(3.5, 3.5, 4.5, 4.5)] + SMALL_SQUARES},
    "TopMetal1": {"layer": 126, "space": 5.0, "pattern": [(8.0, 8.0, 11.5, 11.5)]},
    "TopMetal2": {"layer": 134, "space": 5.0, "pattern": [(8.0, 8.0, 11.5, 11.5)]},
}

# Filler to filler (MFil.b, TMFil.b) and metal filler to TRANS (MFil.d)
FILL_SPACE  = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.42, "Metal5": 0.42,
               "TopMetal1": 3.0, "TopMetal2": 3.0}
TRANS_SPACE = 1.0

# The memories own Metal1 to Metal4 inside their outlines. In the rows,
# Metal1 fill finds room only between the rails over runs of filler cells,
# which the second Metal1 pattern fits.
MACRO_METALS = ("Metal1", "Metal2", "Metal3", "Metal4")

# Activ and GatPoly fill share one pattern, a GatPoly square over a smaller
# Activ square, so that both reach their density outside the cells. The
# GatPoly rim of 0.2 um covers the 0.18 um end cap that GFil.j asks for.
DEVICE_PATTERN = {"activ": 4.4, "gatpoly": 4.8, "pitch": 5.6}

# Activ, GatPoly, Cont, nSD:block, pSD, TRANS, SalBlock, NWell, nBuLay and
# PWell:block keep the widest of the filler spaces, AFil.i's 1.5 um
DEVICE_SPACE  = 1.5
DEVICE_LAYERS = [(1, 0), (1, 20), (1, 22), (1, 23), (5, 0), (5, 22), (5, 23), (6, 0), (7, 21), (14, 0),
                 (26, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Clearances in um
SEAL_MARGIN      = 5.0
BOND_PAD_TO_SEAL = 25.0

# Pad ring cells, memories and standard cells by name. The DEF reader makes
# a VIA_ cell for each via.
PAD_CELLS      = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad_")
MACRO_CELLS    = ("RM_IHPSG13_",)
VIA_CELLS      = ("VIA_",)
STANDARD_CELLS = ("sg13g2_",)

TILE_UM        = 200.0
TILE_BORDER_UM = 5.0

# ============================================================================
# Design and seal ring
# ============================================================================

layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"{input}: expected one top cell, found {len(layout.top_cells())}")
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def index(pair):
    return layout.layer(*pair)


outline = pya.Region(top.shapes(index(DIE_AREA)))
if outline.count() != 1 or not outline[0].is_box():
    raise RuntimeError(f"{input}: expected one DIEAREA box in {top.name}")
die = outline.bbox()
log(f"Read {top.name}, die {die.to_dtype(dbu)}")

# The seal ring comes as the kit's PCell placed in its own top cell
own_cells = {cell.cell_index() for cell in layout.each_cell()}
layout.read(seal)
seal_tops = [cell for cell in layout.top_cells() if cell.cell_index() not in own_cells]
if len(seal_tops) != 1:
    raise RuntimeError(f"{seal}: expected one top cell")
seal_top = seal_tops[0]
seal_cells = {instance.cell_index for instance in seal_top.each_inst()}
for instance in seal_top.each_inst():
    top.insert(instance.cell_inst)
layout.delete_cell(seal_top.cell_index())

seal_area = pya.Region(top.begin_shapes_rec(index(EDGE_SEAL_AREA)))
if seal_area.bbox() != die:
    raise RuntimeError(f"seal ring boundary {seal_area.bbox().to_dtype(dbu)} is not the die {die.to_dtype(dbu)}")
seal_ring = pya.Region(top.begin_shapes_rec(index(EDGE_SEAL))).merged()
inside_seal = seal_ring.holes()
if inside_seal.is_empty():
    raise RuntimeError("the seal ring encloses no area")

# Pads that come too near the seal ring break the kit's recommended Pad.dR
bond_pads = pya.Region(top.begin_shapes_rec(index(BOND_PAD))).merged()
too_near = bond_pads.separation_check(seal_ring, um(BOND_PAD_TO_SEAL))
if too_near.count() or not bond_pads.not_inside(inside_seal).is_empty():
    raise RuntimeError(f"{too_near.count()} bond pad edges lie within {BOND_PAD_TO_SEAL} um of the seal ring"
                       f" or outside it, first at {too_near[0].bbox().to_dtype(dbu) if too_near.count() else '-'}")
log(f"Seal ring added, {bond_pads.count()} bond pads at least {BOND_PAD_TO_SEAL} um inside it")

# ============================================================================
# Keep-outs
# ============================================================================

# Device fill stays out of every cell, filler cells included, and so out of
# the rows of a routed design. Any top-level cell that is not a via, a
# standard cell, a pad ring cell or a memory with its layout stops the run,
# since fill would otherwise cover a block that nothing keeps it out of.
pads, macros, cells = pya.Region(), pya.Region(), pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(VIA_CELLS) or instance.cell_index in seal_cells:
        continue
    if name.startswith(MACRO_CELLS):
        if instance.cell.bbox().empty():
            raise RuntimeError(f"{input}: memory {name} has no layout")
        macros.insert(instance.bbox())
    elif not name.startswith(PAD_CELLS + STANDARD_CELLS):
        raise RuntimeError(f"{input}: {name} is neither a standard cell, a pad ring cell nor a memory")
    if instance.cell.bbox().empty():
        continue
    box = instance.bbox()
    cells.insert(box)
    if name.startswith(PAD_CELLS):
        pads.insert(box)

fill_area = inside_seal.sized(-um(SEAL_MARGIN))
log(f"{cells.count()} cells, {pads.count()} of them in the pad ring, {macros.count()} macros")

# ============================================================================
# Fill regions in tiles
# ============================================================================

tiles = pya.TilingProcessor()
tiles.dbu = dbu
tiles.scale_to_dbu = False
tiles.threads = threads
tiles.tile_size(TILE_UM, TILE_UM)
tiles.tile_border(TILE_BORDER_UM, TILE_BORDER_UM)
tiles.frame = die.to_dtype(dbu)
tiles.input("fill_area", fill_area)
tiles.input("pads", pads)
tiles.input("macros", macros)
tiles.input("cells", cells)
tiles.input("trans", pya.RecursiveShapeIterator(layout, top, index(TRANS)))

allowed = {}
for name, metal in METALS.items():
    layer = metal["layer"]
    sources = [index((layer, purpose)) for purpose in (DRAWING, PIN, FILLER, NOFILL, SLIT)] + [index(NO_METAL_FILL)]
    tiles.input(name, pya.RecursiveShapeIterator(layout, top, sources))
    tiles.var(f"{name}_space", um(metal["space"]))
    tiles.var(f"{name}_trans", um(max(metal["space"], TRANS_SPACE)))
    allowed[name] = pya.Region()
    tiles.output(f"{name}_out", allowed[name])
    blocked = "pads + macros" if name in MACRO_METALS else "pads"
    tiles.queue(f"_output({name}_out, (fill_area & _tile) - ({name} + {blocked}).sized({name}_space)"
                f" - trans.sized({name}_trans))")

tiles.input("devices", pya.RecursiveShapeIterator(layout, top, [index(pair) for pair in DEVICE_LAYERS]))
tiles.var("device_space", um(DEVICE_SPACE))
allowed["device"] = pya.Region()
tiles.output("device_out", allowed["device"])
tiles.queue("_output(device_out, (fill_area & _tile) - (devices + cells).sized(device_space))")

tiles.execute("fill regions")
log("Fill regions found")

# ============================================================================
# Fill
# ============================================================================

def fill_cell(name, shapes):
    cell = layout.create_cell(f"{top.name}_fill_{name}")
    for pair, box in shapes:
        cell.shapes(index(pair)).insert(box)
    return cell


def placed(cell):
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


# Each fill polygon takes its own raster. Polygons too small for a pattern
# go on to the next one, as does what a pattern leaves of the others.
def place(region, cell, width, height, pitch_x, pitch_y):
    """Fill the region and return what is left a pitch gap away from the fill."""
    rest, unfilled = pya.Region(), pya.Region()
    gap = pya.Vector(um(pitch_x - width), um(pitch_y - height))
    top.fill_region(region, cell.cell_index(), pya.Box(0, 0, um(width), um(height)),
                    pya.Vector(um(pitch_x), 0), pya.Vector(0, um(pitch_y)), None, rest, gap, unfilled)
    return (rest + unfilled).merged(), placed(cell)


def fill_squares(cells, layer):
    iterator = pya.RecursiveShapeIterator(layout, top, layer)
    iterator.unselect_all_cells()
    iterator.select_cells([cell.cell_index() for cell in cells])
    squares = pya.Region(iterator)
    squares.merged_semantics = False
    return squares


def too_close(cells, layer, space):
    """Return the fill squares that come closer than the space to another one."""
    squares = fill_squares(cells, layer)
    grow = (um(space) + 1) // 2
    grown = squares.sized(grow)
    grown.merged_semantics = False
    close = grown.interacting(grown.merged(False, 2))
    close.merged_semantics = False
    return close.sized(-grow)


# fill_region also refills what its first raster leaves of a polygon, with
# rasters of its own, and polygons that meet at a corner take one each. Their
# squares can come closer than the filler space, and those squares are taken
# out again, single ones or members of an array.
def take_out(squares, cells):
    indices = {cell.cell_index() for cell in cells}
    corners = {(polygon.bbox().left, polygon.bbox().bottom) for polygon in squares.each()}
    arrays = {}
    for polygon in squares.each():
        for instance in top.each_overlapping_inst(polygon.bbox()):
            if instance.cell_index in indices:
                arrays[(instance.cell_index, str(instance.cell_inst))] = instance
    kept = []
    for instance in arrays.values():
        array = instance.cell_inst
        rows, columns = (array.na, array.nb) if array.is_regular_array() else (1, 1)
        for i in range(rows):
            for j in range(columns):
                shift = array.trans.disp + array.a * i + array.b * j
                if (shift.x, shift.y) not in corners:
                    kept.append(pya.CellInstArray(array.cell_index, pya.Trans(shift)))
        top.erase(instance)
    for array in kept:
        top.insert(array)


for name, metal in METALS.items():
    layer = index((metal["layer"], FILLER))
    region = allowed[name].merged()
    cells = []
    for step, (width, height, pitch_x, pitch_y) in enumerate(metal["pattern"]):
        cell = fill_cell(f"{name}_{step}", [((metal["layer"], FILLER), pya.Box(0, 0, um(width), um(height)))])
        region, _ = place(region, cell, width, height, pitch_x, pitch_y)
        cells.append(cell)

    crowded = too_close(cells, layer, FILL_SPACE[name])
    take_out(crowded, cells)
    if not too_close(cells, layer, FILL_SPACE[name]).is_empty():
        raise RuntimeError(f"{name} fill squares closer than {FILL_SPACE[name]} um"
                           f" after {crowded.count()} were taken out")
    placed_area = sum(placed(cell) * width * height for cell, (width, height, _, _) in zip(cells, metal["pattern"]))
    log(f"{name:9s} fill {100 * placed_area / die.to_dtype(dbu).area():5.2f} % of the die,"
        f" {crowded.count()} squares taken out")

activ, gatpoly, pitch = DEVICE_PATTERN["activ"], DEVICE_PATTERN["gatpoly"], DEVICE_PATTERN["pitch"]
rim = (gatpoly - activ) / 2
cell = fill_cell("ActivGatPoly", [((ACTIV, FILLER), pya.Box(um(rim), um(rim), um(rim + activ), um(rim + activ))),
                                  ((GATPOLY, FILLER), pya.Box(0, 0, um(gatpoly), um(gatpoly)))])
_, count = place(allowed["device"].merged(), cell, gatpoly, gatpoly, pitch, pitch)
for name, side in (("Activ", activ), ("GatPoly", gatpoly)):
    log(f"{name:9s} fill {100 * count * side * side / die.to_dtype(dbu).area():5.2f} % of the die")

# ============================================================================
# Output
# ============================================================================

options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(output, options)
log(f"Wrote {output}")
