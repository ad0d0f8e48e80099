# ----------------------------------------------------------------------------
# layout_picture.py : small PNG of a placed or routed DEF
# ----------------------------------------------------------------------------
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=FILE.def -rd png_file=FILE.png
# With -rd floorplan=1 it draws the macros and the cells coloured by unit.
import os
import re
from collections import Counter

import pya

# kit views
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
sram_lef = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef"
lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef", sram_lef]


def routed_picture():
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (0/0)"
    lefdef.produce_labels = False
    lefdef.produce_lef_labels = False
    lefdef.produce_pin_names = False

    # view without first metal, contacts and vias
    view = pya.LayoutView()
    view.load_layout(def_file, options, True)
    view.max_hier()
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    # The cells have no layout in the LEF views and are drawn as ghost cells
    # with their names, so they are hidden. The floorplan picture shows them.
    view.set_config("ghost-cells-visible", "false")
    view.set_config("background-color", "#ffffff")

    layer = view.begin_layers()
    while not layer.at_end():
        properties = layer.current()
        source = properties.source
        properties.visible = not (source.startswith("Metal1") or source.startswith("Cont") or source.startswith("Via"))
        layer.next()

    view.zoom_fit()
    view.save_image_with_options(png_file, 1000, 640, 0, 0, 0, pya.DBox(), False)


# ============================================================================
# Floorplan by unit
# ============================================================================
# Legend rows: name, colour, and the top-level instances of the unit. The
# clock tree and other/fill are found by cell and name instead.
UNITS = [
    ("input",                  0x1f77b4, ["u_input"]),
    ("corrector",              0xff7f0e, ["u_corrector"]),
    ("updater",                0x2ca02c, ["u_updater"]),
    ("interleaver",            0xd62728, ["u_interleaver"]),
    ("deconvolution and lane", 0x9467bd, ["u_deconv", "u_lane"]),
    ("register file",          0x8c564b, ["u_regfile"]),
    ("APB and BIST",           0xe377c2, ["u_apb", "u_bist"]),
    ("clock tree",             0x101010, []),
    ("other and fill",         0xd4d4d4, []),
]
CLOCK = "clock tree"
OTHER = "other and fill"
CLOCK_CELLS = re.compile(r"^sg13g2_(slgcp|lgcp)_")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clk_|bist_clk_driver)")
FILL_CELLS = re.compile(r"^(sg13g2_fill_|sg13g2_decap_)")
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Cells named after no unit (logic, repair and hold buffers, ties) take the
# unit most of their neighbours have, over nets of up to this many pins.
# Wider nets (resets, scan enable, BIST buses) would pull every cell the
# same way.
VOTE_FANOUT = 48


def unit_of(name, master):
    if FILL_CELLS.match(master):
        return OTHER
    if CLOCK_CELLS.match(master) or CLOCK_NAMES.match(name):
        return CLOCK
    path = name.split("/")
    if len(path) == 1:
        return None
    for unit, _, prefixes in UNITS:
        for part in path[:-1]:
            if any(part == prefix or part.startswith(prefix) and part[len(prefix):].isdigit() or
                   part.endswith("." + prefix) for prefix in prefixes):
                return unit
    return OTHER


def floorplan_picture():
    sizes = {}
    for path in lef_files:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

    # ------------------------------------------------------------------------
    # Placement and connectivity from the DEF
    # ------------------------------------------------------------------------
    # Instance names carry the hierarchy joined by "\/". Routing follows the
    # first "+" of a net and is skipped.
    cells = {}
    nets = []
    section = None
    statement = ""
    net_pins = None
    units = 1000
    die = None
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) / units for value in (words[2], words[3], words[6], words[7])]
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            match = re.search(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            statement = ""
            if match:
                name, master, x, y, orient = match.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells[name.replace("\\", "")] = [master, int(x) / units, int(y) / units, width, height]
        elif section == "NETS":
            if words[0] == "-":
                net_pins = []
                nets.append(net_pins)
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if net_pins is None:
                continue
            head, plus, _ = line.partition("+")
            net_pins.extend(component.replace("\\", "") for component in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head)
                            if component != "PIN")
            if plus or line.rstrip().endswith(";"):
                net_pins = None
    if die is None or not cells:
        raise RuntimeError(f"no die area or no components in {def_file}")

    # ------------------------------------------------------------------------
    # Unit of every cell
    # ------------------------------------------------------------------------
    label = {}
    for name, (master, *_) in cells.items():
        if master != SRAM:
            label[name] = unit_of(name, master)
    neighbours = {name: [] for name, unit in label.items() if unit is None}
    for pins in nets:
        if len(pins) > VOTE_FANOUT:
            continue
        for name in pins:
            if name in neighbours:
                neighbours[name].extend(other for other in pins if other != name)
    while True:
        found = {}
        for name, others in neighbours.items():
            if label[name] is not None:
                continue
            votes = Counter(label.get(other) for other in others)
            votes.pop(None, None)
            votes.pop(CLOCK, None)
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        label.update(found)
    unplaced = sum(1 for unit in label.values() if unit is None)
    counts = Counter(unit or OTHER for unit in label.values())

    # ------------------------------------------------------------------------
    # Drawing
    # ------------------------------------------------------------------------
    layout = pya.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("floorplan")
    layer_of = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    die_layer = layout.layer(102, 0)

    for name, (master, x, y, width, height) in cells.items():
        box = pya.DBox(x, y, x + width, y + height)
        if master == SRAM:
            top.shapes(macro_layer).insert(box)
        else:
            top.shapes(layer_of[label[name] or OTHER]).insert(box)
    top.shapes(die_layer).insert(pya.DBox(*die))

    # macro names, and the legend beside the die
    def write(text, x, y, centred=False):
        label = pya.DText(text, pya.DTrans(pya.DVector(x, y)))
        label.halign = pya.HAlign.HAlignCenter if centred else pya.HAlign.HAlignLeft
        label.valign = pya.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

    for name, (master, x, y, width, height) in cells.items():
        if master == SRAM:
            write(name.split("/")[0], x + width / 2, y + height / 2, centred=True)

    row = 120.0
    swatch = 70.0
    left = die[2] + 90.0
    first = die[3] - row / 2 - 20.0
    for index, (unit, _, _) in enumerate(UNITS):
        y = first - index * row
        top.shapes(layer_of[unit]).insert(pya.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2))
        write(unit, left + swatch + 30.0, y)
    top.shapes(macro_layer).insert(pya.DBox(left, first - len(UNITS) * row - swatch / 2,
                                            left + swatch, first - len(UNITS) * row + swatch / 2))
    write("SRAM macro", left + swatch + 30.0, first - len(UNITS) * row)

    view = pya.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("cell-box-visible", "false")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "4")
    view.clear_layers()

    def show(layer_index, fill, frame, pattern, width=1):
        properties = pya.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    # Solid fill is pattern 0 and hollow is 1. Later layers are drawn on top.
    show(layer_of[OTHER], UNITS[-1][1], UNITS[-1][1], 0)
    for unit, colour, _ in UNITS[:-1]:
        show(layer_of[unit], colour, colour, 0)
    show(macro_layer, 0xffffff, 0x000000, 0, 2)
    show(die_layer, 0xffffff, 0x000000, 1, 2)
    show(text_layer, 0x000000, 0x000000, 0)

    # Texts are drawn at a fixed size in pixels, so the frame is set by hand
    # to hold the legend's longest name at this scale.
    height = 660
    scale = (die[3] - die[1] + 40.0) / height
    frame = pya.DBox(die[0] - 20.0, die[1] - 20.0, left + swatch + 30.0 + 400 * scale, die[3] + 20.0)
    view.save_image_with_options(png_file, round(frame.width() / scale), height, 0, 0, 0, frame, False)
    print("floorplan picture: " + ", ".join(f"{unit} {counts[unit]}" for unit, _, _ in UNITS) +
          f" cells; {unplaced} without a unit after the vote")


if globals().get("floorplan", "0") == "1":
    floorplan_picture()
else:
    routed_picture()
