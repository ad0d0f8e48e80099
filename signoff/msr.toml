# ----------------------------------------------------------------------------
# msr.toml : sign-off configuration of level msr
# ----------------------------------------------------------------------------
include = "signoff/msr.limits.toml"
design  = "design.json"

# The full run takes hours on this size, so every tool gets three times its
# time-out.
patience = 3

# build folder, given by make as -D build=$(BUILD)
[vars]
build = "build"

[files]
synth = "$build/msr/1_synth.v"
odb   = "$build/msr/6_final.odb"
gds   = "$build/msr/6_final.gds"

# DRC: the kit's main rules, as sign-off applies them to a block. The
# density rules are left to the whole deck (signoff/msr_extra.toml, make
# drc-deck), since their global TopMetal2 rule (TM2.c) is the chip's: the
# specification leaves TopMetal2 over the block to the chip's straps and fill.
# The extra rules run flat for over an hour on this die, and a release run
# over 10,000 cells leaves them out as well; the whole deck runs them too.
[decks]
density     = false
extra_rules = false

# modes
[[mode]]
name = "func"
sdc  = ["constraints/msr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msr_shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in at the floorplan and the chains are stitched after placement"

# power
[power]
workload = "test=workload"

# crossings between clk and pclk, and the asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_req", "u_regfile.core_ack", "u_regfile.core_ready", "u_regfile.bist_ready", "u_bist.bist_go"]
reason = "request, acknowledge, core ready and BIST handshake levels, each into a two-flop msr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
to = ["u_regfile.u_sync.stage1"]
reason = "BIST mode pin into the register file's two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_addr", "u_apb.apb_wdata", "u_apb.apb_strb", "u_apb.apb_write"]
reason = "request fields held stable by the APB slave while its request level is high, taken on clk after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.core_rdata", "u_regfile.core_slverr"]
reason = "read data and error held stable by the register file while its acknowledge is high, taken on pclk after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["u_gain.bist_dout", "u_offset.bist_dout", "u_phase*.bist_dout"]
to = ["u_bist.bist_dout"]
reason = "BIST read: during BIST each capture register takes A_DOUT in every clk cycle, and bist_dout samples it two pclk edges after the request, by which time the data has been stable for at least one clk period plus the 9.71 ns bound of the SDC"

[[crossing]]
scheme = "other"
from = ["bist_en"]
to = ["u_bist.bist_dout", "u_bist.bist_go", "u_bist.enable_count", "u_bist.u_bist_gate.u_cell.GATE"]
reason = "bist_en is a pclk input of the interface with an 18 ns budget, and msr_bist counts seven pclk edges with it high before the first access and clears its outputs while it is low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "core reset pin into its two-flop msr_sync on clk, which asserts and releases the core reset"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage1"]
reason = "APB reset pin into its two-flop msr_sync on pclk, which asserts and releases the APB reset"

# final netlist structure
[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "APB4 protection is not used by this block"

# ============================================================================
# Hand-off views
# ============================================================================
# Committed in views/ and written again by make views from the final layout
[[rebuilt]]
committed = "views/msr.lef"
built     = "$build/msr/views/msr.lef"

[[rebuilt]]
committed = "views/msr_*.lib"
built     = "$build/msr/views/msr_*.lib"

# ============================================================================
# Faults
# ============================================================================
# A core reset that cuts a BIST session
[[fault]]
patch = "tests/faults/bist_reset_cut.patch"
fails = "bench:run/test=bist_reset"

# A stop that loads out_data with the beat it drops
[[fault]]
patch = "tests/faults/output_hold_stop.patch"
fails = "bench:run/test=tags"

# Each own check is run on a copy with one bad input. The RTL faults rebuild
# only what their check reads, and the layout faults damage the final files.
[[fault]]
patch   = "tests/faults/own_four_state.patch"
command = "python3 scripts/four_state.py"
says    = "FAIL  four_state: RTL"
needs   = ["$build/msr/1_synth.v"]

[[fault]]
patch   = "tests/faults/own_gating_share.patch"
command = "make --no-print-directory synth && python3 scripts/gating_share.py build/msr/1_synth.v"
says    = "FAIL  gating_share: 0.0 %"

[[fault]]
patch   = "tests/faults/own_scan_shift.patch"
command = "make --no-print-directory scan-netlist && python3 scripts/scan_shift.py build/msr/4_scan.v"
says    = "macro pin samples not low"

[[fault]]
patch   = "tests/faults/own_clock_tree.patch"
command = "openroad -no_init -no_splash -exit scripts/clock_tree.tcl"
says    = "FAIL  clock_tree: insertion"
needs   = ["$build/msr/6_final.odb"]
release = true

[[fault]]
name    = "own_power"
build   = "sh tests/faults/own_power.sh"
command = "python3 scripts/power.py"
says    = "FAIL  power"
needs   = ["$build/msr/6_final.v", "$build/msr/6_final.odb"]
release = true

[[fault]]
name    = "own_topmetal2"
build   = "python3 tests/faults/own_topmetal2.py"
command = "python3 scripts/topmetal2.py"
says    = "FAIL  topmetal2: 1 shapes on TopMetal2"
needs   = ["$build/msr/6_final.gds"]
release = true

# The antenna count by joined layer on the small layout whose diode is
# joined on Metal2, with the diode moved to a Metal3 bridge
[[fault]]
patch   = "tests/faults/own_antenna_joined.patch"
command = "python3 tests/antenna/cases.py build/own/antenna_cases && python3 scripts/antenna_joined.py build/own/antenna_cases/joined.gds"
says    = "FAIL  antenna_joined: 12 markers on 2 gate shapes"

[[fault]]
name    = "own_utilization"
build   = "openroad -no_init -no_splash -exit tests/faults/own_utilization.tcl"
command = "openroad -no_init -no_splash -exit scripts/utilization.tcl"
says    = "FAIL  utilization: outline differs"
needs   = ["$build/msr/4_place.odb", "$build/msr/6_final.odb"]
release = true

# The layout session alone, since make views would stop at the check
[[fault]]
patch   = "tests/faults/own_check_views.patch"
build   = "VIEW=layout THREADS=4 openroad -no_init -no_splash -threads 4 -exit flow/views.tcl"
command = "python3 scripts/check_views.py"
says    = "in_valid on Metal5, not Metal3"
needs   = ["$build/msr/6_final.odb", "$build/msr/views/msr.v"]
release = true

# The reset and BIST pin constraints of the models, in the slow func session alone
[[fault]]
patch   = "tests/faults/own_check_views_arcs.patch"
build   = "VIEW=slow THREADS=4 openroad -no_init -no_splash -threads 4 -exit flow/views.tcl"
command = "python3 scripts/check_views.py"
says    = "bist_en in msr_slow_1p08V_125C.lib has no hold arc against pclk"
needs   = ["$build/msr/6_final.odb", "$build/msr/views/msr.v", "$build/msr/views/power/full.activity"]
release = true

# The abstract trial on an abstract with the in_valid pin under an obstruction
[[fault]]
name    = "own_abstract_trial"
build   = "tclsh tests/faults/own_abstract_trial.tcl views views"
command = "make --no-print-directory abstract-trial"
says    = "cover rule broken (1), first: in_valid on Metal3"

# The reset synchronizers of release 1.3, with their asynchronous clear, on
# the synthesized netlist
[[fault]]
patch   = "tests/faults/own_reset_paths.patch"
command = "make --no-print-directory synth && RESET_NETLIST=build/msr/1_synth.v openroad -no_init -no_splash -exit scripts/reset_paths.tcl"
says    = "FAIL  reset_paths: reset paths left untimed"

# The fill's timing cost on a layout whose fill was taken out
[[fault]]
name    = "own_fill_cost"
build   = "openroad -no_init -no_splash -exit tests/faults/own_fill_cost.tcl"
command = "openroad -no_init -no_splash -exit scripts/fill_cost.tcl"
says    = "FAIL  fill_cost: no fill in"
needs   = ["$build/msr/6_final.odb"]
release = true
