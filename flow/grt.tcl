# ----------------------------------------------------------------------------
# grt.tcl : global routing, antenna repair and routed timing
# ----------------------------------------------------------------------------
set both_corners 1
source flow/load.tcl
source flow/diodes.tcl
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
# Metal2 to Metal5 for every net
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# High reserves on Metal2 and Metal3 leave Metal2 to pin access and move the
# long wires up to Metal4 and Metal5. They converge only with the pin
# channel open to legalized repeaters (runs/008_open_channel.rst).
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ============================================================================
# Diodes at the macros
# ============================================================================
set diodes [macro_diodes]
detailed_placement
report_macro_diodes $diodes "clock tree database"

# ============================================================================
# Global route
# ============================================================================
global_route -congestion_iterations 50 \
    -congestion_report_file $design/6_grt_congestion.rpt \
    -verbose

# ============================================================================
# Antennas
# ============================================================================
# Diodes on the global routes
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
global_connect

# ============================================================================
# Timing on the global routes
# ============================================================================
# Setup is repaired up to setup_margin, because the routed slack of the
# worst endpoints comes out well below this estimate on long wires and wide
# loads driven by single-drive cells (runs/030_release12.rst, section 3).
set setup_margin 0.9
estimate_parasitics -global_routing
# Seconds to ns
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold_slack  [expr {[sta::worst_slack_cmd min] * 1e9}]
utl::info FLW 50 [format "global route: setup %.3f ns, hold %.3f ns" $setup_slack $hold_slack]
if {$setup_slack < $setup_margin || $hold_slack < 0} {
    # Repair on the global routes
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_hold 0.1
    # Loads that the repair moved to new nets
    set diodes [macro_diodes]
    detailed_placement
    report_macro_diodes $diodes "timing repair"
    global_route -end_incremental -congestion_report_file $design/6_grt_congestion_repair.rpt
    estimate_parasitics -global_routing
}
# Clock figures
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
