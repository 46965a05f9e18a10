"""Writes a small GDS that breaks the antenna rule, as the bad input of make antenna-strict-test.

One transistor gate (GatPoly across Activ, 0.13 x 0.5 um) is joined through a contact to a Metal1 wire of
0.2 x 300 um and to nothing else, so that its Metal1 ratio is about 920 against the kit's limit of 200, with no
diode. Layer numbers are the kit's drawing layers: Activ 1, GatPoly 5, Cont 6, Metal1 8.

    $PYTHON_EXE tests/cases/antenna/make_gds.py OUT.gds TOPCELL
"""
import sys

import klayout.db as db


def main():
    out, top = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)

    def box(layer, x1, y1, x2, y2):
        index = layout.layer(layer, 0)
        cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))

    box(1, 0.0, 0.0, 2.0, 0.5)        # Activ
    box(5, 0.935, -0.4, 1.065, 1.6)   # GatPoly across it, out onto field
    box(5, 0.8, 1.1, 1.2, 1.5)        # poly landing for the contact
    box(6, 0.92, 1.22, 1.08, 1.38)    # Cont
    box(8, 0.85, 1.15, 301.0, 1.45)   # Metal1 wire from the contact
    layout.write(out)


if __name__ == "__main__":
    main()
