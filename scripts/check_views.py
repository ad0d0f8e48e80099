#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : hand-off views agree and follow the floorplan
# ----------------------------------------------------------------------------
import os
import re
import sys

import klayout.db as kdb

NAME = "views"
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
SRAM = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

build = os.environ.get("BUILD", "build")
views = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "msr/views")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
files = {
    "lef":     os.path.join(views, "msr.lef"),
    "netlist": os.path.join(views, "msr.v"),
    "sdc":     os.path.join(views, "msr_func.sdc"),
    "tech":    os.path.join(platform, "lef/sg13g2_tech.lef"),
    "sram":    os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), f"ihp-sg13g2/libs.ref/sg13g2_sram/lef/{SRAM}.lef"),
    "config":  "flow/config.mk",
}
for corner in CORNERS:
    files[corner] = os.path.join(views, f"msr_{corner}.lib")


class Unparsed(Exception):
    pass


def fail(message):
    print(f"FAIL  {NAME}: {message}")
    sys.exit(1)


def crashed(kind, value, trace):
    fail(f"crashed, {kind.__name__}: {value}")


sys.excepthook = crashed


for path in files.values():
    if not os.path.isfile(path):
        fail(f"missing input {path}")


def base_name(pin):
    return pin.split("[")[0]


# ============================================================================
# Readers
# ============================================================================
# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
# Statements of the abstract's macro. Anything else in the macro, a polygon
# for one, stops the check rather than going unchecked.
def read_lef(path):
    words = []
    for line in open(path):
        words += re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#")[0])
    macro = {"pins": {}, "obs": [], "units": None, "size": None}
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(words):
            raise Unparsed(f"{path} ends early")
        taken = words[position:position + count]
        position += count
        return taken if count > 1 else taken[0]

    def statement():
        found = []
        while True:
            word = take()
            if word == ";":
                return found
            found.append(word)

    def shapes(shapes_list):
        layer = None
        while True:
            word = take()
            if word == "END":
                return
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT" and layer:
                values = statement()
                if len(values) != 4:
                    raise Unparsed(f"{path}: RECT {' '.join(values)}")
                shapes_list.append((layer, [float(value) for value in values]))
            else:
                raise Unparsed(f"{path}: {word} in a port or obstruction")

    while position < len(words):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while take() != "END":
                pass
            take()
        elif word == "MACRO":
            name = take()
            while True:
                word = take()
                if word in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    statement()
                elif word == "SIZE":
                    values = statement()
                    macro["size"] = (float(values[0]), float(values[2]))
                elif word == "PIN":
                    pin = take()
                    entry = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        word = take()
                        if word == "DIRECTION":
                            entry["direction"] = statement()[0].lower()
                        elif word in ("USE", "SHAPE"):
                            value = statement()[0]
                            if word == "USE":
                                entry["use"] = value
                        elif word == "PORT":
                            shapes(entry["shapes"])
                        elif word == "END":
                            if take() != pin:
                                raise Unparsed(f"{path}: PIN {pin} not closed")
                            break
                        else:
                            raise Unparsed(f"{path}: {word} in PIN {pin}")
                    macro["pins"][pin] = entry
                elif word == "OBS":
                    shapes(macro["obs"])
                elif word == "END":
                    if take() != name:
                        raise Unparsed(f"{path}: MACRO {name} not closed")
                    break
                else:
                    raise Unparsed(f"{path}: {word} in MACRO {name}")
            macro["name"] = name
        elif word == "END" and position < len(words) and words[position] == "LIBRARY":
            take()
        else:
            raise Unparsed(f"{path}: {word} at the top level")
    if macro["size"] is None or not macro["pins"]:
        raise Unparsed(f"{path}: no macro with a size and pins")
    text = open(path).read()
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    macro["units"] = int(units.group(1)) if units else 1000
    return macro


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Ports bit by bit, and the nets that some cell pin or assignment reads.
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+msr\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        raise Unparsed(f"{path}: no module msr")
    body = module.group(2)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    header = [name.strip() for name in module.group(1).split(",")]
    declared = {base_name(port) for port in ports}
    if set(header) != declared:
        raise Unparsed(f"{path}: module header and port declarations differ")
    used = set()
    for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", body):
        used.update(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", expression))
    for statement in re.findall(r"\bassign\b([^;]*);", body):
        used.update(re.findall(r"[A-Za-z_]\w*(?:\[\d+\])?", statement))
    return ports, used


# ----------------------------------------------------------------------------
# SDC written with the views
# ----------------------------------------------------------------------------
# Clock of each port's external delays, and the ports whose hold checks are
# cut outright.
def read_sdc(path):
    statements = open(path).read().replace("\\\n", " ").splitlines()
    clocks = {}
    input_clocks, output_clocks, hold_cut = {}, {}, set()
    for line in statements:
        words = line.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", line)
            source = re.search(r"\[get_ports \{([^}]+)\}\]", line)
            if not name or not source:
                raise Unparsed(f"{path}: {line[:80]}")
            clocks[name.group(1)] = source.group(1)
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
            if not clock or not port:
                raise Unparsed(f"{path}: {line[:80]}")
            table = input_clocks if words[0] == "set_input_delay" else output_clocks
            table.setdefault(port.group(1), set()).add(clock.group(1))
        elif words[0] == "set_false_path" and "-hold" in words and "-to" not in words and "-through" not in words:
            hold_cut.update(re.findall(r"\[get_ports \{([^}]+)\}\]", line))
    if not clocks or not input_clocks or not output_clocks:
        raise Unparsed(f"{path}: no clocks or no port delays")
    return clocks, input_clocks, output_clocks, hold_cut


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Groups as (kind, arguments, simple attributes, complex attributes,
# subgroups). A simple attribute takes one value, its semicolon optional.
LIBERTY_WORD = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def read_liberty(path):
    text = open(path).read()
    words = []
    position = 0
    while position < len(text):
        match = LIBERTY_WORD.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise Unparsed(f"{path}: unreadable text at character {position}")
            break
        position = match.end()
        word = match.group(1) or match.group(2) or match.group(3)
        if word:
            words.append(word)
    index = 0

    def group_body():
        nonlocal index
        attributes, complex_attributes, groups = {}, {}, []
        while words[index] != "}":
            name = words[index]
            index += 1
            if words[index] == ":":
                attributes[name] = words[index + 1].strip('"')
                index += 2
                if words[index] == ";":
                    index += 1
            elif words[index] == "(":
                index += 1
                arguments = []
                while words[index] != ")":
                    if words[index] != ",":
                        arguments.append(words[index].strip('"'))
                    index += 1
                index += 1
                if words[index] == "{":
                    index += 1
                    body = group_body()
                    index += 1
                    groups.append((name, arguments, *body))
                else:
                    complex_attributes[name] = arguments
                    if words[index] == ";":
                        index += 1
            else:
                raise Unparsed(f"{path}: '{words[index]}' after {name}")
        return attributes, complex_attributes, groups

    try:
        if words[0] != "library" or words[1] != "(" or words[3] != ")" or words[4] != "{":
            raise Unparsed(f"{path}: no library group")
        index = 5
        library = group_body()
    except IndexError:
        raise Unparsed(f"{path}: ends inside a group")
    if index != len(words) - 1:
        raise Unparsed(f"{path}: text after the library group")
    return library


def liberty_pins(library, path):
    attributes, _, groups = library
    cells = [group for group in groups if group[0] == "cell" and group[1] == ["msr"]]
    if len(cells) != 1:
        raise Unparsed(f"{path}: no cell msr")
    pins, supplies = {}, {}

    def add(group):
        arcs = set()
        insertion = None
        for timing in (entry for entry in group[4] if entry[0] == "timing"):
            kind = timing[2].get("timing_type", "combinational")
            arcs.add((timing[2].get("related_pin"), kind))
            for table in timing[4]:
                if kind == "max_clock_tree_path" and table[0] == "cell_rise" and "values" in table[3]:
                    values = re.split(r"[,\s]+", " ".join(table[3]["values"]).strip())
                    insertion = max(float(value) for value in values)
        pins[group[1][0]] = {"attributes": group[2], "arcs": arcs, "insertion": insertion}

    for group in cells[0][4]:
        if group[0] == "pin":
            add(group)
        elif group[0] == "bus":
            for member in group[4]:
                if member[0] == "pin":
                    add(member)
        elif group[0] == "pg_pin":
            supplies[group[1][0]] = group[2].get("pg_type")
    return attributes, pins, supplies


# ----------------------------------------------------------------------------
# Kit and flow figures
# ----------------------------------------------------------------------------
def layer_spacing(path):
    spacing = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", open(path).read(), re.S | re.M):
        single = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        table = re.search(r"SPACINGTABLE.*?WIDTH\s+[\d.]+\s+([\d.]+)", body, re.S)
        if single or table:
            spacing[name] = float((single or table).group(1))
    return spacing


def config_value(text, key):
    match = re.search(rf"^export\s+{key}\s*=\s*([\d.]+)", text, re.M)
    if not match:
        raise Unparsed(f"{files['config']}: no {key}")
    return float(match.group(1))


try:
    lef = read_lef(files["lef"])
    ports, used = read_netlist(files["netlist"])
    clocks, input_clocks, output_clocks, hold_cut = read_sdc(files["sdc"])
    libraries = {corner: liberty_pins(read_liberty(files[corner]), files[corner]) for corner in CORNERS}
    spacing = layer_spacing(files["tech"])
    sram_size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(files["sram"]).read())
    config = open(files["config"]).read()
    margin_x = config_value(config, "CORE_MARGIN_X")
    margin_y = config_value(config, "CORE_MARGIN_Y")
    core_width = config_value(config, "CORE_WIDTH")
    bank_gap = config_value(config, "PHASE_BANK_GAP")
except (Unparsed, ValueError, IndexError) as error:
    fail(f"unparsed: {error}")
if not sram_size:
    fail(f"unparsed: no SIZE in {files['sram']}")
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
    if layer not in spacing:
        fail(f"unparsed: no spacing of {layer} in {files['tech']}")

misses = []

# ============================================================================
# Same pins everywhere
# ============================================================================
signal_pins = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
supply_pins = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}


def compare(label, found):
    for name in sorted(set(signal_pins) - set(found)):
        misses.append(f"{name} missing in {label}")
    for name in sorted(set(found) - set(signal_pins)):
        misses.append(f"{name} in {label}, not in the LEF")
    for name in sorted(set(signal_pins) & set(found)):
        if found[name] != signal_pins[name]:
            misses.append(f"{name} is {found[name]} in {label}, {signal_pins[name]} in the LEF")


compare("the netlist", ports)
for corner, (attributes, pins, supplies) in libraries.items():
    compare(f"msr_{corner}.lib", {name: pin["attributes"].get("direction") for name, pin in pins.items()})
    expected = {name: "primary_power" if use == "POWER" else "primary_ground" for name, use in supply_pins.items()}
    if supplies != expected:
        misses.append(f"msr_{corner}.lib supplies {sorted(supplies.items())}, LEF {sorted(expected.items())}")
if not supply_pins:
    misses.append("no supply pin in the LEF")

# ============================================================================
# Pin sides and layers
# ============================================================================
# Port groups and their edges as the specification's floorplan gives them.
# West and east pins lie within the band between the macro rows, north pins
# within the channel between the gain map and phase bank 0.
width, height = lef["size"]
macro_width, macro_height = float(sram_size.group(1)), float(sram_size.group(2))
band = (margin_y + macro_height, height - margin_y - macro_height)
channel = (margin_x + macro_width, margin_x + core_width - 2 * macro_width - bank_gap)
west = {"in_valid", "in_data", "in_frame", "in_line", "in_phase"}
east = {"out_valid", "out_frame", "out_data"}
edge_counts = {"west": 19, "east": 34, "north": 323}

counts = {"west": 0, "east": 0, "north": 0}
for name, pin in sorted(lef["pins"].items()):
    layers = {layer for layer, _ in pin["shapes"]}
    if not pin["shapes"]:
        misses.append(f"{name} has no shape")
        continue
    if name in supply_pins:
        if layers != {"TopMetal1"}:
            misses.append(f"supply {name} on {', '.join(sorted(layers))}, not TopMetal1 alone")
        continue
    side = "west" if base_name(name) in west else "east" if base_name(name) in east else "north"
    counts[side] += 1
    allowed = {"Metal3"} if side in ("west", "east") else {"Metal2", "Metal4"}
    if not layers <= allowed:
        misses.append(f"{name} on {', '.join(sorted(layers - allowed))}, not {' or '.join(sorted(allowed))}")
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        if side == "west" and not (x0 == 0 and band[0] <= y0 and y1 <= band[1]):
            misses.append(f"{name} at {x0} {y0}, not on the west edge within the band {band[0]:.2f} to {band[1]:.2f}")
        if side == "east" and not (x1 == width and band[0] <= y0 and y1 <= band[1]):
            misses.append(f"{name} at {x0} {y0}, not on the east edge within the band {band[0]:.2f} to {band[1]:.2f}")
        if side == "north" and not (y1 == height and channel[0] <= x0 and x1 <= channel[1]):
            misses.append(f"{name} at {x0} {y0}, not on the north edge within the channel "
                          f"{channel[0]:.2f} to {channel[1]:.2f}")
if counts != edge_counts:
    misses.append(f"pins by edge {counts}, specification {edge_counts}")

# ============================================================================
# Obstructions
# ============================================================================
# Cover test, exact in database units: on each of Metal1 to Metal5 the
# outline less the obstructions must lie within the pins of that layer grown
# by the layer's minimum spacing, and no obstruction may overlap a pin.
units = lef["units"]


def box(rect):
    return kdb.Box(*(round(value * units) for value in rect))


outline = kdb.Region(kdb.Box(0, 0, round(width * units), round(height * units)))
open_area = {}
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
    blocked = kdb.Region([box(rect) for shape_layer, rect in lef["obs"] if shape_layer == layer])
    pin_boxes = [box(rect) for pin in lef["pins"].values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
    pin_shapes = kdb.Region(pin_boxes)
    if layer == "TopMetal2":
        if not blocked.is_empty() or not pin_shapes.is_empty():
            misses.append("shapes on TopMetal2 in the abstract")
        continue
    if not (blocked & pin_shapes).is_empty():
        misses.append(f"{layer} obstruction over a pin ({(blocked & pin_shapes).area() / units ** 2:.2f} um2)")
    if layer == "TopMetal1":
        continue
    grown = kdb.Region([pin_box.enlarged(round(spacing[layer] * units)) for pin_box in pin_boxes])
    uncovered = (outline - blocked) - grown
    open_area[layer] = (outline - blocked).area() / units ** 2
    if not uncovered.is_empty():
        first = uncovered.bbox()
        misses.append(f"{layer} not covered over {uncovered.area() / units ** 2:.2f} um2 "
                      f"(bounding box {first.left / units} {first.bottom / units} "
                      f"{first.right / units} {first.top / units})")

# ============================================================================
# Liberty pins, capacitance and arcs
# ============================================================================
# Every input with an external delay needs a setup arc against that clock,
# and a hold arc too unless the SDC cuts its hold. Every output with one
# needs a clock-to-output arc. An input that no cell reads has none.
clock_ports = set(clocks.values())
unread = sorted(name for name, direction in ports.items() if direction == "input" and name not in used)
arc_count = 0
for corner, (attributes, pins, supplies) in libraries.items():
    label = f"msr_{corner}.lib"
    level = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    voltage = float(f"{level.group(1)}.{level.group(2)}")
    temperature = float(level.group(4)) * (-1 if level.group(3) else 1)
    if float(attributes.get("nom_voltage", "nan")) != voltage or \
            float(attributes.get("nom_temperature", "nan")) != temperature:
        misses.append(f"{label} is at {attributes.get('nom_voltage')} V {attributes.get('nom_temperature')} C")
    for name, pin in sorted(pins.items()):
        capacitance = pin["attributes"].get("capacitance", "none")
        if not re.fullmatch(r"\d+(\.\d*)?", capacitance):
            misses.append(f"{name} in {label} has capacitance {capacitance}")
        elif float(capacitance) == 0 and ports.get(name) == "input" and name not in unread:
            misses.append(f"{name} in {label} has no input capacitance")
        if name in clock_ports:
            if pin["attributes"].get("clock") != "true":
                misses.append(f"{name} in {label} is not a clock")
            continue
        needed = set()
        if ports.get(name) == "input" and name not in unread:
            for clock in input_clocks.get(name, ()):
                needed.add((clocks[clock], "setup"))
                if name not in hold_cut:
                    needed.add((clocks[clock], "hold"))
        if ports.get(name) == "output":
            for clock in output_clocks.get(name, ()):
                needed.add((clocks[clock], "clock-to-output"))
        found = set()
        for related, kind in pin["arcs"]:
            if kind.startswith("setup") or kind.startswith("hold"):
                found.add((related, kind.split("_")[0]))
            elif kind in ("rising_edge", "falling_edge"):
                found.add((related, "clock-to-output"))
        arc_count += len(needed)
        for related, kind in sorted(needed - found):
            misses.append(f"{name} in {label} has no {kind} arc against {related}")

# The fast model must not carry the slow corner's delays.
insertion = {corner: libraries[corner][1].get("clk", {}).get("insertion") for corner in CORNERS}
if None in insertion.values():
    misses.append(f"no clk insertion delay in every model ({insertion})")
elif not insertion["fast_1p32V_m40C"] < insertion["typ_1p20V_25C"] < insertion["slow_1p08V_125C"]:
    misses.append(f"clk insertion not ordered fast < typ < slow ({insertion})")

# ============================================================================
# Verdict
# ============================================================================
detail = (f"{len(signal_pins)} signal pins (west {counts['west']}, east {counts['east']}, north {counts['north']}) "
          f"and {len(supply_pins)} supplies in LEF, netlist and {len(CORNERS)} models; "
          f"{arc_count} arcs; unread inputs without arcs: {', '.join(unread) or 'none'}; "
          f"open area on Metal1 to Metal5 "
          f"{', '.join(f'{value:.1f}' for value in open_area.values())} um2, all at pins")
if misses:
    more = f" (and {len(misses) - 8} more)" if len(misses) > 8 else ""
    fail(f"{len(misses)} misses: {'; '.join(misses[:8])}{more}")
print(f"PASS  {NAME}: {detail}")
