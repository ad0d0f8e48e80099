# ----------------------------------------------------------------------------
# correlation.tcl : setup slack at global route against routed
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set name correlation
set grt_db    $design/6_grt.odb
set route_db  $design/6_route.odb
set route_spef [expr {[info exists ::env(ROUTE_SPEF)] ? $::env(ROUTE_SPEF) : "$design/6_route_slow.spef"}]
set work $build/own/correlation
set count 20

# ============================================================================
# One view: setup slack of every endpoint, slow corner, func
# ============================================================================
# The global-route view is loaded as the global-route stage loads it, with
# the platform's layer estimates scaled to the slow corner. The routed view
# is the ECO stage's own extraction of the routed database.
if {[info exists ::env(CORRELATION_VIEW)]} {
    set view $::env(CORRELATION_VIEW)
    if {$view eq "grt"} {
        if {![info exists ::env(THREADS)]} {
            set ::env(THREADS) 4
        }
        source flow/load.tcl
        read_db $grt_db
        set ::clock_tree_built 1
        read_sdc constraints/msr_func.sdc
        set_corner_rc
        estimate_parasitics -global_routing
    } else {
        set final_db $route_db
        load_final $name slow_1p08V_125C func $route_spef
    }

    set handle [open $work/$view.slack w]
    foreach pin [sta::endpoints] {
        puts $handle "[get_full_name $pin] [get_property $pin slack_max]"
    }
    close $handle
    puts "VIEW $view [llength [sta::endpoints]]"
    exit
}

# ============================================================================
# Both views, each in a session of its own
# ============================================================================
need $name $grt_db $route_db $route_spef
file mkdir $work

proc slacks {name view} {
    global work
    set log $work/$view.log
    file delete -force $work/$view.slack
    set ::env(CORRELATION_VIEW) $view
    if {[catch {exec openroad -no_init -no_splash -exit [info script] >& $log}] ||
        ![file isfile $work/$view.slack]} {
        fail $name "$view view did not finish, see $log"
    }
    set handle [open $work/$view.slack]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set slack [dict create]
    foreach line $lines {
        if {![regexp {^(\S+) (\S+)$} $line -> pin value]} {
            fail $name "unparsed line in $work/$view.slack: $line"
        }
        dict set slack $pin $value
    }
    return $slack
}

set grt   [slacks $name grt]
set route [slacks $name route]

# The worst endpoints of one view, constrained ones alone.
proc worst {slack count} {
    set timed {}
    dict for {pin value} $slack {
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend timed [list $pin $value]
        }
    }
    return [lrange [lsort -real -index 1 $timed] 0 $count-1]
}

# ============================================================================
# Tables
# ============================================================================
set failures {}
foreach {label view other} [list "global route" $grt $route routed $route $grt] {
    set rows [worst $view $count]
    if {![llength $rows]} {
        fail $name "no constrained endpoint in the $label view"
    }
    puts ""
    puts "$count worst setup endpoints at $label (slow corner, func), slack in ns"
    puts [format "%4s  %-52s %9s %9s %9s" rank endpoint grt routed difference]
    set rank 0
    foreach row $rows {
        lassign $row pin value
        incr rank
        if {![dict exists $other $pin]} {
            lappend failures "$pin missing in the other view"
            continue
        }
        set value_other [dict get $other $pin]
        if {![string is double -strict $value_other] || abs($value_other) >= 1e6} {
            lappend failures "$pin unconstrained in the other view"
            continue
        }
        lassign [expr {$label eq "routed" ? [list $value_other $value] : [list $value $value_other]}] at_grt at_route
        puts [format "%4d  %-52s %9.3f %9.3f %9.3f" $rank $pin $at_grt $at_route [expr {$at_route - $at_grt}]]
    }
}
if {[llength $failures]} {
    fail $name [join $failures ", "]
}

set grt_worst   [lindex [worst $grt 1] 0 1]
set route_worst [lindex [worst $route 1] 0 1]
puts ""
puts [format "worst setup slack: global route %.3f ns, routed %.3f ns, %d and %d endpoints" \
    $grt_worst $route_worst [dict size $grt] [dict size $route]]
