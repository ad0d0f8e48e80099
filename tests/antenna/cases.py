#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cases.py : small layouts for scripts/antenna_joined.py
# ----------------------------------------------------------------------------
# Each case is a top cell msr that holds one SRAM macro, as the block places
# it, and a 300 um Metal2 wire on its input A_ADDR[9]. With the macro's own
# wire the gate's cumulative Metal2 ratio is about 450, against 200.
#
#   wire.gds    the wire alone: fails;
#   joined.gds  a sg13g2_antennanp at the wire's far end, joined to it by
#               Via1 on Metal2: passes, since the diode protects the gate
#               from Metal2 on;
#   above.gds   the same diode joined to the wire only through Metal3: fails
#               on Metal2, which the kit's deck passes, since there a diode
#               anywhere on the net protects every layer.
#
# Written to the folder given as the only argument (the build folder's
# own/antenna_cases by default).
import os
import sys

import klayout.db as db

out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ.get("BUILD", "build"), "own/antenna_cases")
pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
sram = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
sram_gds = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/gds", sram + ".gds")
cell_gds = os.path.join(flow_home, "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")
for path in (sram_gds, cell_gds):
    if not os.path.isfile(path):
        sys.exit(f"cases.py: missing input {path}")
os.makedirs(out, exist_ok=True)

# Layers of the kit's map: drawing datatype 0
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)

# A_ADDR[9] of the macro's LEF: Metal2, x 401.19 to 401.45 on the south edge
PIN_X0, PIN_X1 = 401.19, 401.45
WIRE = 300.0
# The diode's Metal1 pin A (LEF: RECT 0.405 0.57 1.05 1.16), placed so that
# its left part lies under the wire's end
DIODE_AT = (PIN_X0 - 0.5, -WIRE - 2.0)


def case(name, diode, joined_on):
    layout = db.Layout()
    layout.dbu = 0.001
    layout.read(sram_gds)
    layout.read(cell_gds)
    top = layout.create_cell("msr")
    macro = layout.cell(sram)
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(0, 0)))

    def box(layer, x0, y0, x1, y1):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))

    # The wire, down from the pin
    box(METAL2, PIN_X0, -WIRE, PIN_X1, 0.26)
    if diode:
        cell = layout.cell("sg13g2_antennanp")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(*DIODE_AT)))
        # Pin A's box in the top cell
        ax0, ay0 = DIODE_AT[0] + 0.405, DIODE_AT[1] + 0.57
        ax1, ay1 = DIODE_AT[0] + 1.05, DIODE_AT[1] + 1.16
        if joined_on == "Metal2":
            # Wire extended down over the pin, Via1 between
            box(METAL2, PIN_X0, ay0, PIN_X1, -WIRE + 0.1)
            box(VIA1, PIN_X0 + 0.035, ay0 + 0.1, PIN_X0 + 0.225, ay0 + 0.29)
        else:
            # A Metal2 stub of its own on the diode, a Metal3 bridge to the
            # wire's end, Via2 at each end
            stub_x0 = ax1 + 1.0
            box(METAL1, ax0, ay0, stub_x0 + 0.3, ay1)
            box(VIA1, stub_x0 + 0.05, ay0 + 0.2, stub_x0 + 0.24, ay0 + 0.39)
            box(METAL2, stub_x0, ay0, stub_x0 + 0.3, ay0 + 1.5)
            box(VIA2, stub_x0 + 0.05, ay0 + 1.2, stub_x0 + 0.24, ay0 + 1.39)
            box(VIA2, PIN_X0 + 0.035, ay0 + 1.2, PIN_X0 + 0.225, ay0 + 1.39)
            box(METAL3, PIN_X0, ay0 + 1.1, stub_x0 + 0.3, ay0 + 1.5)
            # The wire reaches the bridge, the stub does not touch it
            box(METAL2, PIN_X0, ay0 + 1.1, PIN_X1, -WIRE + 0.1)
    # Only msr and what it uses
    for other in [cell for cell in layout.top_cells() if cell.name != "msr"]:
        other.prune_cell()
    path = os.path.join(out, name + ".gds")
    layout.write(path)
    print(f"cases.py: wrote {path}")


case("wire", diode=False, joined_on=None)
case("joined", diode=True, joined_on="Metal2")
case("above", diode=True, joined_on="Metal3")
