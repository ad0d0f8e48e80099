# ----------------------------------------------------------------------------
# reset_paths.tcl : reset pins reach only their synchronizers
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set name reset_paths
set constraints [expr {[info exists ::env(RESET_SDC_DIR)] ? $::env(RESET_SDC_DIR) : "constraints"}]
set netlist [expr {[info exists ::env(RESET_NETLIST)] ? $::env(RESET_NETLIST) : ""}]
set database [expr {[info exists ::env(RESET_DB)] ? $::env(RESET_DB) : $final_db}]

# reset pin      synchronizer
set reset_synchronizers {
    rst_n        u_core_reset
    presetn      u_apb_reset
}

# ============================================================================
# Parent: one session for each mode
# ============================================================================
if {![info exists ::env(OWN_MODE)]} {
    need $name {*}[expr {$netlist ne "" ? $netlist : $database}] $constraints/msr_func.sdc $constraints/msr_shift.sdc
    file mkdir $build/own/sessions
    set status 0
    foreach mode $modes {
        set log $build/own/sessions/$name.$mode.log
        set ::env(OWN_MODE) $mode
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >& $log}]} {
            fail $name "$mode did not finish, see $log"
        }
        set found 0
        foreach line [split [exec cat $log] "\n"] {
            if {[regexp {^(RESET|UNTIMED|RESULT) } $line]} {
                puts $line
            }
            if {[regexp {^RESULT \S+ (\S+)} $line -> verdict]} {
                set found 1
                if {$verdict ne "timed"} {
                    set status 1
                }
            }
        }
        if {!$found} {
            fail $name "$mode gave no result, see $log"
        }
    }
    if {$status} {
        fail $name "reset paths left untimed, see the UNTIMED lines"
    }
    puts "PASS  $name: both reset pins reach only their synchronizers, and every endpoint of the synchronized resets is timed"
    exit 0
}

# ============================================================================
# Session of one mode
# ============================================================================
set mode $::env(OWN_MODE)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
if {$netlist ne ""} {
    read_verilog $netlist
    link_design msr
} else {
    read_db $database
}
read_sdc $constraints/msr_$mode.sdc

# Endpoint kind. A pin of plain logic ends the trace where the mode's case
# analysis holds the cell's output, so it is no endpoint.
proc endpoint_kind {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return port
    }
    set master [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    switch -glob -- $master {
        *RM_IHPSG13*  { return macro }
        *lgcp*        { return gate }
        *df* - *dl*   { return register }
        default       { return logic }
    }
}

# Endpoints with no constrained path of the given delay from the start. An
# endpoint with no constrained path from anywhere has no running clock in
# this mode and is counted apart.
proc untimed_endpoints {from through endpoints delay} {
    set timed {}
    set options [list -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {$from ne ""} {
        lappend options -from $from
    }
    if {$through ne ""} {
        lappend options -through $through
    }
    foreach path_end [find_timing_paths {*}$options] {
        dict set timed [get_full_name [get_property $path_end endpoint]] 1
    }
    set untimed {}
    set unclocked 0
    foreach pin $endpoints {
        if {[dict exists $timed [get_full_name $pin]]} continue
        if {[llength [find_timing_paths -to $pin -path_delay $delay]] == 0} {
            incr unclocked
            continue
        }
        lappend untimed $pin
    }
    return [list $untimed $unclocked]
}

proc report_untimed {label untimed} {
    set kinds [dict create port 0 macro 0 gate 0 register 0]
    foreach pin $untimed {
        dict incr kinds [endpoint_kind $pin]
    }
    foreach pin [lrange $untimed 0 9] {
        puts "UNTIMED $::mode $label [get_full_name $pin] ([endpoint_kind $pin])"
    }
    return [join [lmap {kind count} $kinds {expr {"$count $kind"}}] ", "]
}

# Endpoints of a fanout, without the pins where case analysis ends it
proc endpoints_from {source} {
    return [lmap pin [get_fanout -from $source -flat -endpoints_only -trace_arcs enabled] {
        if {[endpoint_kind $pin] eq "logic"} continue
        set pin
    }]
}

foreach {reset_pin sync_prefix} $reset_synchronizers {
    # Endpoints that the pin reaches, inside its own synchronizer and beyond
    # it. The trace stops at a flop, so it is carried on from the outputs of
    # every flop whose asynchronous set or clear the pin reaches.
    set reached [endpoints_from [get_ports $reset_pin]]
    foreach pin [get_fanout -from [get_ports $reset_pin] -flat -trace_arcs enabled] {
        if {![regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} continue
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            lappend reached {*}[endpoints_from $output]
        }
    }
    set inside {}
    set beyond {}
    foreach pin $reached {
        if {[string match $sync_prefix/* [get_full_name $pin]]} {
            lappend inside $pin
        } else {
            lappend beyond $pin
        }
    }
    set beyond [lsort -unique $beyond]
    if {![llength $inside]} {
        puts "RESULT $reset_pin untimed: the pin reaches no flop of $sync_prefix"
        continue
    }

    # Synchronized reset: every endpoint behind the last stage
    set last [lmap pin [get_pins -quiet $sync_prefix/*/Q] {
        if {[string match $sync_prefix/stage1* [get_full_name $pin]]} continue
        set pin
    }]
    if {[llength $last] != 1} {
        puts "RESULT $reset_pin untimed: $sync_prefix has [llength $last] last-stage outputs"
        continue
    }
    set behind [endpoints_from $last]
    if {![llength $behind]} {
        puts "RESULT $reset_pin untimed: the synchronized reset of $sync_prefix reaches no endpoint"
        continue
    }

    set verdict timed
    set notes {}
    set unclocked {}
    foreach delay {max min} {
        lassign [untimed_endpoints [get_ports $reset_pin] "" $beyond $delay] pin_untimed pin_unclocked
        lassign [untimed_endpoints "" $last $behind $delay] sync_untimed sync_unclocked
        lappend unclocked "$delay [expr {$pin_unclocked + $sync_unclocked}]"
        if {[llength $pin_untimed]} {
            set verdict untimed
            lappend notes "$delay from the pin [report_untimed "$reset_pin $delay pin" $pin_untimed]"
        }
        if {[llength $sync_untimed]} {
            set verdict untimed
            lappend notes "$delay from the synchronizer [report_untimed "$reset_pin $delay synchronized" $sync_untimed]"
        }
    }
    puts [format "RESET %-5s %-8s %5d into %s, %5d beyond it, %5d behind its last stage, unclocked in this mode: %s" \
        $mode $reset_pin [llength $inside] $sync_prefix [llength $beyond] [llength $behind] [join $unclocked ", "]]
    puts "RESULT $reset_pin $verdict [join $notes {; }]"
}
