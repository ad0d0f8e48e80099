# ----------------------------------------------------------------------------
# power.tcl : power of each activity window at the slow corner
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set name power
set work $::env(OWN_POWER)
need $name $final_db
load_final $name slow_1p08V_125C func [parasitics $name slow_1p08V_125C]

# Every signal pin with the flat name of its net, as the simulation names it
set pins {}
foreach pin [get_pins -hierarchical *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
        lappend pins $pin [string map {\\ {}} [get_full_name $net]]
    }
}
set inputs [lmap port [all_inputs] {list $port [get_full_name $port]}]

# ============================================================================
# Each window
# ============================================================================
# Rates are transitions a second and the share of time high, per net.
foreach label {idle half full} {
    need $name $work/$label.activity
    array unset rate
    set handle [open $work/$label.activity]
    while {[gets $handle line] >= 0} {
        lassign $line net density duty
        set rate($net) [list $density $duty]
    }
    close $handle

    set annotated 0
    foreach {pin net} $pins {
        if {[info exists rate($net)]} {
            sta::set_power_pin_activity $pin {*}$rate($net)
            incr annotated
        }
    }
    foreach item $inputs {
        lassign $item port port_name
        if {[info exists rate($port_name)]} {
            sta::set_power_input_port_activity $port {*}$rate($port_name)
        }
    }

    tee -variable power {report_power -digits 6}
    set total 0
    set macro 0
    set pad 0
    regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> total
    regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> macro
    regexp -line {^Pad\s+\S+\s+\S+\s+\S+\s+(\S+)} $power -> pad
    puts [format "POWER %s %s %s %s %.1f" $label $total $macro $pad [expr {200.0 * $annotated / [llength $pins]}]]
}
