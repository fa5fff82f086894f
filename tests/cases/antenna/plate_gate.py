# ===========================================================================
# plate_gate.py: gate under a Metal4 plate, bare and with diode
# ===========================================================================
# klayout -b -r plate_gate.py -rd out=DIR

import os
import klayout.db as db

out = globals().get("out", "build/antenna/cases")
os.makedirs(out, exist_ok=True)

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "pSD": (14, 0),
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, name, x0, y0, x1, y1):
    index = layout.layer(*LAYERS[name])
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def write_case(name, with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)

    # Gate of 0.2 x 1.0 um, its poly contacted off the active area
    box(top, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(top, layout, "GatPoly", 0.9, -0.3, 1.1, 2.0)
    box(top, layout, "GatPoly", 0.8, 1.5, 1.2, 1.9)
    box(top, layout, "Cont", 0.92, 1.62, 1.08, 1.78)

    # Contact stack up to a plate of 1,000 um2 on Metal4
    box(top, layout, "Metal1", 0.7, 1.4, 1.3, 2.0)
    box(top, layout, "Via1", 0.91, 1.61, 1.09, 1.79)
    box(top, layout, "Metal2", 0.7, 1.4, 1.3, 2.0)
    box(top, layout, "Via2", 0.91, 1.61, 1.09, 1.79)
    box(top, layout, "Metal3", 0.7, 1.4, 1.3, 2.0)
    box(top, layout, "Via3", 0.91, 1.61, 1.09, 1.79)
    box(top, layout, "Metal4", 0.0, 1.4, 100.0, 11.4)

    # Diode of 1 um2 n+ active joined on Metal1
    if with_diode:
        box(top, layout, "Activ", 4.0, 0.0, 5.0, 1.0)
        box(top, layout, "Cont", 4.42, 0.42, 4.58, 0.58)
        box(top, layout, "Metal1", 0.7, 0.3, 4.7, 2.0)

    layout.write(os.path.join(out, name + ".gds"))


write_case("plate_bare", False)
write_case("plate_diode", True)
