# ----------------------------------------------------------------------------
# diode_picture.py : the antenna diodes in a window of the layout
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/diode_picture.py -rd def_file=FILE.def
#         -rd png_file=FILE.png -rd window="X0 Y0 X1 Y1"
# Draws the placed cells whose outline meets the window (um, die
# coordinates): antenna diodes red, the diodes placed at the macros
# (macro_diode_*) dark red, other logic grey, macros outlined with their
# signal pins in blue. Filler and decap cells are left out.
import os
import re

import pya

SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
FILL_CELLS = re.compile(r"^(sg13g2_fill_|sg13g2_decap_)")
DIODE = "sg13g2_antennanp"

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
lef_files = [os.path.join(platform, "lef/sg13g2_stdcell.lef"),
             os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef", SRAM + ".lef")]

x0, y0, x1, y1 = (float(value) for value in window.split())

# Cell sizes, and the macro's signal pin boxes
sizes = {}
for path in lef_files:
    for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
        sizes[name] = (float(width), float(height))
sram_text = open(lef_files[1]).read()
pin_boxes = []
for pin, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", sram_text, re.S | re.M):
    if "USE SIGNAL" not in body:
        continue
    for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body):
        pin_boxes.append(tuple(float(value) for value in rect))

# Components from the DEF
cells = []
units = 1000
statement = ""
in_components = False
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "UNITS":
        units = int(words[3])
    if words[0] == "COMPONENTS":
        in_components = True
        continue
    if not in_components:
        continue
    if words[0] == "END" and words[1] == "COMPONENTS":
        break
    statement += " " + line.strip()
    if not statement.endswith(";"):
        continue
    match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
    statement = ""
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if FILL_CELLS.match(master) or master not in sizes:
        continue
    width, height = sizes[master]
    x, y = int(x) / units, int(y) / units
    if x + width < x0 or x > x1 or y + height < y0 or y > y1:
        continue
    cells.append((name.replace("\\", ""), master, x, y, width, height, orient))

layout = pya.Layout()
layout.dbu = 1 / units
top = layout.create_cell("diodes")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(("logic", "diode", "macro_diode", "macro", "pin"))}
counts = {"logic": 0, "diode": 0, "macro_diode": 0, "macro": 0}
for name, master, x, y, width, height, orient in cells:
    box = pya.DBox(x, y, x + width, y + height)
    if master == SRAM:
        kind = "macro"
        for px0, py0, px1, py1 in pin_boxes:
            # R0 as drawn; the mirrored row (MX, "FS") flips y
            if orient in ("FS", "MX"):
                pin = pya.DBox(x + px0, y + height - py1, x + px1, y + height - py0)
            else:
                pin = pya.DBox(x + px0, y + py0, x + px1, y + py1)
            top.shapes(layers["pin"]).insert(pin.enlarged(0.4, 0.4))
    elif master == DIODE:
        kind = "macro_diode" if name.startswith("macro_diode_") else "diode"
    else:
        kind = "logic"
    counts[kind] += 1
    top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("cell-box-visible", "false")
view.set_config("grid-visible", "false")
view.clear_layers()


def show(kind, fill, frame, pattern):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layers[kind])
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


show("logic", 0xc8c8c8, 0x909090, 0)
show("diode", 0xff4040, 0xa00000, 0)
show("macro_diode", 0xa00000, 0x600000, 0)
show("macro", 0xffffff, 0x000000, 1)
show("pin", 0x1f77b4, 0x1f77b4, 0)
frame = pya.DBox(x0, y0, x1, y1)
width = 1400
view.save_image_with_options(png_file, width, round(width * frame.height() / frame.width()), 0, 0, 0, frame, False)
print(f"diode picture: {counts['macro_diode']} diodes at the macros, {counts['diode']} other diodes, "
      f"{counts['logic']} other cells, {counts['macro']} macros in ({x0}, {y0}) to ({x1}, {y1}) um")
