#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every scan chain
# ----------------------------------------------------------------------------
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

NAME = "scan_shift"
CHAINS = 8
SHIFT_PERIOD_NS = 40.0
MACRO_PINS = ("A_MEN", "A_BIST_EN", "A_BIST_MEN")

build = netlist.build_folder()
path = sys.argv[1] if len(sys.argv) > 1 else os.path.join(build, "msr/6_final.v")
work = os.path.join(build, "own/scan_shift")
clock_gate_model = "tb/cells/sg13g2_slgcp_1.v"
netlist.need(NAME, path, netlist.STDCELL_LIB, netlist.SRAM_LIB, clock_gate_model, *netlist.SRAM_MODELS)
os.makedirs(work, exist_ok=True)
started = time.time()

directions = netlist.pin_directions(netlist.STDCELL_LIB, netlist.SRAM_LIB)
design = netlist.Netlist(path, directions)

# ============================================================================
# Chains from the netlist
# ============================================================================
# Each scan flop's SCD is traced back through buffers and inverters to the
# flop or scan input that feeds it.
scan_flops = [instance for instance, master in design.cells.items()
              if "SCD" in directions.get(master, {})]
if not scan_flops:
    netlist.fail(NAME, f"no scan flops in {path}")

successor = {}
problems = []
for flop in scan_flops:
    net = design.pins[flop].get("SCD")
    inverted = 0
    source = None
    for _ in range(100):
        if net is None:
            break
        driver = design.driver.get(net)
        if driver is None:
            break
        cell, pin = driver
        if cell == "<port>":
            source = ("<port>", pin)
            break
        master = design.cells[cell]
        if netlist.BUFFERS.match(master) or netlist.INVERTERS.match(master):
            inverted ^= bool(netlist.INVERTERS.match(master))
            net = design.pins[cell].get("A")
            continue
        if "SCD" in directions.get(master, {}) and pin in ("Q", "Q_N"):
            inverted ^= pin == "Q_N"
            source = (cell, pin)
        break
    if source is None:
        problems.append(f"SCD of {flop} is not fed by a scan flop or scan input")
        continue
    if source[0] in successor:
        problems.append(f"{source[0]} feeds both {successor[source[0]][0]} and {flop}")
    successor[source[0] if source[0] != "<port>" else source[1]] = (flop, inverted)

chains = []
on_chain = set()
for index in range(CHAINS):
    members = []
    parity = 0
    link = f"scan_in[{index}]"
    while link in successor and len(members) <= len(scan_flops):
        flop, inverted = successor[link]
        members.append(flop)
        parity ^= inverted
        link = flop
    roots = set(design.clock_root(flop)[0] for flop in members)
    if not members:
        problems.append(f"scan_in[{index}] feeds no scan flop")
    if len(roots) > 1:
        problems.append(f"chain {index} mixes clocks {sorted(str(root) for root in roots)}")
    on_chain.update(members)
    chains.append((members, parity, sorted(str(root) for root in roots)))

off_chain = [flop for flop in scan_flops if flop not in on_chain]
if off_chain:
    problems.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
for problem in problems[:20]:
    print(f"  {problem}")
if problems:
    netlist.fail(NAME, f"{len(problems)} faults in the chain structure of {path}")

macros = sorted(instance for instance, master in design.cells.items() if master == netlist.SRAM_NAME)

# ============================================================================
# Shift patterns
# ============================================================================
# Per chain of length L: L bits to flush, a walking one and a walking zero
# across the whole chain, then 2L pseudo-random bits. Each chain gets its own
# file of bits, one a line.
generator = random.Random(2024)
lengths = []
for index, (members, parity, roots) in enumerate(chains):
    length = len(members)
    bits = [0] * length
    bits += [1] + [0] * length
    bits += [0] + [1] * length
    bits += [generator.randint(0, 1) for _ in range(2 * length)]
    with open(os.path.join(work, f"stream{index}.mem"), "w") as handle:
        handle.write("\n".join(str(bit) for bit in bits) + "\n")
    lengths.append((length, len(bits), parity))

# ============================================================================
# Bench
# ============================================================================
def escaped(instance):
    return "\\" + instance + " "

stream_size = max(size for _, size, _ in lengths)
chain_table = "\n".join(
    f"        chain_length[{index}] = {length}; stream_length[{index}] = {size}; chain_parity[{index}] = {parity};"
    for index, (length, size, parity) in enumerate(lengths))
load_streams = "\n".join(
    f"        $readmemb(\"{os.path.abspath(work)}/stream{index}.mem\", stream{index}, 0, {size - 1});"
    for index, (_, size, _) in enumerate(lengths))
stream_decls = "\n".join(f"    reg stream{index} [0:{stream_size - 1}];" for index in range(CHAINS))
stream_pick = "\n".join(f"            {index}: stream_bit = stream{index}[position];" for index in range(CHAINS))
macro_checks = "\n".join(
    f"        if (dut.{escaped(macro)}.{pin} !== 1'b0) begin macro_errors = macro_errors + 1; "
    f"if (macro_errors < 10) $display(\"{macro}/{pin} is %b at %0.1f ns\", dut.{escaped(macro)}.{pin}, $realtime); end"
    for macro in macros for pin in MACRO_PINS)

bench = f"""`timescale 1ns/1ps
module scan_tb;
    reg clk = 0;
    reg pclk = 0;
    reg scan_en = 1;
    reg [7:0] scan_in = 0;
    wire [7:0] scan_out;
    integer chain_length [0:7];
    integer stream_length [0:7];
    integer chain_parity [0:7];
    integer compared [0:7];
    integer mismatches [0:7];
{stream_decls}
    integer cycle;
    integer index;
    integer macro_errors;
    integer samples;
    integer expected;

    msr dut (
        .clk(clk), .pclk(pclk), .rst_n(1'b1), .presetn(1'b1),
        .in_valid(1'b0), .in_data(14'd0), .in_frame(1'b0), .in_line(1'b0), .in_phase(2'd0),
        .out_valid(), .out_frame(), .out_data(),
        .psel(1'b0), .penable(1'b0), .pwrite(1'b0), .paddr(12'd0), .pwdata(32'd0), .pstrb(4'd0), .pprot(3'd0),
        .prdata(), .pready(), .pslverr(),
        .bist_en(1'b0), .bist_men(6'd0), .bist_wen(1'b0), .bist_ren(1'b0), .bist_addr(10'd0),
        .bist_din(64'd0), .bist_bm(64'd0), .bist_sel(3'd0), .bist_dout(),
        .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
    );

    function automatic integer stream_bit(input integer chain, input integer position);
        stream_bit = 0;
        if (position >= 0 && position < stream_length[chain])
            case (chain)
{stream_pick}
                default: stream_bit = 0;
            endcase
    endfunction

    task automatic check_macros;
{macro_checks}
        samples = samples + 1;
    endtask

    initial begin
{chain_table}
{load_streams}
        macro_errors = 0;
        samples = 0;
        for (index = 0; index < 8; index = index + 1) begin
            compared[index] = 0;
            mismatches[index] = 0;
        end

        // bit n is set up half a period ahead of edge n
        for (cycle = 0; cycle < {stream_size}; cycle = cycle + 1) begin
            for (index = 0; index < 8; index = index + 1)
                scan_in[index] = stream_bit(index, cycle);
            #({SHIFT_PERIOD_NS / 2});
            check_macros();
            clk = 1;
            pclk = 1;
            #1;
            check_macros();

            // after edge n the chain end holds bit n - L + 1
            for (index = 0; index < 8; index = index + 1) begin
                if (cycle - chain_length[index] + 1 >= 0 && cycle < stream_length[index]) begin
                    expected = stream_bit(index, cycle - chain_length[index] + 1) ^ chain_parity[index];
                    compared[index] = compared[index] + 1;
                    if (scan_out[index] !== expected[0]) begin
                        mismatches[index] = mismatches[index] + 1;
                        if (mismatches[index] <= 3)
                            $display("chain %0d: cycle %0d scan_out %b, expected %0d", index, cycle, scan_out[index], expected);
                    end
                end
            end
            #({SHIFT_PERIOD_NS / 2 - 1});
            clk = 0;
            pclk = 0;
        end

        for (index = 0; index < 8; index = index + 1)
            $display("CHAIN %0d length %0d compared %0d mismatches %0d", index, chain_length[index], compared[index], mismatches[index]);
        $display("MACROS samples %0d errors %0d", samples, macro_errors);
        $finish;
    end
endmodule
"""
with open(os.path.join(work, "scan_tb.sv"), "w") as handle:
    handle.write(bench)

# ============================================================================
# Cell models and build
# ============================================================================
# Functional models from the slow Liberty. read_liberty leaves out the clock
# gate, whose model comes from the testbench cells.
cells = os.path.join(work, "cells_liberty.v")
subprocess.run(["yosys", "-q", "-p",
                f"read_liberty -ignore_miss_func {netlist.STDCELL_LIB}; write_verilog -noattr {cells}"], check=True)

sources = [os.path.join(work, "scan_tb.sv"), netlist.simulation_copy(path, os.path.join(work, "netlist.v")), cells, clock_gate_model] + netlist.SRAM_MODELS
command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--x-initial", "unique", "-DFUNCTIONAL", "--top-module", "scan_tb",
           "--Mdir", os.path.join(work, "obj")] + sources
with open(os.path.join(work, "build.log"), "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if result.returncode:
    netlist.fail(NAME, f"verilator build failed, see {work}/build.log")

# Random start state in every flop and latch
run = subprocess.run([os.path.join(work, "obj/Vscan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                     capture_output=True, text=True)
with open(os.path.join(work, "run.log"), "w") as log:
    log.write(run.stdout + run.stderr)
print(run.stdout, end="")

# ============================================================================
# Verdict
# ============================================================================
results = re.findall(r"CHAIN (\d+) length (\d+) compared (\d+) mismatches (\d+)", run.stdout)
macro_result = re.search(r"MACROS samples (\d+) errors (\d+)", run.stdout)
if run.returncode or len(results) != CHAINS or not macro_result:
    netlist.fail(NAME, f"simulation did not finish, see {work}/run.log")
bad_chains = [index for index, length, compared, mismatches in results
              if int(mismatches) or int(compared) < 4 * int(length)]
macro_errors = int(macro_result.group(2))
elapsed = time.time() - started
summary = (f"{CHAINS} chains of {'/'.join(length for _, length, _, _ in results)} flops "
           f"({sum(int(length) for _, length, _, _ in results)} in all), "
           f"{len(macros)} macros' {'/'.join(MACRO_PINS)} sampled {macro_result.group(1)} times, {elapsed:.0f} s")
if bad_chains or macro_errors:
    faults = [f"chains {', '.join(bad_chains)} mismatched"] if bad_chains else []
    faults += [f"{macro_errors} macro pin samples not low"] if macro_errors else []
    netlist.fail(NAME, f"{' and '.join(faults)}; {summary}")
print(f"PASS  {NAME}: {summary}")
