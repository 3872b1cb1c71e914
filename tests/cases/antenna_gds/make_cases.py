"""Writes the antenna check's test layouts, run by make antenna_cases as
    klayout -b -r make_cases.py -rd folder=DIR

Each layout holds one gate, 0.13 um by 0.5 um, whose poly joins a Metal1
pad and, through a Via1 cut, a Metal2 strip:
  long.gds   a 30 um2 strip, a ratio of about 460 on Metal2 (over 200)
  short.gds  a 3 um2 strip, a ratio of about 46
  diode.gds  the long strip with a diffusion diode joined on Metal1
The check must fail on long.gds and pass on the other two.
Layer numbers are the kit's drawing layers (Activ 1, GatPoly 5, Cont 6,
Metal1 8, Metal2 10, Via1 19, pSD 14).
"""
import pya as kdb

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = 1, 5, 6, 8, 10, 19


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(layer, 0)
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def write(path, strip_length, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    # transistor: active 2 um wide, gate poly 0.13 um across it
    box(top, layout, ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(top, layout, GATPOLY, 0.935, -0.2, 1.065, 1.5)
    # poly pad off the active, a contact, a Metal1 pad and a Via1 cut
    box(top, layout, GATPOLY, 0.7, 1.0, 1.3, 1.6)
    box(top, layout, CONT, 0.92, 1.22, 1.08, 1.38)
    box(top, layout, METAL1, 0.8, 1.1, 1.2, 1.5)
    box(top, layout, VIA1, 0.905, 1.205, 1.095, 1.395)
    # Metal2 strip, 0.3 um wide
    box(top, layout, METAL2, 0.85, 1.15, 0.85 + strip_length, 1.45)
    if diode:
        # n+ diffusion, contacted, joined to the Metal1 pad
        box(top, layout, ACTIV, -2.0, 1.0, -1.0, 1.6)
        box(top, layout, CONT, -1.58, 1.22, -1.42, 1.38)
        box(top, layout, METAL1, -1.7, 1.1, 1.2, 1.5)
    layout.write(path)


def main(folder):
    write(f"{folder}/long.gds", 100.0, False)
    write(f"{folder}/short.gds", 10.0, False)
    write(f"{folder}/diode.gds", 100.0, True)


main(folder)  # noqa: F821, set by klayout's -rd
