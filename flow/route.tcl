# ----------------------------------------------------------------------------
# route.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------
source flow/load.tcl

read_db $design/6_grt.odb

# ============================================================================
# Detailed route
# ============================================================================
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set router_options [list -output_drc $design/6_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$router_options

# Nets still over an antenna ratio get diodes and a second routing round.
set rounds 0
while {[check_antennas -report_file $design/6_route_antenna.rpt] && $rounds < 2} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_route {*}$router_options
    incr rounds
}

write_db $design/6_route.odb
