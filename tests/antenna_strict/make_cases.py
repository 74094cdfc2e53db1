"""Small layouts for the strict antenna check (scripts/antenna_strict.sh).

Generated, not drawn by hand: each case is one gate (GatPoly over Activ,
0.2 x 0.5 um, 0.1 um2) whose poly is joined by Cont, Metal1, Via1, Metal2
and Via2 to a Metal3 plate, in the kit's GDS layer numbers as the kit's
antenna deck reads them.

  no_diode       Metal3 plate of 30 um2 (ratio about 300): fails
  diode_metal1   the same with an n-diffusion of 1 um2 joined on Metal1: passes
  diode_metal4   the same diffusion joined only on Metal4, above the plate:
                 fails here, since the diffusion counts only from the metal
                 that joins it (the kit's own deck counts it on every layer)
  small_plate    Metal3 plate of 5 um2 (ratio about 50), no diode: passes
  plate_208      Metal3 plate of 20.5 um2 (ratio 207.7), no diode: over the
                 bar of 200 but within the 220 that the check lets stand
  plate_228      Metal3 plate of 22.5 um2 (ratio 227.7), no diode: fails

Usage: python3 make_cases.py OUTDIR   (writes OUTDIR/CASE.gds, top cell TOP)
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
          "Metal2": (10, 0), "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0),
          "Via3": (49, 0), "Metal4": (50, 0)}


def case(name, plate_um2, diode_layer):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    # the gate: poly over active, poly running up to a contact on field
    box("Activ", 0.0, 0.0, 2.0, 0.5)
    box("GatPoly", 0.9, -0.3, 1.1, 1.6)
    box("GatPoly", 0.8, 1.2, 1.2, 1.6)
    box("Cont", 0.92, 1.32, 1.08, 1.48)
    box("Metal1", 0.8, 1.25, 1.2, 1.55)
    box("Via1", 0.9, 1.31, 1.09, 1.5)
    box("Metal2", 0.8, 1.25, 1.3, 1.55)
    box("Via2", 0.9, 1.31, 1.09, 1.5)
    # the Metal3 plate, 1 um wide, running right from the via
    length = plate_um2 / 1.0
    box("Metal3", 0.8, 1.0, 0.8 + length, 2.0)
    if diode_layer:
        # an n-diffusion of 1 um2 with a contact, left of the gate
        box("Activ", -4.0, 0.0, -3.0, 1.0)
        box("Cont", -3.58, 0.42, -3.42, 0.58)
        box("Metal1", -3.7, 0.3, -3.3, 0.7)
        if diode_layer == "Metal1":
            box("Metal1", -3.7, 0.3, -3.3, 0.7)
            box("Metal1", -3.7, 0.3, 1.2, 0.7)
            box("Metal1", 0.8, 0.3, 1.2, 1.55)
        else:
            # up from the diffusion to Metal4, across, and down onto the
            # gate's Metal3 only through Via3
            box("Via1", -3.6, 0.41, -3.41, 0.6)
            box("Metal2", -3.7, 0.3, -3.3, 0.7)
            box("Via2", -3.6, 0.41, -3.41, 0.6)
            box("Metal3", -3.7, 0.3, -3.3, 0.7)
            box("Via3", -3.6, 0.41, -3.41, 0.6)
            box("Metal4", -3.7, 0.3, 2.0, 0.7)
            box("Metal4", 1.6, 0.3, 2.0, 1.8)
            box("Via3", 1.7, 1.4, 1.89, 1.59)
    return layout


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    cases = {"no_diode": (30.0, None), "diode_metal1": (30.0, "Metal1"),
             "diode_metal4": (30.0, "Metal4"), "small_plate": (5.0, None),
             "plate_208": (20.5, None), "plate_228": (22.5, None)}
    for name, (plate, diode) in cases.items():
        case(name, plate, diode).write(os.path.join(out, name + ".gds"))
        print("wrote", os.path.join(out, name + ".gds"))


if __name__ == "__main__":
    main()
