#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_joined.py : antenna ratios on the final GDS, each layer counted
#                     until a diffusion joins the gate on that layer
# ----------------------------------------------------------------------------
# The kit's antenna deck judges a gate against the limit with protection
# diode (Ant.e) whenever any diffusion over 0.16 um2 is on its net at the
# last layer, so a driver or diode that only a higher metal joins protects
# the gate on every lower layer too. Wafer processing charges each layer as
# it is etched, before the layers above exist. This check runs the kit's
# deck with three changes, made at run time in a copy in the build folder:
#
#   - the gate's area ratio on each layer counts only where no diffusion
#     over 0.16 um2 is joined to the gate through that layer and the ones
#     below it, and is zero where one is;
#   - every gate is then judged against the limit without diode (Ant.b,
#     cumulative metal 200, and Ant.d for the vias), since its protected
#     layers already count zero;
#   - the deck's own folder is named, so that it finds its rule values.
#
# The metal and gates inside the SRAM macros are in the GDS and count. Every
# marker of any antenna rule fails the check. The markers are listed by rule
# with their places and the instance under each.
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

NAME = "antenna_joined"
# KLayout's run, s: about 40 minutes on this die
TIME_LIMIT = 3 * 3600

build = os.environ.get("BUILD", "build")
gds = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "msr/6_final.gds")
pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
deck_dir = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
kit_deck = os.path.join(deck_dir, "antenna.drc")
# KLayout takes a relative report path from the layout's folder
work = os.path.abspath(os.path.join(build, "own", NAME))
threads = os.environ.get("THREADS", "4")


def fail(text):
    print(f"FAIL  {NAME}: {text}")
    sys.exit(1)


for path in (gds, kit_deck):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
os.makedirs(work, exist_ok=True)
started = time.time()

# ============================================================================
# The deck with the joined-layer count
# ============================================================================
# Each change must match exactly once, so that a new deck that moved any of
# these lines stops the check instead of running the kit's count.
changes = [
    # Per-layer ratio: zero where a diffusion is joined on this layer
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
    # No gate is judged against the limit with diode
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Rule values from the kit's folder
    (r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'"),
]
deck = open(kit_deck).read()
for pattern, replacement in changes:
    deck, count = re.subn(pattern, lambda match: replacement, deck)
    if count != 1:
        fail(f"the kit's antenna deck has {count} matches of {pattern!r}, not one; the joined count cannot be made")
strict = os.path.join(work, "joined.drc")
with open(strict, "w") as handle:
    handle.write(deck)

# ============================================================================
# KLayout
# ============================================================================
report = os.path.join(work, "antenna.lyrdb")
log = os.path.join(work, "antenna.log")
for path in (report, log):
    if os.path.exists(path):
        os.remove(path)
command = ["klayout", "-b", "-r", strict, "-rd", f"input={os.path.abspath(gds)}", "-rd", "topcell=msr",
           "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
try:
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=TIME_LIMIT)
except subprocess.TimeoutExpired:
    fail(f"KLayout did not finish within {TIME_LIMIT} s")
with open(os.path.join(work, "klayout.out"), "w") as handle:
    handle.write(run.stdout)
if run.returncode != 0:
    tail = " | ".join(run.stdout.strip().splitlines()[-3:])
    fail(f"KLayout exited with {run.returncode}: {tail}")
if not os.path.isfile(report):
    fail(f"KLayout wrote no report {report}")

# ============================================================================
# Markers
# ============================================================================
tree = ET.parse(report)
root = tree.getroot()
categories = [element.findtext("name") for element in root.iter("category")]
expected = ["Ant.a", "Ant.c"] + [f"Ant.b_{metal}" for metal in
                                 ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
missing = [name for name in expected if name not in categories]
if missing:
    fail(f"the report has no category {', '.join(missing)}, so the deck did not run every rule")

# The property that holds each metal rule's cumulative ratio
ratio_of = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
            "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
            "Ant.b_TopMetal2": "sum_m1_tm2"}
markers = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    box = None
    properties = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        shape = re.match(r"(polygon|box): \((.*)\)$", text)
        prop = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if shape and box is None:
            numbers = [float(number) for number in re.split(r"[,;]", shape.group(2))]
            xs, ys = numbers[0::2], numbers[1::2]
            box = (min(xs), min(ys), max(xs), max(ys))
        elif prop:
            properties[prop.group(1)] = float(prop.group(2))
    if box is None:
        fail(f"a {category} marker has no shape that could be read")
    if category in ratio_of:
        if ratio_of[category] not in properties:
            fail(f"a {category} marker has no {ratio_of[category]} value")
        ratio = properties[ratio_of[category]]
    else:
        sums = [value for name, value in properties.items() if name.startswith("sum_")]
        ratio = max(sums) if sums else None
    markers.append((category, box, ratio))

# Instances under the markers, from the final DEF and the LEFs' sizes. The
# names only locate a marker; the count above is the result.
def instance_names(places):
    """Instances whose outline holds each marker's centre."""
    def_file = os.path.join(os.path.dirname(gds), "6_final.def")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
            os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef")]
    if not os.path.isfile(def_file) or not all(os.path.isfile(lef) for lef in lefs):
        return {}
    sizes = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outlines = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        outlines.append((x, y, x + width, y + height, name))
    named = {}
    for place in places:
        x, y = (place[0] + place[2]) / 2, (place[1] + place[3]) / 2
        found = [name for x0, y0, x1, y1, name in outlines if x0 <= x <= x1 and y0 <= y <= y1]
        named[place] = ", ".join(sorted(found)) or "no instance"
    return named


elapsed = time.time() - started
if markers:
    names = instance_names([box for _, box, _ in markers])
    by_rule = {}
    for category, box, ratio in markers:
        by_rule.setdefault(category, []).append((box, ratio))
    lines = []
    for category in sorted(by_rule):
        for box, ratio in by_rule[category]:
            figure = f"ratio {ratio:.0f}" if ratio is not None else "no ratio given"
            lines.append(f"  {category}: {figure} at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um, "
                         f"in {names.get(box, 'an instance not read')}")
    print("\n".join(lines))
    summary = ", ".join(
        f"{category} {len(entries)}" + (f" (up to {max(r for _, r in entries if r is not None):.0f})"
                                        if any(r is not None for _, r in entries) else "")
        for category, entries in sorted(by_rule.items()))
    gates = len({box for _, box, _ in markers})
    fail(f"{len(markers)} markers on {gates} gate shapes over an antenna ratio counted layer by layer until "
         f"a diffusion joins: {summary}; {elapsed:.0f} s")
print(f"PASS  {NAME}: no gate over an antenna ratio counted layer by layer until a diffusion joins "
      f"({len(categories)} rules of the kit's deck, macros included), {elapsed:.0f} s")
