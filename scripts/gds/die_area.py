# ----------------------------------------------------------------------------
# die_area.py  Die outline of a streamed chip layout
# ----------------------------------------------------------------------------

import pya

# klayout -zz -r scripts/gds/die_area.py -rd input=GDS -rd output=TEXT

DIE_AREA = (189, 4)

layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"{input}: expected one top cell, found {len(layout.top_cells())}")
top = layout.top_cell()

# The streamer writes the DEF's DIEAREA into the top cell on prBoundary
outline = pya.Region(top.shapes(layout.layer(*DIE_AREA)))
if outline.count() != 1 or not outline[0].is_box():
    raise RuntimeError(f"{input}: expected one DIEAREA box on {DIE_AREA[0]}/{DIE_AREA[1]} in {top.name}")
die = outline.bbox().to_dtype(layout.dbu)

with open(output, "w") as text:
    text.write(f"{die.width():.3f} {die.height():.3f} {die.left:.3f} {die.bottom:.3f}\n")
print(f"Die of {top.name}: {die.width():.3f} x {die.height():.3f} um at ({die.left:.3f}, {die.bottom:.3f})")
