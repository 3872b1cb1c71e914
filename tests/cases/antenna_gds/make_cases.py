"""Writes the antenna check's test layouts, run by make antenna_cases as
    klayout -b -r make_cases.py -rd folder=DIR

Each layout holds one gate, 0.13 um by 0.5 um, whose poly joins a Metal1
pad and, through a Via1 cut, a Metal2 strip:
  long.gds   a 30 um2 strip, a ratio of about 460 on Metal2 (over 200)
  short.gds  a 3 um2 strip, a ratio of about 46
  diode.gds  the long strip with a diffusion diode joined on Metal1
  upper.gds  a 13 um2 strip (205 on Metal2, which stands) joined through
             a Metal3 pad to a 30 um2 Metal4 strip (about 670 from Metal4 up)
  vias.gds   a 7 um2 strip under a 6 um2 Metal3 strip, joined by 40 Via2
             cuts (205 on metal from Metal3 up, 22.8 on vias from Via2 up,
             over the 20 of Ant.d)
The check must fail on long.gds, upper.gds and vias.gds and pass on the
other two. Layer numbers are the kit's drawing layers (Activ 1, GatPoly 5,
Cont 6, Metal1 8, Metal2 10, Via1 19, Via2 29, Metal3 30, Via3 49,
Metal4 50).
"""
import pya as kdb

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1 = 1, 5, 6, 8, 10, 19
VIA2, METAL3, VIA3, METAL4 = 29, 30, 49, 50


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(layer, 0)
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def gate(strip_length):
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
    return layout, top


def main(folder):
    for name, length in (("long", 100.0), ("short", 10.0)):
        layout, _ = gate(length)
        layout.write(f"{folder}/{name}.gds")

    # n+ diffusion, contacted, joined to the Metal1 pad
    layout, top = gate(100.0)
    box(top, layout, ACTIV, -2.0, 1.0, -1.0, 1.6)
    box(top, layout, CONT, -1.58, 1.22, -1.42, 1.38)
    box(top, layout, METAL1, -1.7, 1.1, 1.2, 1.5)
    layout.write(f"{folder}/diode.gds")

    # stacked Via2 and Via3 at the strip's end, up to a Metal4 strip
    layout, top = gate(43.9)
    box(top, layout, VIA2, 44.355, 1.205, 44.545, 1.395)
    box(top, layout, METAL3, 44.25, 1.15, 44.65, 1.45)
    box(top, layout, VIA3, 44.355, 1.205, 44.545, 1.395)
    box(top, layout, METAL4, 44.25, 1.15, 144.25, 1.45)
    layout.write(f"{folder}/upper.gds")

    # Metal3 strip over the Metal2 strip, a row of Via2 cuts at 0.41 um pitch
    layout, top = gate(24.0)
    box(top, layout, METAL3, 2.0, 1.15, 22.0, 1.45)
    for index in range(40):
        x = 2.1 + 0.41 * index
        box(top, layout, VIA2, x, 1.205, x + 0.19, 1.395)
    layout.write(f"{folder}/vias.gds")


main(folder)  # noqa: F821, set by klayout's -rd
