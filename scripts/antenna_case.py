# ============================================================================
# antenna_case.py    Bad input of antenna-gds-check (klayout -b -r)
# ============================================================================
#
# klayout -b -r scripts/antenna_case.py -rd cells=KIT_CELLS.gds -rd out=OUT.gds
#
# Writes a GDS whose top cell antenna_plate holds one sg13g2_inv_1 and one
# sg13g2_antennanp from the kit's cell library, read at run time. A
# 20 x 20 um Metal2 plate joins the inverter's input pin through a Metal1
# strap and one Via1, a cumulative Metal2 ratio of about 400 um2 over
# 0.24 um2 of gate. The diode joins the plate only through Metal3, so at
# the Metal2 step nothing protects the gate: the strict deck must flag
# Ant.b from Metal2 up, where the kit's own deck counts the diode for the
# whole net and passes.
import pya

UM = 1000  # database units per micron

source = pya.Layout()
source.read(cells)  # noqa: F821  (set by -rd)
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell("antenna_plate")
for name, x in (("sg13g2_inv_1", 0), ("sg13g2_antennanp", 30 * UM)):
    cell = layout.create_cell(name)
    cell.copy_tree(source.cell(name))
    top.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(x, 0)))

metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)
via2 = layout.layer(29, 0)
metal3 = layout.layer(30, 0)
# The inverter's input pin is Metal1 at (0.31, 1.52) to (0.625, 1.85).
top.shapes(metal1).insert(pya.Box(310, 1520, 625, 1850))
top.shapes(via1).insert(pya.Box(370, 1590, 560, 1780))
top.shapes(metal2).insert(pya.Box(300, 1500, 300 + 20 * UM, 1500 + 20 * UM))
# The diode's pin is Metal1 at (0.38, 1.13) to (0.63, 2.68) in its cell,
# taken up through a Metal2 pad of its own and a Metal3 strap that comes
# down onto the plate's far corner.
x = 30 * UM
top.shapes(via1).insert(pya.Box(x + 410, 1800, x + 600, 1990))
top.shapes(metal2).insert(pya.Box(x + 300, 1700, x + 700, 2400))
top.shapes(via2).insert(pya.Box(x + 410, 2100, x + 600, 2290))
top.shapes(metal3).insert(pya.Box(19 * UM, 2000, x + 700, 2400))
top.shapes(via2).insert(pya.Box(19 * UM + 100, 2100, 19 * UM + 290, 2290))
layout.write(out)  # noqa: F821  (set by -rd)
