# ----------------------------------------------------------------------------
# route.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------
source flow/load.tcl

read_db $design/6_grt.odb

# ============================================================================
# Detailed route
# ============================================================================
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Run 006 came down to 161 violations after 16 passes and then stalled,
# each later pass on one thread for 5 to 12 minutes, so the router stops
# after iteration 12, its thirteenth pass (ROUTE_PASSES on make's command line sets another bound,
# which then enters the stage's hash); what is left stands in the report
# and in sign-off's drc.
set passes 12
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
    set passes $::env(ROUTE_PASSES)
}
# Each pass writes its violations (6_route_drc.rpt-N.rpt), which show where
# the router is stuck.
set router_options [list -output_drc $design/6_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $passes -verbose 1]
detailed_route {*}$router_options

# Nets still over an antenna ratio get diodes and a second routing round.
# That round starts again from every violation left, so it has at most 4
# passes.
set rounds 0
while {[check_antennas -report_file $design/6_route_antenna.rpt] && $rounds < 2} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_route -output_drc $design/6_route_drc.rpt -droute_end_iter [expr {min($passes, 4)}] -verbose 1
    incr rounds
}

write_db $design/6_route.odb
