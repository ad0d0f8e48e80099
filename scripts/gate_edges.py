#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_edges.py : clock edges per pixel of every clock gate
# ----------------------------------------------------------------------------
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

NAME = "gate edges"
RUNS = ("half", "full")

build = netlist.build_folder()
final_netlist = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "msr/6_final.v")
work = os.path.join(build, "own/power")
activity_files = {label: os.path.join(work, f"{label}.activity") for label in RUNS}
netlist.need(NAME, final_netlist, *activity_files.values())

# ============================================================================
# Gates and their gated clock nets
# ============================================================================
# A copy made by the clock tree stage (u_cell_partN) has the enable of its
# original, so only originals are listed.
gates = {}
text = open(final_netlist).read()
for found in re.finditer(r"sg13g2_s?lgcp_1\s+\\?(\S+)\s*\((.*?)\);", text, re.S):
    instance, pins = found.group(1), found.group(2)
    if re.search(r"/u_cell_part\d+$", instance):
        continue
    output = re.search(r"\.GCLK\(\s*\\?([^\s)]+)\s*\)", pins)
    if not output:
        netlist.fail(NAME, f"{instance} has no GCLK connection in {final_netlist}")
    gates[instance.rsplit("/u_cell", 1)[0]] = output.group(1)
if not gates:
    netlist.fail(NAME, f"no clock gate found in {final_netlist}")

# ============================================================================
# Edges per pixel
# ============================================================================
# Rates are per unit time, so edges per cycle are taken against the clock
# port, and pixels per cycle are the duty of the input stage's valid flag.
per_pixel = {}
for label, path in activity_files.items():
    rates = {}
    duties = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            netlist.fail(NAME, f"unparsed line in {path}: {line.strip()}")
        rates[fields[0]] = float(fields[1])
        duties[fields[0]] = float(fields[2])
    for net in ("clk", "pix_valid"):
        if net not in rates:
            netlist.fail(NAME, f"net {net} missing from {path}")
    if rates["clk"] <= 0 or duties["pix_valid"] <= 0:
        netlist.fail(NAME, f"no clock or no pixels in {path}")
    pixels_per_cycle = duties["pix_valid"]
    for gate, net in gates.items():
        if net not in rates:
            netlist.fail(NAME, f"gated clock {net} of {gate} missing from {path}")
        per_pixel.setdefault(gate, {})[label] = rates[net] / rates["clk"] / pixels_per_cycle

print(f"{'gate':<44} {'half':>8} {'full':>8} {'ratio':>7}")
for gate in sorted(per_pixel, key=lambda name: -per_pixel[name]["full"]):
    half, full = per_pixel[gate]["half"], per_pixel[gate]["full"]
    ratio = f"{half / full:7.2f}" if full > 0 else "      -"
    print(f"{gate:<44} {half:8.3f} {full:8.3f} {ratio}")
print(f"{NAME}: {len(per_pixel)} gates, edges per pixel at half rate and at full load")
