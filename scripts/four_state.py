#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# four_state.py : no unknown control output after reset
# ----------------------------------------------------------------------------
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

NAME = "four_state"
CHECK_CYCLES = 400
CORE_RESET_CYCLES = 24
APB_RESET_CYCLES = 6
MACRO_PINS = ("A_MEN", "A_WEN", "A_REN", "A_BIST_EN", "A_BIST_MEN")
CONTROL_OUTPUTS = ("out_valid", "out_frame", "pready", "pslverr", "scan_out", "bist_dout")

build = netlist.build_folder()
synthesized = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "msr/1_synth.v")
work = os.path.join(build, "own/four_state")
kit_cells = os.path.join(netlist.KIT, "libs.ref/sg13g2_stdcell/verilog")
rtl_files = json.load(open("design.json"))["files"]
bench_cells = ["tb/cells/sg13g2_slgcp_1.v", "tb/cells/sg13g2_buf_1.v"]
netlist.need(NAME, synthesized, os.path.join(kit_cells, "sg13g2_stdcell.v"), os.path.join(kit_cells, "sg13g2_udp.v"),
             netlist.STDCELL_LIB, netlist.SRAM_LIB, *(rtl_files + bench_cells + netlist.SRAM_MODELS))
os.makedirs(work, exist_ok=True)
started = time.time()

# ============================================================================
# Kit cells with a delay on Q
# ============================================================================
# With zero-delay primitives a flop behind a clock gate or buffer samples its
# neighbour's new Q in the same time step, so every flop and latch output
# gets 50 ps here, in a copy of the cells kept in the build folder.
delayed_cells = os.path.join(work, "sg13g2_stdcell_delayed.v")
with open(os.path.join(kit_cells, "sg13g2_stdcell.v")) as handle:
    text = handle.read()
text = re.sub(r"\bbuf\s*\(\s*(Q|Q_N)\s*,", r"buf #0.05 (\1,", text)
with open(delayed_cells, "w") as handle:
    handle.write(text)


# ============================================================================
# Bench
# ============================================================================
def bench(top, macro_paths):
    checks = [f"        check_bit(\"{name}\", ^{name} === 1'bx);" for name in CONTROL_OUTPUTS]
    checks += [f"        check_bit(\"{label}/{pin}\", {path}.{pin} === 1'bx || {path}.{pin} === 1'bz);"
               for label, path in macro_paths for pin in MACRO_PINS]
    return f"""`timescale 1ns/1ps
module {top};
    reg clk = 0;
    reg pclk = 0;
    reg rst_n = 0;
    reg presetn = 0;
    reg released = 0;
    wire out_valid;
    wire out_frame;
    wire [31:0] out_data;
    wire [31:0] prdata;
    wire pready;
    wire pslverr;
    wire [63:0] bist_dout;
    wire [7:0] scan_out;
    integer cycles = 0;
    integer samples = 0;
    integer unknown = 0;

    msr dut (
        .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),
        .in_valid(1'b0), .in_data(14'd0), .in_frame(1'b0), .in_line(1'b0), .in_phase(2'd0),
        .out_valid(out_valid), .out_frame(out_frame), .out_data(out_data),
        .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(12'd0), .pwdata(32'd0), .pstrb(4'd0), .pprot(3'd0),
        .prdata(prdata), .pready(pready), .pslverr(pslverr),
        .bist_en(1'b0), .bist_men(6'd0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(10'd0),
        .bist_din(64'd0), .bist_bm(64'd0), .bist_sel(3'd0), .bist_dout(bist_dout),
        .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
    );

    // clocks as in the testbench, pclk offset so that no edges meet
    always #4.855 clk = ~clk;
    initial begin
        #3.142;
        forever #20 pclk = ~pclk;
    end

    // both resets from time zero, rst_n at its power-up length
    initial begin
        repeat ({CORE_RESET_CYCLES}) @(posedge clk);
        #1 rst_n = 1;
    end
    initial begin
        repeat ({APB_RESET_CYCLES}) @(posedge pclk);
        #2 presetn = 1;
    end
    initial begin
        wait (rst_n && presetn);
        released = 1;
    end

    task check_bit(input [8*40-1:0] label, input bad);
        if (bad) begin
            unknown = unknown + 1;
            if (unknown <= 10)
                $display("UNKNOWN %0s at %0.2f ns", label, $realtime);
        end
    endtask

    task check_all;
{chr(10).join(checks)}
        samples = samples + 1;
    endtask

    always @(negedge clk) if (released) begin
        check_all();
        cycles = cycles + 1;
        if (cycles == {CHECK_CYCLES}) begin
            $display("RESULT cycles %0d samples %0d unknown %0d", cycles, samples, unknown);
            $finish;
        end
    end
    always @(negedge pclk) if (released) check_all();
endmodule
"""


# ============================================================================
# Runs
# ============================================================================
def simulate(label, top, sources, macro_paths, options):
    bench_file = os.path.join(work, f"{top}.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(top, macro_paths))
    binary = os.path.join(work, f"{top}.vvp")
    compile_log = os.path.join(work, f"{top}.build.log")
    with open(compile_log, "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", binary] + options
                               + [bench_file] + sources, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        return None, f"{label}: iverilog failed, see {compile_log}"
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(work, f"{top}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("UNKNOWN"):
            print(f"  {label}: {line}")
    found = re.search(r"RESULT cycles (\d+) samples (\d+) unknown (\d+)", run.stdout)
    if run.returncode or not found:
        return None, f"{label}: simulation did not finish"
    return int(found.group(3)), f"{label} {found.group(3)} unknown in {found.group(2)} samples over {found.group(1)} cycles"


units = ["u_gain", "u_offset", "u_phase0", "u_phase1", "u_phase2", "u_phase3"]
rtl_macros = [(unit, f"dut.{unit}.u_macro") for unit in units]
directions = netlist.pin_directions(netlist.STDCELL_LIB, netlist.SRAM_LIB)
design = netlist.Netlist(synthesized, directions)
gate_macros = sorted((instance.split("/")[0], f"dut.\\{instance} ")
                     for instance, master in design.cells.items() if master == netlist.SRAM_NAME)
if len(gate_macros) != len(units):
    netlist.fail(NAME, f"{len(gate_macros)} macros in {synthesized}, expected {len(units)}")

outcomes = [
    simulate("RTL", "four_state_rtl_tb", rtl_files + bench_cells + netlist.SRAM_MODELS, rtl_macros, []),
    simulate("netlist", "four_state_gate_tb",
             [synthesized, delayed_cells, os.path.join(kit_cells, "sg13g2_udp.v")] + netlist.SRAM_MODELS,
             gate_macros, []),
]
summary = ", ".join(text for _, text in outcomes) + f", {time.time() - started:.0f} s"
if any(count is None or count for count, _ in outcomes):
    netlist.fail(NAME, summary)
print(f"PASS  {NAME}: {summary}")
