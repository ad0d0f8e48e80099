#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# own_topmetal2.py : fault for topmetal2, one TopMetal2 box
# ----------------------------------------------------------------------------
# deliberate test bug: a 10 x 60 um TopMetal2 box is drawn into the final
# GDS, so scripts/topmetal2.py must fail.
import klayout.db as db

gds = "build/msr/6_final.gds"
layout = db.Layout()
layout.read(gds)
layout.cell("msr").shapes(layout.layer(134, 0)).insert(db.DBox(100, 100, 110, 160))
layout.write(gds)
