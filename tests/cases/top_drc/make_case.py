#!/usr/bin/env python3
"""Writes the bad input of the top's extra-rule and strict antenna checks: a small GDS with a
P+ Activ in an NWell that holds no tie (LU.a), and a gate whose Metal1 plate is 3,000 times its
area, with a diode that only Metal2 joins to it. The kit's antenna deck passes that gate and the
strict copy must not. Run with KLayout's Python ($PYTHON_EXE).
Usage: make_case.py OUTPUT.gds
"""
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("top_drc_case")


def draw(layer, left, bottom, right, top_edge):
    shapes = top.shapes(layout.layer(layer, 0))
    shapes.insert(db.DBox(left, bottom, right, top_edge))


ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, PSD, NWELL = 1, 5, 6, 8, 19, 10, 14, 31

# GATE UNDER A LARGE METAL1 PLATE
draw(ACTIV, 0.0, 0.0, 2.0, 1.0)
draw(GATPOLY, 0.935, -0.5, 1.065, 1.5)
draw(GATPOLY, 0.75, 1.5, 1.25, 2.0)
draw(CONT, 0.92, 1.67, 1.08, 1.83)
draw(METAL1, 0.5, 1.4, 40.5, 11.4)
draw(VIA1, 40.0, 10.9, 40.19, 11.09)

# DIODE JOINED ONLY THROUGH METAL2
draw(ACTIV, 60.0, 10.0, 61.0, 11.0)
draw(CONT, 60.42, 10.42, 60.58, 10.58)
draw(METAL1, 60.2, 10.2, 60.8, 10.8)
draw(VIA1, 60.405, 10.405, 60.595, 10.595)
draw(METAL2, 39.8, 10.3, 60.8, 11.2)

# P+ ACTIV IN AN NWELL WITHOUT A TIE
draw(NWELL, 100.0, 0.0, 130.0, 10.0)
draw(ACTIV, 105.0, 2.0, 125.0, 4.0)
draw(PSD, 104.7, 1.7, 125.3, 4.3)

layout.write(sys.argv[1])
