#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# make_layouts.py
# Test layouts for antenna_deck.py
# ------------------------------------------------------------------------------
"""Usage: python3 make_layouts.py FOLDER"""
import sys
from pathlib import Path

import klayout.db as db

# GDS layer and datatype, as the kit's sg13g2.lyp maps them
ACTIV       = (1, 0)
GATPOLY     = (5, 0)
CONT        = (6, 0)
METAL1      = (8, 0)
VIA1        = (19, 0)
METAL2      = (10, 0)
VIA2        = (29, 0)
METAL3      = (30, 0)
RECOG_DIODE = (99, 31)

TOP = "antenna_case"


def box(cell, layout, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def gate_cell(layout):
    """An NMOS gate of 0.13 by 0.6 um, its GatPoly reached through Cont and Via1 from a pad."""
    cell = layout.create_cell("gate")
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 0.6)
    box(cell, layout, GATPOLY, 0.45, -0.2, 0.58, 1.1)
    box(cell, layout, GATPOLY, 0.35, 1.0, 0.68, 1.33)
    box(cell, layout, CONT, 0.435, 1.085, 0.595, 1.245)
    box(cell, layout, METAL1, 0.36, 1.02, 0.67, 1.31)
    box(cell, layout, VIA1, 0.42, 1.07, 0.61, 1.26)
    return cell


def layout_with(wire_length, diode, high=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    top.insert(db.DCellInstArray(gate_cell(layout).cell_index(), db.DTrans()))

    # Metal2 wire from the gate's via
    box(top, layout, METAL2, 0.36, 1.015, 0.36 + wire_length, 1.315)

    # diode on the gate's net, joined by Metal1, or (high) only by a Metal3
    # bridge from its own Metal1 and Metal2 islands to the Metal2 wire
    if diode and not high:
        box(top, layout, ACTIV, 0.215, 1.605, 0.815, 2.205)
        box(top, layout, RECOG_DIODE, 0.1, 1.5, 0.93, 2.32)
        box(top, layout, CONT, 0.435, 1.825, 0.595, 1.985)
        box(top, layout, METAL1, 0.36, 1.02, 0.67, 2.05)
    if diode and high:
        box(top, layout, ACTIV, 0.215, 2.605, 0.815, 3.205)
        box(top, layout, RECOG_DIODE, 0.1, 2.5, 0.93, 3.32)
        box(top, layout, CONT, 0.435, 2.825, 0.595, 2.985)
        box(top, layout, METAL1, 0.36, 2.75, 0.67, 3.06)
        box(top, layout, VIA1, 0.42, 2.81, 0.61, 3.0)
        box(top, layout, METAL2, 0.36, 2.745, 0.67, 3.065)
        box(top, layout, VIA2, 0.42, 2.81, 0.61, 3.0)
        box(top, layout, METAL3, 0.36, 1.015, 0.67, 3.065)
        box(top, layout, VIA2, 0.42, 1.07, 0.61, 1.26)
    return layout


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # The gate is 0.078 um2, so the kit's ratio of 200 without a diode allows
    # 15.6 um2 of metal: the long wire has 30 um2, the short one 0.6 um2.
    # The medium wire's 16.3 um2 give a ratio of about 210, which the strict
    # form lets stand.
    cases = {"long_wire": (100.0, False, False), "short_wire": (2.0, False, False),
             "medium_wire": (54.3, False, False),
             "long_wire_diode": (100.0, True, False), "long_wire_high_diode": (100.0, True, True)}
    for name, (length, diode, high) in cases.items():
        layout_with(length, diode, high).write(str(folder / f"{name}.gds"))
        print(f"wrote {folder / name}.gds")

    # a top cell with no shape, which the check must refuse
    empty = db.Layout()
    empty.create_cell(TOP)
    empty.write(str(folder / "empty.gds"))
    print(f"wrote {folder / 'empty.gds'}")


if __name__ == "__main__":
    main()
