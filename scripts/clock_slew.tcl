# ----------------------------------------------------------------------------
# clock_slew.tcl : clock-path slew against the SDC limit
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set name clock_slew

# ============================================================================
# One corner and mode: slew at every pin of the clock network
# ============================================================================
# The SDC's own set_max_transition -clock_path calls are caught as it is read,
# so the limits are the values that the constraints really set.
if {[info exists ::env(OWN_CORNER)]} {
    set ::clock_limits {}
    rename set_max_transition sdc_set_max_transition
    proc set_max_transition {args} {
        if {"-clock_path" in $args} {
            set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
            set objects [lindex $args end]
            foreach clock [get_clocks -quiet $objects] {
                dict set ::clock_limits [get_name $clock] $value
            }
        }
        uplevel 1 [list sdc_set_max_transition {*}$args]
    }
    load_final $name $::env(OWN_CORNER) $::env(OWN_MODE) $::env(OWN_SPEF)
    report_wns

    # Slews by clock: a pin carries every clock whose network reaches it.
    set worst {}
    set over 0
    set count 0
    foreach clock [dict keys $::clock_limits] {
        set limit [dict get $::clock_limits $clock]
        foreach net [sta::find_all_clk_nets] {
            foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
                if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
                set slew [get_property $pin slew_max]
                incr count
                if {$slew > $limit} {
                    incr over
                }
                if {$worst eq "" || $slew > [lindex $worst 0]} {
                    set worst [list $slew [get_full_name $pin] $clock $limit]
                }
            }
        }
    }
    if {$worst eq ""} {
        set worst {0 none none 0}
    }
    puts [format "SLEW %s %s %d %d %.3f %s %s %s" $::env(OWN_CORNER) $::env(OWN_MODE) $count $over {*}$worst]
    exit
}

# ============================================================================
# The SDC's clock-path limit
# ============================================================================
set limited {}
foreach file [glob -nocomplain constraints/*.sdc constraints/*.tcl] {
    set text [regsub -all {\\\n} [exec cat $file] " "]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
            lappend limited "$file: [string trim $line]"
        }
    }
}
if {![llength $limited]} {
    puts "PASS  $name: no set_max_transition -clock_path in the SDC, so no clock slew is measured"
    exit
}
foreach line $limited {
    puts "limit  $line"
}

# ============================================================================
# Every corner and mode
# ============================================================================
need $name $final_db
set sessions {}
foreach {corner cells macro} $corners {
    foreach mode $modes {
        lappend sessions $corner $mode
    }
}
set results [each_session $name SLEW $sessions]

puts [format "%-18s %-6s %7s %5s %9s  %s" corner mode pins over "worst ns" "pin (clock, limit)"]
set failures 0
set measured 0
foreach line $results {
    lassign $line key corner mode count over slew pin clock limit
    puts [format "%-18s %-6s %7d %5d %9.3f  %s (%s, %s)" $corner $mode $count $over $slew $pin $clock $limit]
    incr failures $over
    incr measured $count
}
set detail "$measured pin slews over [expr {[llength $sessions] / 2}] corner and mode sessions, $failures over the limit"
if {$failures || !$measured} {
    fail $name $detail
}
puts "PASS  $name: $detail"
