# ----------------------------------------------------------------------------
# idle_clock.tcl : power of the clock network that runs in idle, by tap
# ----------------------------------------------------------------------------
# The clock buffers that clk and pclk reach without passing a clock gate run
# whenever the clocks run, and with the clock gates' clock pins they set
# the idle power. This report walks that network from the two ports and
# gives the power of its buffers (with their output nets) and of the gates'
# clock pins, by the tap or trunk that feeds them, at the slow corner, with
# the clocks' own activity. It is a report for the run records, not a
# check: the power check's figures come from the testbench's activity.
#
#   DB=<database> [SPEF=<slow corner SPEF>] [BUILD=<build>] openroad -exit scripts/idle_clock.tcl
#
# Without SPEF the wires are estimated from placement with the flow's
# fitted estimates (flow/load.tcl).
foreach variable {DB THREADS} {
    if {![info exists ::env($variable)]} {
        puts "FAIL  idle_clock: $variable is not set"
        exit 1
    }
}
foreach file [concat $::env(DB) [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]] {
    if {![file isfile $file]} {
        puts "FAIL  idle_clock: missing input $file"
        exit 1
    }
}
source flow/load.tcl
read_db $::env(DB)
read_sdc constraints/msr_func.sdc
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set wires "extracted, $::env(SPEF)"
} else {
    set_corner_rc
    estimate_parasitics -placement
    set wires "placement estimate"
}
set_propagated_clock [all_clocks]
report_power > /dev/null
array set keys {}
set scene [sta::parse_scene keys]
set block [ord::get_db_block]

proc add {key watts} {
    dict incr ::count $key
    if {![dict exists $::power $key]} {
        dict set ::power $key 0.0
    }
    dict set ::power $key [expr {[dict get $::power $key] + $watts}]
}

# Buffers and gates reached from a net, through buffers only. Below the
# trunk, each tap (an instance named *_tap) starts a label of its own.
proc walk {net label} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set power [sta::instance_power [sta::find_instance [$inst getName]] $::scene]
        lassign $power internal switching leakage total
        if {$master eq "sg13g2_slgcp_1"} {
            # The gated output switches only with its enable.
            add "$label, gate clock pins" [expr {$internal + $leakage}]
            continue
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} continue
        set below $label
        if {$label in {clk pclk} && [string match *_tap [$inst getName]]} {
            set below [$inst getName]
        }
        add "$below, buffers" $total
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            walk [$output getNet] $below
        }
    }
}
set count [dict create]
set power [dict create]
foreach port {clk pclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL  idle_clock: no net on port $port"
        exit 1
    }
    walk [$bterm getNet] $port
}
if {![dict size $power]} {
    puts "FAIL  idle_clock: no clock buffer found"
    exit 1
}
puts "Clock network that runs in idle, slow corner, clocks' own activity, wires: $wires"
puts [format "%-34s %6s %9s" part cells mW]
set total 0.0
foreach key [lsort [dict keys $power]] {
    puts [format "%-34s %6d %9.4f" $key [dict get $count $key] [expr {[dict get $power $key] * 1e3}]]
    set total [expr {$total + [dict get $power $key]}]
}
puts [format "%-34s %6s %9.4f" total "" [expr {$total * 1e3}]]
