import os
import sys

import klayout.db as db

# Layer numbers of the kit's antenna deck
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

DIODE_CELL = "sg13g2_antennanp"
KIT_CELLS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")


def draw(layout, cell, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.Box(left, bottom, right, top))


# One transistor of 1.0 x 0.13 um, whose gate is contacted on field poly and taken
# up to a Metal1 plate of 10.3 x 10 um, a ratio of about 800.
def gate_and_plate(layout, cell):
    draw(layout, cell, ACTIV, 0, 0, 1200, 1000)
    draw(layout, cell, GATPOLY, 535, -180, 665, 1500)
    draw(layout, cell, GATPOLY, 440, 1500, 760, 1820)
    draw(layout, cell, CONT, 520, 1580, 680, 1740)
    draw(layout, cell, METAL1, 450, 1510, 750, 4600)
    draw(layout, cell, METAL1, -3000, 4500, 7300, 14500)


# The kit's diode cell sits right of the plate, clear of it and of its own rails. Its
# pin A leaves on Metal1 at x = 7.0 um, and either joins the plate there or stops short
# of it and climbs through Metal2.
def diode(layout, cell, through_metal2):
    kit_cell = layout.cell(DIODE_CELL)
    cell.insert(db.CellInstArray(kit_cell.cell_index(), db.Trans(8000, 0)))
    draw(layout, cell, METAL1, 7000, 2080, 8630, 2330)
    if not through_metal2:
        draw(layout, cell, METAL1, 7000, 2080, 7250, 4600)
        return
    draw(layout, cell, METAL1, 7000, 2080, 7250, 3500)
    draw(layout, cell, VIA1, 7030, 3200, 7220, 3390)
    draw(layout, cell, METAL2, 6950, 3100, 7300, 5000)
    draw(layout, cell, VIA1, 7030, 4700, 7220, 4890)


def main():
    out = sys.argv[1]
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    layout = db.Layout()
    layout.read(KIT_CELLS)

    bare = layout.create_cell("gate_plate")
    gate_and_plate(layout, bare)
    protected = layout.create_cell("gate_plate_diode")
    gate_and_plate(layout, protected)
    diode(layout, protected, through_metal2=False)
    late = layout.create_cell("gate_plate_diode_metal2")
    gate_and_plate(layout, late)
    diode(layout, late, through_metal2=True)

    # Only the three cases and the diode stay in the file
    cases = {bare.cell_index(), protected.cell_index(), late.cell_index()}
    for top in list(layout.top_cells()):
        if top.cell_index() not in cases:
            layout.delete_cell_rec(top.cell_index())
    layout.write(out)
    print(f"wrote {out}: gate_plate, gate_plate_diode, gate_plate_diode_metal2")


main()
