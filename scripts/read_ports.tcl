# ----------------------------------------------------------------------------
# read_ports.tcl : read port paths at global route against routed
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set name read_ports
set grt_db     $design/6_grt.odb
set route_db   $design/6_route.odb
set route_spef $design/6_route_slow.spef
set work $build/own/read_ports
set grt_spef $work/grt_slow.spef
set endpoints [expr {[info exists ::env(READ_PORT_ENDPOINTS)] ? $::env(READ_PORT_ENDPOINTS) :
    {u_updater/tap_right[8]$_DFF_P_/D u_updater/tap_above[6]$_DFF_P_/D}}]

# Data path stages of a full report: pin, cell, fanout, cap, slew, delay.
# Input pins carry the wire delay and no fanout or cap.
proc stages {text} {
    set rows {}
    set data 0
    foreach line [split $text "\n"] {
        if {[string match "*clock network delay*" $line]} {
            set data 1
            continue
        }
        if {[string match "*data arrival time*" $line]} break
        if {!$data} continue
        if {[regexp {^\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> fanout cap slew delay pin cell]} {
            lappend rows [list $pin $cell $fanout $cap $slew $delay]
        } elseif {[regexp {^\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> slew delay pin cell]} {
            lappend rows [list $pin $cell - - $slew $delay]
        }
    }
    return $rows
}

# ============================================================================
# One view: the paths and their nets
# ============================================================================
# The routed view reports the worst path to each endpoint, and the
# global-route view the same path through the same pins.
if {[info exists ::env(READ_PORTS_VIEW)]} {
    set view $::env(READ_PORTS_VIEW)
    if {$view eq "grt"} {
        if {![info exists ::env(THREADS)]} {
            set ::env(THREADS) 4
        }
        source flow/load.tcl
        read_db $grt_db
        set ::clock_tree_built 1
        read_sdc constraints/msr_func.sdc
        set_corner_rc
        estimate_parasitics -global_routing -spef_file $grt_spef
        grt::write_segments $work/grt.segments

        # Units, die, macros and line buffer flops for the congestion picture.
        set block [ord::get_db_block]
        set handle [open $work/grt.layout w]
        puts $handle "dbu [$block getDbUnitsPerMicron]"
        set box [$block getDieArea]
        puts $handle "die [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        set flops {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[[$inst getMaster] isBlock]} {
                puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            } elseif {[string match {u_updater?/line_word?\[*?\].value?\[*} [$inst getName]]} {
                lappend flops [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $flops]} {
            fail $name "no line buffer flops in $grt_db"
        }
        puts $handle [format "line_buffer %d %d %d %d %d" [llength $flops] \
            [tcl::mathfunc::min {*}[lmap box $flops {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $flops {lindex $box 1}]] \
            [tcl::mathfunc::max {*}[lmap box $flops {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $flops {lindex $box 3}]]]
        close $handle
    } else {
        set final_db $route_db
        load_final $name slow_1p08V_125C func $route_spef
    }
    set block [ord::get_db_block]

    set out [open $work/$view.paths w]
    set nets [dict create]
    set index 0
    foreach endpoint $endpoints {
        incr index
        if {$view eq "route"} {
            set command [list report_checks -to [get_pins $endpoint]]
        } else {
            set handle [open $work/route.pins.$index]
            set pins [split [string trim [read $handle]] "\n"]
            close $handle
            set through {}
            foreach pin [lrange $pins 1 end-1] {
                lappend through -through [get_pins $pin]
            }
            set command [list report_checks -from [get_pins [lindex $pins 0]] {*}$through -to [get_pins $endpoint]]
        }
        tee -quiet -variable text [concat $command {-path_delay max -format full -fields {slew cap fanout input_pins} -digits 3}]
        set rows [stages $text]
        if {[llength $rows] < 2} {
            fail $name "no path to $endpoint in the $view view"
        }
        if {$view eq "route"} {
            set handle [open $work/route.pins.$index w]
            puts $handle [join [lmap row $rows {lindex $row 0}] "\n"]
            close $handle
        }
        foreach row $rows {
            lassign $row pin cell fanout
            set net ""
            if {$fanout ne "-"} {
                set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
                dict set nets $net 1
            }
            puts $out "STAGE $index [join $row " "] $net"
        }
    }

    # Wire length by layer and vias of each net on the paths. The database
    # and the segment file name the nets with escaped brackets and dividers.
    set db_nets [dict create]
    foreach net [dict keys $nets] {
        dict set db_nets $net [sta::sta_to_db_net [get_nets $net]]
    }
    set db_names [lmap db_net [dict values $db_nets] {$db_net getName}]
    set segments [dict create]
    if {$view eq "grt"} {
        set handle [open $work/grt.segments]
        while {[gets $handle line] >= 0} {
            if {[regexp {^\S+$} $line] && $line ni {( )}} {
                set net $line
            } elseif {[regexp {^\d+ \d+ (\S+) \d+ \d+ (\S+)$} $line -> from to] && $from ne $to &&
                      $net in $db_names} {
                dict incr segments $net
            }
        }
        close $handle
    }
    set decoder [odb::dbWireDecoder]
    foreach net [dict keys $nets] {
        set db_net [dict get $db_nets $net]
        tee -quiet -variable lengths [list report_wire_length -net $net -verbose \
            [expr {$view eq "grt" ? "-global_route" : "-detailed_route"}]]
        set layers {}
        foreach layer {Metal2 Metal3 Metal4 Metal5} {
            set length 0
            regexp "Layer $layer:\\s+(\[\\d.\]+)um" $lengths -> length
            lappend layers $length
        }
        if {$view eq "grt"} {
            set vias [expr {[dict exists $segments [$db_net getName]] ? [dict get $segments [$db_net getName]] : 0}]
        } else {
            set vias 0
            $decoder begin [$db_net getWire]
            while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
                    incr vias
                }
            }
        }
        set xs {}
        set ys {}
        set loads 0
        foreach iterm [$db_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set hpwl [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                              [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        puts $out "NET $net $loads $hpwl $layers $vias"
    }
    close $out
    puts "VIEW $view"
    exit
}

# ============================================================================
# Both views
# ============================================================================
need $name $grt_db $route_db $route_spef
file mkdir $work
foreach view {route grt} {
    set log $work/$view.log
    file delete -force $work/$view.paths
    set ::env(READ_PORTS_VIEW) $view
    if {[catch {exec openroad -no_init -no_splash -exit [info script] >& $log}] || ![file isfile $work/$view.paths]} {
        fail $name "$view view did not finish, see $log"
    }
}

# Path stages and net geometry by view.
set stage [dict create]
set geometry [dict create]
foreach view {route grt} {
    set handle [open $work/$view.paths]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[regexp {^STAGE (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) ?(\S*)$} $line -> index pin cell fanout cap slew delay net]} {
            dict lappend stage $view.$index [list $pin $cell $fanout $cap $slew $delay $net]
        } elseif {[regexp {^NET (\S+) (.*)$} $line -> net values]} {
            dict set geometry $view.$net $values
        } else {
            fail $name "unparsed line in $work/$view.paths: $line"
        }
    }
    close $handle
}

# Total capacitance and the sum of resistances of the nets, in pF and ohm.
proc spef_nets {name file nets} {
    set handle [open $file]
    set result [dict create]
    set names [dict create]
    set scale 1.0
    set net ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\*R_UNIT 1 KOHM} $line]} {
            set scale 1000.0
        } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key escaped]} {
            dict set names $key [string map {\\ {}} $escaped]
        } elseif {[regexp {^\*D_NET (\S+) (\S+)} $line -> key cap]} {
            set net [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
            if {$nets eq "*" || $net in $nets} {
                dict set result $net [list $cap 0.0]
            } else {
                set net ""
            }
        } elseif {$net ne "" && [regexp {^\d+ \S+ \S+ ([-\d.e+]+)\s*$} $line -> value] && [info exists in_res]} {
            dict set result $net [list [lindex [dict get $result $net] 0] [expr {[lindex [dict get $result $net] 1] + $value * $scale}]]
        }
        if {[string match {\*RES*} $line]} {
            set in_res 1
        } elseif {[string match {\*END*} $line] || [string match {\*CAP*} $line]} {
            unset -nocomplain in_res
        }
    }
    close $handle
    return $result
}

set nets [lsort -unique [concat {*}[lmap {key rows} $stage {lmap row $rows {
    if {[lindex $row 6] eq ""} continue
    lindex $row 6
}}]]]
set rc(grt)   [spef_nets $name $grt_spef *]
set rc(route) [spef_nets $name $route_spef *]
foreach net $nets {
    if {![dict exists $rc(grt) $net] || ![dict exists $rc(route) $net]} {
        fail $name "net $net has no parasitics in one of the views"
    }
}

# ============================================================================
# Tables
# ============================================================================
set index 0
foreach endpoint $endpoints {
    incr index
    set path(route) [dict get $stage route.$index]
    set path(grt)   [dict get $stage grt.$index]
    if {[llength $path(route)] != [llength $path(grt)]} {
        fail $name "the paths to $endpoint differ between the views"
    }
    puts ""
    puts "Path from [lindex $path(route) 0 0] to $endpoint"
    puts [format "%-36s %-18s %14s %14s %14s" pin cell "cap, fF" "slew, ns" "delay, ns"]
    puts [format "%-36s %-18s %14s %14s %14s" "" "" "grt  routed" "grt  routed" "grt  routed"]
    foreach view {grt route} {
        set cell_delay($view) 0.0
        set wire_delay($view) 0.0
    }
    foreach grt_row $path(grt) route_row $path(route) {
        lassign $grt_row pin cell fanout grt_cap grt_slew grt_delay
        lassign $route_row route_pin - - route_cap route_slew route_delay
        if {$pin ne $route_pin} {
            fail $name "the paths to $endpoint differ between the views at $pin"
        }
        set cap [expr {$fanout eq "-" ? "" : [format "%6.1f %6.1f" [expr {$grt_cap * 1e3}] [expr {$route_cap * 1e3}]]}]
        puts [format "%-36s %-18s %14s %6.3f %7.3f %6.3f %7.3f" $pin $cell $cap $grt_slew $route_slew $grt_delay $route_delay]
        set kind [expr {$fanout eq "-" ? "wire_delay" : "cell_delay"}]
        set ${kind}(grt)   [expr {[set ${kind}(grt)] + $grt_delay}]
        set ${kind}(route) [expr {[set ${kind}(route)] + $route_delay}]
    }
    puts [format "cell delay %.3f ns at global route, %.3f ns routed; wire delay %.3f and %.3f ns" \
        $cell_delay(grt) $cell_delay(route) $wire_delay(grt) $wire_delay(route)]
}

puts ""
puts "Nets of the paths: lengths in um (Metal2/3/4/5), C in fF, R in ohm"
puts [format "%-28s %3s %6s %7s %7s %5s %-23s %-23s %9s %13s %13s" net fo hpwl grt routed ratio \
    "grt M2/M3/M4/M5" "routed M2/M3/M4/M5" vias "C grt/routed" "R grt/routed"]
foreach net $nets {
    lassign [dict get $geometry grt.$net] fanout hpwl g2 g3 g4 g5 grt_vias
    lassign [dict get $geometry route.$net] - - r2 r3 r4 r5 route_vias
    set grt_length [expr {$g2 + $g3 + $g4 + $g5}]
    set route_length [expr {$r2 + $r3 + $r4 + $r5}]
    lassign [dict get $rc(grt) $net] grt_cap grt_res
    lassign [dict get $rc(route) $net] route_cap route_res
    puts [format "%-28s %3s %6.0f %7.0f %7.0f %5.2f %-23s %-23s %4d/%-4d %6.1f/%-6.1f %6.0f/%-6.0f" \
        $net $fanout $hpwl $grt_length $route_length [expr {$grt_length > 0 ? $route_length / $grt_length : 0}] \
        [join [lmap v [list $g2 $g3 $g4 $g5] {format %.0f $v}] /] [join [lmap v [list $r2 $r3 $r4 $r5] {format %.0f $v}] /] \
        $grt_vias $route_vias [expr {$grt_cap * 1e3}] [expr {$route_cap * 1e3}] $grt_res $route_res]
}

# ============================================================================
# Capacitance by layer, every net
# ============================================================================
# Nets with at least 90% of their global route on one layer, each layer's
# global-route length against the total C of both views.
set handle [open $work/grt.layout]
regexp -line {^dbu (\d+)} [read $handle] -> dbu
close $handle
set handle [open $work/grt.segments]
set layer_length [dict create]
while {[gets $handle line] >= 0} {
    if {[regexp {^\S+$} $line] && $line ni {( )}} {
        set net [string map {\\ {}} $line]
    } elseif {[regexp {^(\d+) (\d+) (\S+) (\d+) (\d+) (\S+)$} $line -> x1 y1 from x2 y2 to] && $from eq $to} {
        dict set layer_length $net $from [expr {([dict exists $layer_length $net $from] ? [dict get $layer_length $net $from] : 0) +
                                                 abs($x2 - $x1) + abs($y2 - $y1)}]
    }
}
close $handle

puts ""
puts "Nets with at least 90% of the global route on one layer"
puts [format "%-8s %7s %11s %12s %12s %7s" layer nets "length, mm" "C grt, pF" "C routed, pF" ratio]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set count 0
    set length 0.0
    set layer_cap(grt) 0.0
    set layer_cap(route) 0.0
    dict for {net lengths} $layer_length {
        set total [tcl::mathop::+ {*}[dict values $lengths]]
        if {![dict exists $lengths $layer] || [dict get $lengths $layer] < 0.9 * $total} continue
        if {![dict exists $rc(grt) $net] || ![dict exists $rc(route) $net]} continue
        incr count
        set length [expr {$length + double($total) / $dbu}]
        set layer_cap(grt)   [expr {$layer_cap(grt) + [lindex [dict get $rc(grt) $net] 0]}]
        set layer_cap(route) [expr {$layer_cap(route) + [lindex [dict get $rc(route) $net] 0]}]
    }
    puts [format "%-8s %7d %11.1f %12.3f %12.3f %7.2f" $layer $count [expr {$length / 1000}] $layer_cap(grt) $layer_cap(route) \
        [expr {$layer_cap(grt) > 0 ? $layer_cap(route) / $layer_cap(grt) : 0}]]
}
