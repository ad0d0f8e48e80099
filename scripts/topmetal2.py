#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# topmetal2.py : no TopMetal2 shape in the final GDS
# ----------------------------------------------------------------------------
import os
import sys
import time

import klayout.db as kdb

NAME = "topmetal2"
LAYER = "TopMetal2"

build = os.environ.get("BUILD", "build")
gds = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "msr/6_final.gds")
layer_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
for path in (gds, layer_map):
    if not os.path.isfile(path):
        print(f"FAIL  {NAME}: missing input {path}")
        sys.exit(1)
started = time.time()

# ============================================================================
# Layer numbers from the kit's map
# ============================================================================
# Rows name a layer and its purposes, or NAME with layer/purpose. Every
# datatype of a TopMetal2 layer number counts, drawn or not.
numbers = set()
for line in open(layer_map):
    fields = line.split()
    if len(fields) < 4 or line.startswith("#"):
        continue
    if fields[0] == LAYER or (fields[0] == "NAME" and fields[1].split("/")[0] == LAYER):
        numbers.add(int(fields[2]))
if not numbers:
    print(f"FAIL  {NAME}: no {LAYER} row in {layer_map}")
    sys.exit(1)

# ============================================================================
# Shapes
# ============================================================================
layout = kdb.Layout()
layout.read(gds)
# The design's cell, else the only top cell. Unused library cells may stand
# beside it as tops of their own.
tops = layout.top_cells()
named = [cell for cell in tops if cell.name == "msr"]
if len(named) != 1 and len(tops) != 1:
    print(f"FAIL  {NAME}: no cell msr among {len(tops)} top cells in {gds}")
    sys.exit(1)
top = named[0] if named else tops[0]

found = {}
example = None
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in numbers:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        found[(info.layer, info.datatype)] = found.get((info.layer, info.datatype), 0) + 1
        if example is None:
            example = (shapes.cell().name, shapes.shape().bbox().transformed(shapes.trans()))
        shapes.next()

layers = ", ".join(f"{layer}/{datatype}" for layer, datatype in sorted(found)) or "none"
detail = (f"{sum(found.values())} shapes on {LAYER} (layer {'/'.join(str(number) for number in sorted(numbers))}, "
          f"any datatype) in {top.name}, {time.time() - started:.0f} s")
if found:
    cell, box = example
    print(f"FAIL  {NAME}: {detail}; datatypes {layers}; first in cell {cell} at {box.to_dtype(layout.dbu)} um")
    sys.exit(1)
print(f"PASS  {NAME}: {detail}, so the TM2.bR spacing rule has nothing to check")
