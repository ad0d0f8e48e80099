#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gating_share.py : share of core flops behind clock gates
# ----------------------------------------------------------------------------
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

NAME = "gating_share"
MINIMUM_SHARE = 90.0

path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(netlist.build_folder(), "msr/6_final.v")
netlist.need(NAME, path, netlist.STDCELL_LIB, netlist.SRAM_LIB, "rtl/msr.v")

directions = netlist.pin_directions(netlist.STDCELL_LIB, netlist.SRAM_LIB)
design = netlist.Netlist(path, directions)

# Unit instances of the top level, for the listing
units = dict((instance, module) for module, instance in
             re.findall(r"^\s*(msr_\w+)\s*(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(", open("rtl/msr.v").read(), re.M | re.S))

# ============================================================================
# Core flops and their clock paths
# ============================================================================
flops = [instance for instance, master in design.cells.items()
         if "CLK" in directions.get(master, {}) and "Q" in directions.get(master, {})
         and not netlist.CLOCK_GATES.match(master)]
if not flops:
    netlist.fail(NAME, f"no flops found in {path}")

core = []
free = []
unclear = []
for instance in flops:
    root, gates = design.clock_root(instance)
    if root is None or root.startswith("logic:"):
        unclear.append((instance, root))
    elif root == "clk":
        core.append(instance)
        if not gates:
            free.append(instance)

share = 100.0 * (len(core) - len(free)) / len(core) if core else 0.0

# ============================================================================
# Free-running flops by unit
# ============================================================================
registers = collections.defaultdict(lambda: collections.Counter())
for instance in free:
    name = re.sub(r"\$_\w+$", "", instance)
    unit = name.split("/")[0] if "/" in name else "msr"
    registers[unit][re.sub(r"\[\d+\]", "", name)] += 1

print(f"core flops {len(core)}, behind a clock gate {len(core) - len(free)}, free-running {len(free)}")
for unit in sorted(registers, key=lambda key: -sum(registers[key].values())):
    module = units.get(unit, "msr")
    print(f"  {unit:<14} {module:<16} {sum(registers[unit].values()):>5}")
    for register, bits in sorted(registers[unit].items()):
        print(f"      {register:<48} {bits:>4}")
for instance, root in unclear:
    print(f"  clock of {instance} not traced to a port ({root})")

detail = f"{share:.1f} % of {len(core)} core flops gated (limit {MINIMUM_SHARE:.0f} %), {len(free)} free-running, {path}"
if unclear or share < MINIMUM_SHARE:
    if unclear:
        detail += f", {len(unclear)} clocks not traced"
    netlist.fail(NAME, detail)
print(f"PASS  {NAME}: {detail}")
