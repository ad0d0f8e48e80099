#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power.py : idle, half and full load power from the testbench
# ----------------------------------------------------------------------------
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

NAME = "power"
PERIOD_NS = 9.71
RUNS = (("idle", "+test=idle"), ("half", "+test=half"), ("full", "+test=workload"))
MAX_IDLE_SHARE = 15.0
MAX_HALF_SHARE = 82.0

build = netlist.build_folder()
final_netlist = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "msr/6_final.v")
final_db = os.environ.get("FINAL_DB", os.path.join(build, "msr/6_final.odb"))
work = os.path.join(build, "own/power")
bench = json.load(open("design.json"))["bench"]
clock_gate_model = "tb/cells/sg13g2_slgcp_1.v"
netlist.need(NAME, final_netlist, final_db, clock_gate_model, netlist.STDCELL_LIB,
             *(bench["files"] + netlist.SRAM_MODELS))
os.makedirs(work, exist_ok=True)
started = time.time()

# ============================================================================
# Gate-level testbench
# ============================================================================
# Verilator's SAIF counts from time zero to the end of the run and ignores
# $dumpvars timing. Each window is therefore the difference of two runs of
# the same binary, one stopped at the window's start and one at its end.
stopper = os.path.join(work, "power_stop.sv")
with open(stopper, "w") as handle:
    handle.write("""`timescale 1ns/1ps
module power_stop;
    real stop_ns;
    reg [8*200-1:0] saif;
    initial begin
        if ($value$plusargs("saif=%s", saif)) begin
            $dumpfile(saif);
            $dumpvars(0, msr_tb.dut);
        end
        if ($value$plusargs("stop_ns=%f", stop_ns)) begin
            #(stop_ns);
            $display("POWER STOP %0.1f", $realtime);
            $finish;
        end
    end
endmodule
bind msr_tb power_stop u_power_stop ();
""")

# Only the design's own nets are traced, which is what the power report
# reads, and which keeps the build to minutes. Tracing the bench stops
# Verilator with an internal error in V3Localize unless its variables are public.
waiver = os.path.join(work, "trace.vlt")
with open(waiver, "w") as handle:
    handle.write("`verilator_config\n"
                 f'tracing_off -scope "{bench["top"]}"\n'
                 f'tracing_on -scope "{bench["top"]}.dut" -levels 1\n'
                 f'public_flat_rd -module "{bench["top"]}" -var "*"\n')

cells = os.path.join(work, "cells_liberty.v")
subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {netlist.STDCELL_LIB}; "
                f"write_verilog -noattr {cells}"], check=True)
binary = os.path.join(work, "obj/Vmsr_tb")
simulated_netlist = netlist.simulation_copy(final_netlist, os.path.join(work, "netlist.v"), dots=True)
command = ["verilator", "--binary", "--timing", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--trace-saif", "--trace-underscore", "--output-split-ctrace", "2000",
           "-DFUNCTIONAL", "--top-module", bench["top"], "--Mdir", os.path.join(work, "obj")]
command += [waiver] + bench["files"] + [stopper, simulated_netlist, cells, clock_gate_model] + netlist.SRAM_MODELS
with open(os.path.join(work, "build.log"), "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        netlist.fail(NAME, f"verilator build failed, see {work}/build.log")
built = time.time()


def simulate(label, plusargs, stop_ns=None):
    log_file = os.path.join(work, f"{label}.log")
    arguments = [binary] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    if stop_ns is not None:
        arguments += [f"+stop_ns={stop_ns}", f"+saif={os.path.abspath(work)}/{label}.saif"]
    run = subprocess.run(arguments, capture_output=True, text=True, cwd=os.getcwd())
    with open(log_file, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode:
        netlist.fail(NAME, f"{label} stopped with code {run.returncode}, see {log_file}")
    return run.stdout


# ============================================================================
# Activity of each window
# ============================================================================
# OpenSTA's SAIF reader rejects a slash inside a name, which every net of the
# flat netlist has, so the window's rates are handed over as a table of nets.
DESIGN_SCOPE = (bench["top"], "dut")


def read_saif(path):
    """(scope, net) -> (T1, TC), and the duration. Flat net names keep their slashes."""
    nets = {}
    scope = []
    duration = None
    in_net = False
    for line in open(path):
        text = line.strip()
        if text.startswith("(DURATION"):
            duration = int(text.split()[1].rstrip(")"))
        elif text.startswith("(INSTANCE"):
            scope.append(text.split(None, 1)[1].strip())
        elif text.startswith("(NET"):
            in_net = True
        elif text.startswith("(") and in_net:
            found = re.match(r"\((\S+)\s+\(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)", text)
            if found:
                nets[(tuple(scope), found.group(1))] = (int(found.group(3)), int(found.group(4)))
        elif text == ")":
            if in_net:
                in_net = False
            elif scope:
                scope.pop()
    return nets, duration


def write_activity(before, after, path):
    """Toggle rate and duty of every design net between two runs' ends."""
    nets_before, start = read_saif(before)
    nets_after, end = read_saif(after)
    duration = end - start
    with open(path, "w") as handle:
        for (scope, net), (high, toggles) in sorted(nets_after.items()):
            if scope != DESIGN_SCOPE:
                continue
            high_before, toggles_before = nets_before.get((scope, net), (0, 0))
            rate = (toggles - toggles_before) / (duration * 1e-12)
            handle.write(f"{net.replace('|', '.')} {rate:.6g} {(high - high_before) / duration:.6g}\n")
    return duration / 1000.0


windows = {}
for label, plusargs in RUNS:
    full_run = simulate(label, plusargs)
    if not re.search(r"^BENCH PASS$", full_run, re.M) or "BENCH FAIL" in full_run:
        netlist.fail(NAME, f"{plusargs} does not pass on the final netlist, see {work}/{label}.log")
    window = [float(value) for value in re.findall(r"FIGURE power_(?:from|to)_ns (\S+)", full_run)]
    if len(window) != 2:
        netlist.fail(NAME, f"{plusargs} printed no power window")
    saifs = []
    for edge, stop in zip(("start", "end"), window):
        simulate(f"{label}_{edge}", plusargs, stop)
        saifs.append(os.path.join(work, f"{label}_{edge}.saif"))
    length = write_activity(saifs[0], saifs[1], os.path.join(work, f"{label}.activity"))
    windows[label] = (window, length)
    print(f"{label:<5} {plusargs:<16} window {window[0]:.1f} to {window[1]:.1f} ns ({length / PERIOD_NS:.0f} cycles)")
simulated = time.time()

# ============================================================================
# Power at the slow and typical corners
# ============================================================================
# The limits are judged at the slow corner. The typical corner is reported
# for the hand-off, with the sign-off run's typical parasitics.
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C")
figures = {}
groups = {}
for corner in CORNERS:
    report = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/power.tcl"],
                            capture_output=True, text=True,
                            env=dict(os.environ, OWN_POWER=work, OWN_CORNER=corner, FINAL_DB=final_db))
    log_file = os.path.join(work, f"report_{corner}.log")
    with open(log_file, "w") as handle:
        handle.write(report.stdout + report.stderr)
    for line in report.stdout.splitlines():
        fields = line.split()
        if fields and fields[0] == "POWER" and len(fields) == 7 and fields[6] == corner:
            figures[(corner, fields[1])] = dict(zip(("total", "macro", "pad", "annotated"), map(float, fields[2:6])))
        found = re.match(r"GROUP (\w+) \{(.+)\} (\d+) (\S+)$", line)
        if found:
            groups.setdefault((corner, found.group(1)), {})[found.group(2)] = (int(found.group(3)), float(found.group(4)))
        if line.startswith("FAIL"):
            print(line)
            sys.exit(1)
    missing = [label for label, _ in RUNS if (corner, label) not in figures or (corner, label) not in groups]
    if report.returncode or missing:
        netlist.fail(NAME, f"power report at {corner} failed, see {log_file}")

# The groups must account for the whole report.
for (corner, label), values in figures.items():
    listed = sum(watts for _, watts in groups[(corner, label)].values())
    if abs(listed - values["total"]) > 1e-3 * values["total"]:
        netlist.fail(NAME, f"breakdown of {label} at {corner} gives {listed * 1e3:.3f} mW "
                     f"against {values['total'] * 1e3:.3f} mW reported")

print(f"{'corner':<16} {'run':<5} {'cells mW':>9} {'macros mW':>10} {'total mW':>9} {'of full':>8} {'annotated':>10}")
for corner in CORNERS:
    for label, _ in RUNS:
        values = figures[(corner, label)]
        values["cells"] = (values["total"] - values["macro"] - values["pad"]) * 1e3
    for label, _ in RUNS:
        values = figures[(corner, label)]
        share = 100.0 * values["cells"] / figures[(corner, "full")]["cells"]
        print(f"{corner:<16} {label:<5} {values['cells']:>9.3f} {values['macro'] * 1e3:>10.3f} "
              f"{values['total'] * 1e3:>9.3f} {share:>7.1f}% {values['annotated']:>9.1f}%")
    idle = 100.0 * figures[(corner, "idle")]["cells"] / figures[(corner, "full")]["cells"]
    half = 100.0 * figures[(corner, "half")]["cells"] / figures[(corner, "full")]["cells"]
    print(f"{corner:<16} standard cells idle {idle:.1f} % (limit {MAX_IDLE_SHARE:.0f}), "
          f"half {half:.1f} % (limit {MAX_HALF_SHARE:.0f}) of full load")

# Breakdown at the slow corner, macros included
slow = CORNERS[0]
full_total = figures[(slow, "full")]["total"]
print(f"\n{'group at ' + slow:<36} {'cells':>7} {'idle mW':>8} {'half mW':>8} {'full mW':>8} {'of full':>8}")
for group in sorted(groups[(slow, "full")], key=lambda name: -groups[(slow, "full")][name][1]):
    count = groups[(slow, "full")][group][0]
    idle, half, full = (groups[(slow, label)].get(group, (0, 0.0))[1] * 1e3 for label, _ in RUNS)
    print(f"{group:<36} {count if count else '':>7} {idle:>8.3f} {half:>8.3f} {full:>8.3f} "
          f"{100.0 * full / (full_total * 1e3):>7.1f}%")
print()

cells = {label: figures[(slow, label)]["cells"] for label, _ in RUNS}
idle_share = 100.0 * cells["idle"] / cells["full"]
half_share = 100.0 * cells["half"] / cells["full"]
timing = f"build {built - started:.0f} s, simulation {simulated - built:.0f} s, report {time.time() - simulated:.0f} s"
detail = (f"standard cells idle {idle_share:.1f} % of full (limit {MAX_IDLE_SHARE:.0f}), "
          f"half {half_share:.1f} % (limit {MAX_HALF_SHARE:.0f}), full {cells['full']:.2f} mW; {timing}")
low_annotation = sorted(set(f"{label} at {corner}" for (corner, label), values in figures.items()
                            if values["annotated"] < 95.0))
if idle_share > MAX_IDLE_SHARE or half_share > MAX_HALF_SHARE or low_annotation:
    if low_annotation:
        detail += f"; activity on under 95 % of pins in {', '.join(low_annotation)}"
    netlist.fail(NAME, detail)
print(f"PASS  {NAME}: {detail}")
