"""Writes a GDS with one small gate whose input net carries a 200 um2 Metal1 plate.

--join metal2: the net's only diffusion (1 um2, its driver) is reached through Metal2, as at the
edge of an SRAM, so the gate sees the Metal1 plate, a ratio of about 1,500, with no diode until
Metal2 is drawn. The strict antenna deck must mark it (Ant.b), though the kit's deck counts the
diffusion as a diode and passes it.
--join metal1: the same diffusion joins the plate on Metal1, and the strict deck must pass it."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--join", choices=["metal1", "metal2"], required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna")
LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0)}


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))


# The gate: 0.13 x 1.0 um of GatPoly over Activ, its poly contacted above the Activ.
box("Activ", 0.0, 0.0, 0.6, 1.0)
box("GatPoly", 0.235, -0.2, 0.365, 1.3)
box("GatPoly", 0.1, 1.3, 0.5, 1.7)
box("Cont", 0.22, 1.42, 0.38, 1.58)
# The antenna: a 20 x 10 um Metal1 plate over the poly contact.
box("Metal1", 0.0, 1.3, 20.0, 11.3)
# The driver's diffusion, 1 um2, with its contact and a Metal1 pad.
box("Activ", 39.2, 9.6, 40.2, 10.6)
box("Cont", 39.62, 10.02, 39.78, 10.18)
if args.join == "metal2":
    box("Metal1", 39.3, 9.7, 40.1, 10.5)
    box("Via1", 19.5, 10.0, 19.69, 10.19)
    box("Via1", 39.6, 10.2, 39.79, 10.39)
    box("Metal2", 19.3, 9.8, 40.0, 10.6)
else:
    box("Metal1", 19.0, 9.7, 40.1, 10.5)
layout.write(args.out)
print(f"antenna_late_driver: driver joined on {args.join}, in {args.out}")
