# ====================================================================
# antenna_bad.py : a small GDS that breaks the antenna rule
# ====================================================================
#
# One transistor gate (GatPoly over Activ, 0.13 by 1 um) whose poly
# leaves the active area to a contact under a Metal1 plate of 50 by
# 50 um, with no diffusion on the net: a ratio of about 19,000 where
# 200 is the limit. check-antenna-strict must fail on it.

import sys

import klayout.db as kdb

target = sys.argv[1]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, datatype, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, datatype)).insert(
        kdb.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))


box(1, 0, 0.0, 0.0, 1.0, 1.0)        # Activ
box(5, 0, 0.435, -0.5, 0.565, 2.0)   # GatPoly across it, out to the field
box(5, 0, 0.3, 1.5, 0.7, 2.0)        # poly landing
box(6, 0, 0.41, 1.66, 0.59, 1.84)    # Cont on the landing
box(8, 0, 0.0, 1.5, 50.0, 51.5)      # Metal1 plate
layout.write(target)
print(f"antenna_bad: wrote {target}")
