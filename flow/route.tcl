# ----------------------------------------------------------------------------
# route.tcl : detailed routing and antenna repair
# ----------------------------------------------------------------------------
source flow/load.tcl
source flow/diodes.tcl

read_db $design/6_grt.odb

# ============================================================================
# Detailed route
# ============================================================================
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The router stops after iteration 12, its thirteenth pass, because later
# passes ran for minutes each on one thread and barely moved
# (runs/006_frozen_outline.rst). What is left shows in the report and in
# sign-off's drc. ROUTE_PASSES on make's command line sets another bound,
# which then enters the stage's hash.
set passes 12
if {[info exists ::env(ROUTE_PASSES)] && $::env(ROUTE_PASSES) ne ""} {
    set passes $::env(ROUTE_PASSES)
}
# Violations of every pass
set router_options [list -output_drc $design/6_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $passes -verbose 1]
detailed_route {*}$router_options

# Nets still over an antenna ratio get diodes and a routing round of at most
# 4 passes, since that round starts again from every violation left. Up to
# four rounds run, because rerouting around the diodes can push a neighbour
# over its ratio, each with the one repair iteration that the router advises
# on detailed routes (GRT-0121).
set rounds 0
while {[check_antennas -report_file $design/6_route_antenna.rpt] && $rounds < 4} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_route -output_drc $design/6_route_drc.rpt -droute_end_iter [expr {min($passes, 4)}] -verbose 1
    incr rounds
}

# ----------------------------------------------------------------------------
# Macro pins over the ratio
# ----------------------------------------------------------------------------
# A diode cannot stand within the macro halo, so a macro input whose Metal2
# wire stays over the ratio fails however many diodes are added
# (runs/014_full_run.rst). A buffer just outside the halo drives the pin's
# last wire instead, and its own output diffusion protects the long part.
proc violating_macro_pins {report} {
    set pins {}
    set pin ""
    foreach line [split [read_text $report] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
            continue
        }
        if {$pin ne "" && [string match *VIOLATED* $line]} {
            set parts     [split $pin /]
            set inst_name [join [lrange $parts 0 end-1] /]
            set inst      [[ord::get_db_block] findInst $inst_name]
            if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                lappend pins [list $pin $inst_name [lindex $parts end]]
            }
        }
    }
    return [lsort -unique $pins]
}

# File contents
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Buffers at failing macro pins
set macro_pins {}
if {[check_antennas -report_file $design/6_route_antenna.rpt]} {
    set macro_pins [violating_macro_pins $design/6_route_antenna.rpt]
}
if {[llength $macro_pins]} {
    set block [ord::get_db_block]
    set standoff [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 4.0}]]
    global_route -start_incremental
    set nets {}
    foreach macro_pin $macro_pins {
        lassign $macro_pin pin_name inst_name term_name
        set inst  [$block findInst $inst_name]
        set iterm [$inst findITerm $term_name]
        set net   [$iterm getNet]
        lassign [$iterm getAvgXY] found x y
        # Below a north pin, above a south one
        if {[$inst getOrient] eq "R0"} {
            set y [expr {[[$inst getBBox] yMin] - $standoff}]
        } else {
            set y [expr {[[$inst getBBox] yMax] + $standoff}]
        }
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin_name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name antenna]]
        foreach buffer_iterm [$buffer getITerms] {
            if {[$buffer_iterm getNet] ne "NULL" && ![[$buffer_iterm getNet] isSpecial]} {
                lappend nets [$buffer_iterm getNet]
            }
        }
    }
    # The macro pins' new nets
    set diodes [macro_diodes]
    foreach entry $diodes {
        lappend nets [[[lindex $entry 0] findITerm A] getNet]
    }
    detailed_placement
    report_macro_diodes $diodes "macro pin buffers"
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 71 "[llength $macro_pins] macro pins over the antenna ratio get a buffer: [join [lmap pin $macro_pins {lindex $pin 0}] {, }]"
    global_route -end_incremental
    detailed_route -output_drc $design/6_route_drc.rpt -droute_end_iter [expr {min($passes, 4)}] -verbose 1
}

# Antenna violations left
if {[check_antennas -report_file $design/6_route_antenna.rpt]} {
    utl::warn FLW 70 "antenna violations left after $rounds repair rounds, see $design/6_route_antenna.rpt"
}

write_db $design/6_route.odb
