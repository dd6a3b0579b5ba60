# ============================================================================
# activ_fill.py    Activ fill shapes into the final GDS
# ============================================================================

import os
import sys
import time

import pya

gds = os.environ["FILL_GDS"]


def fail(message):
    print(f"FILL FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------

# The kit's Activ fill pattern is 3.4 um squares on a 5 um pitch, within
# the fill width of 1 to 5 um (AFil.a1, AFil.a) and well apart (AFil.b).
# Each free area takes its own pattern origin, so that the narrow strips
# along the die edges hold a full row.
SQUARE = 3.4
PITCH = 5.0

# Keep-out around each drawn layer, um. Wells and the buried layer keep
# fill 1 um from their edges on either side (AFil.d), and PWell:block 1.5 um
# (AFil.i).
#
# layer         gds       keep-out  edges only
KEEPOUTS = [
    ("Activ",      (1, 0),   0.42,     False),   # AFil.c1
    ("GatPoly",    (5, 0),   1.10,     False),   # AFil.c
    ("Cont",       (6, 0),   1.10,     False),   # AFil.c
    ("TRANS",      (26, 0),  1.00,     False),   # AFil.e
    ("NWell",      (31, 0),  1.00,     True),    # AFil.d
    ("nBuLay",     (32, 0),  1.00,     True),    # AFil.d
    ("PWellBlock", (46, 21), 1.50,     False),   # AFil.i, AFil.j
    ("ActivNoFill", (1, 23), 0.00,     False),
]
FILLER = (1, 22)
OUTLINE = (189, 4)

# The chip may draw its own Cont or GatPoly right at the macro's outline,
# so fill stays clear of every die edge by AFil.c. Fill of an abutted
# neighbour is then 2.2 um away, beyond AFil.b.
EDGE = 1.10

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

start = time.time()
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu


def to_dbu(value):
    return round(value / dbu)


outline_index = layout.find_layer(*OUTLINE)
outlines = [] if outline_index is None else list(top.shapes(outline_index).each())
if len(outlines) != 1:
    fail(f"{top.name} needs exactly one outline on {OUTLINE[0]}/{OUTLINE[1]}, found {len(outlines)}")
die = outlines[0].bbox()

filler_index = layout.layer(*FILLER)
if not top.shapes(filler_index).is_empty():
    fail(f"{top.name} already holds Activ fill")

# ----------------------------------------------------------------------------
# Free area
# ----------------------------------------------------------------------------

# Fill never goes over a cell, so every instance's box is taken out. In
# the rows nothing would fit anyway, since each filler cell carries
# GatPoly and tie contacts.
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
free = pya.Region(die.enlarged(-to_dbu(EDGE), -to_dbu(EDGE))) - cells
print(f"FILL: {cells.count()} instances, free area {free.area() * dbu * dbu:.0f} um2 before keep-outs")

# Only shapes near the free area matter, which spares reading the SRAM
# arrays flat.
search = free.sized(to_dbu(2.0))
keepout = pya.Region()
for name, layer, distance, edges in KEEPOUTS:
    index = layout.find_layer(*layer)
    if index is None:
        continue
    drawn = pya.Region(pya.RecursiveShapeIterator(layout, top, index, search, False))
    drawn.merge()
    grown = drawn.sized(to_dbu(distance))
    if edges:
        grown -= drawn.sized(-to_dbu(distance))
    keepout += grown
    print(f"FILL: {name} {drawn.count()} shapes near the free area")
free -= keepout

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# fill_region places instances, so the squares are placed in a scratch
# cell and copied flat into the top cell, and the scratch cells removed.
square = layout.create_cell("activ_fill_square")
square_box = pya.Box(0, 0, to_dbu(SQUARE), to_dbu(SQUARE))
square.shapes(filler_index).insert(square_box)
scratch = layout.create_cell("activ_fill_scratch")
scratch.fill_region(free, square.cell_index(), square_box,
                    pya.Vector(to_dbu(PITCH), 0), pya.Vector(0, to_dbu(PITCH)), None)

count = 0
for instance in scratch.each_inst():
    array = instance.cell_inst
    for trans in array.each_trans():
        top.shapes(filler_index).insert(square_box.transformed(trans))
        count += 1
layout.delete_cell(scratch.cell_index())
layout.delete_cell(square.cell_index())
if count == 0:
    fail("no room for Activ fill")

fill_area = count * SQUARE * SQUARE
die_area = die.width() * die.height() * dbu * dbu
print(f"FILL: Activ {count} shapes on {FILLER[0]}/{FILLER[1]}, {fill_area:.0f} um2, "
      f"{100 * fill_area / die_area:.2f}% of the die")

partial = gds + ".part"
options = pya.SaveLayoutOptions()
options.format = "GDS2"
layout.write(partial, options)
os.replace(partial, gds)
print(f"FILL: Activ fill written to {gds} in {time.time() - start:.0f} s")
