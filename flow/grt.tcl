# ----------------------------------------------------------------------------
# grt.tcl : global routing, antenna repair and routed timing
# ----------------------------------------------------------------------------
set both_corners 1
source flow/load.tcl
source flow/clock_groups.tcl

read_db $design/5_cts.odb
set ::clock_tree_built 1
read_constraints constraints/msr_func.sdc
set_corner_rc
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
set_dont_touch [macro_read_nets]

# ============================================================================
# Layers
# ============================================================================
# Signals and clocks stay on Metal2 to Metal5. TopMetal1 carries the grid
# and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserves of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 leave Metal2 to
# pin access and move the long wires up. Until the channel was opened to
# legalized repeaters, global routing at those reserves did not converge at
# the channel mouth (GRT-0116), where the stacked wire buffers stood, and
# the stages used 0.40, 0.15, 0.05 and 0. On run 008's clock tree database
# (channel open, density 0.45), global routing at the higher reserves had no
# overflow after 5 extra iterations, and the global routes' demand on Metal2
# fell from 181,690 to 121,598 while Metal4 and Metal5 went from 7% and 5%
# to 20% and 17% used. Run 007's router stalled on Metal2 shorts.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_iterations 50 \
    -congestion_report_file $design/6_grt_congestion.rpt \
    -verbose

# ============================================================================
# Antennas
# ============================================================================
# Diodes are placed on the global routes, and their nets are routed again.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
global_connect

# ============================================================================
# Timing on the global routes
# ============================================================================
# Setup is repaired here up to setup_margin. In run 028 the routed slack of
# the worst endpoints came 0.58 to 0.98 ns below this estimate, on long
# wires and wide loads driven by single-drive cells (u_deconv presum,
# u_regfile core_rdata, the read ports' taps), and the routed database
# missed setup by 0.285 ns before the ECO stage. About ten endpoints lie
# below the margin here.
set setup_margin 0.9
estimate_parasitics -global_routing
# The command gives seconds.
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
utl::info FLW 50 [format "global route: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < $setup_margin || $hold_slack < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_hold 0.1
    detailed_placement
    global_route -end_incremental -congestion_report_file $design/6_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
}
clock_figures "global route"

# ============================================================================
# Reports
# ============================================================================
set reports $design/6_grt
report_checks -path_delay max -group_path_count 10 -corner slow -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports.setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast -format full_clock_expanded -digits 3 > $reports.hold.rpt
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $design/6_grt.odb
