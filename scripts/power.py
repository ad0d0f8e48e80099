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
final_db = os.path.join(build, "msr/6_final.odb")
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
# Power at the slow corner
# ============================================================================
report = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/power.tcl"],
                        capture_output=True, text=True, env=dict(os.environ, OWN_POWER=work))
with open(os.path.join(work, "report.log"), "w") as handle:
    handle.write(report.stdout + report.stderr)
figures = {}
for line in report.stdout.splitlines():
    fields = line.split()
    if fields and fields[0] == "POWER":
        figures[fields[1]] = dict(zip(("total", "macro", "pad", "annotated"), map(float, fields[2:6])))
    elif line.startswith("FAIL"):
        print(line)
        sys.exit(1)
if report.returncode or set(figures) != set(label for label, _ in RUNS):
    netlist.fail(NAME, f"power report failed, see {work}/report.log")

print(f"{'run':<6} {'cells mW':>9} {'macros mW':>10} {'total mW':>9} {'annotated':>10}")
for label, _ in RUNS:
    values = figures[label]
    cells_mw = (values["total"] - values["macro"] - values["pad"]) * 1e3
    values["cells"] = cells_mw
    print(f"{label:<6} {cells_mw:>9.3f} {values['macro'] * 1e3:>10.3f} {values['total'] * 1e3:>9.3f} {values['annotated']:>9.1f}%")

idle_share = 100.0 * figures["idle"]["cells"] / figures["full"]["cells"]
half_share = 100.0 * figures["half"]["cells"] / figures["full"]["cells"]
timing = f"build {built - started:.0f} s, simulation {simulated - built:.0f} s, report {time.time() - simulated:.0f} s"
detail = (f"standard cells idle {idle_share:.1f} % of full (limit {MAX_IDLE_SHARE:.0f}), "
          f"half {half_share:.1f} % (limit {MAX_HALF_SHARE:.0f}), full {figures['full']['cells']:.2f} mW; {timing}")
low_annotation = [label for label, values in figures.items() if values["annotated"] < 95.0]
if idle_share > MAX_IDLE_SHARE or half_share > MAX_HALF_SHARE or low_annotation:
    if low_annotation:
        detail += f"; activity on under 95 % of pins in {', '.join(low_annotation)}"
    netlist.fail(NAME, detail)
print(f"PASS  {NAME}: {detail}")
