import os

import pya

# LAYERS
# Numbers and datatypes as the kit's DRC decks read them.
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
VIA3 = (49, 0)
METAL4 = (50, 0)
RECOG_DIODE = (99, 31)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, vias):
    for via in vias:
        box(cell, layout, via, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# Both variants hold the same NMOS gate (0.5 um by 2 um) whose poly is contacted to a short
# Metal1 and taken up to a 900 um2 Metal3 plate. The n+ diode (1 um2) sits 7 um to the
# right of the plate and joins the gate on Metal4 in one variant, on Metal1 in the other.
def write_case(folder, name, joined_on):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)

    # Gate
    # Activ outside pSD is n+ in this kit, so neither the gate nor the diode draws an
    # implant layer.
    box(cell, layout, ACTIV, 0.0, 0.0, 1.5, 2.0)
    box(cell, layout, GATPOLY, 0.5, -0.3, 1.0, 2.6)
    box(cell, layout, GATPOLY, 0.4, 2.6, 1.1, 3.2)
    box(cell, layout, CONT, 0.67, 2.82, 0.83, 2.98)
    box(cell, layout, METAL1, 0.5, 2.7, 3.4, 3.1)

    # Metal3 plate
    via_stack(cell, layout, 3.2, 2.9, [VIA1])
    box(cell, layout, METAL2, 3.0, 2.6, 3.6, 3.6)
    via_stack(cell, layout, 3.3, 3.3, [VIA2])
    box(cell, layout, METAL3, 3.0, 2.0, 33.0, 32.0)

    # Diode
    box(cell, layout, ACTIV, 40.0, 2.5, 41.0, 3.5)
    box(cell, layout, RECOG_DIODE, 39.9, 2.4, 41.1, 3.6)
    box(cell, layout, CONT, 40.42, 2.92, 40.58, 3.08)
    box(cell, layout, METAL1, 40.2, 2.7, 40.8, 3.3)

    # Diode joined on Metal4
    # Its own Metal3 pad stays apart from the plate, so the diode reaches the gate only
    # through Via3 and the Metal4 strip.
    if joined_on == "metal4":
        via_stack(cell, layout, 40.5, 3.0, [VIA1, VIA2, VIA3])
        box(cell, layout, METAL2, 40.2, 2.7, 40.8, 3.3)
        box(cell, layout, METAL3, 40.2, 2.7, 40.8, 3.3)
        box(cell, layout, METAL4, 30.7, 2.7, 40.8, 3.3)
        via_stack(cell, layout, 31.0, 3.0, [VIA3])

    # Diode joined on Metal1
    if joined_on == "metal1":
        box(cell, layout, METAL1, 3.4, 2.7, 40.5, 3.1)

    path = os.path.join(folder, name + ".gds")
    layout.write(path)
    print(f"{path}: cell {name}, diode joined on {joined_on}")


os.makedirs(out, exist_ok=True)
write_case(out, "antenna_metal4", "metal4")
write_case(out, "antenna_metal1", "metal1")
