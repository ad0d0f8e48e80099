# ----------------------------------------------------------------------------
# power.tcl : power of each activity window, totals and breakdown
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set name power
set work $::env(OWN_POWER)
set corner [expr {[info exists ::env(OWN_CORNER)] ? $::env(OWN_CORNER) : "slow_1p08V_125C"}]
need $name $final_db

# POWER_SPEF names one SPEF a corner by its %s, for a database without
# extracted wires (the global-route stage's estimate).
if {[info exists ::env(POWER_SPEF)]} {
    set spef [format $::env(POWER_SPEF) $corner]
    need $name $spef
} else {
    set spef [parasitics $name $corner]
}
load_final $name $corner func $spef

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
# Groups of the breakdown
# ============================================================================
# Synthesis names most logic cells _N_ at the top, so logic goes to the
# unit of the registers and macro pins that it feeds, through logic and
# repair buffers. Logic that feeds several units is counted apart.
array set unit_group {
    u_input       u_input
    u_corrector   u_corrector/u_updater
    u_updater     u_corrector/u_updater
    u_interleaver u_interleaver
    u_deconv      u_deconv
    u_regfile     u_regfile
    u_apb         u_apb/u_bist
    u_bist        u_apb/u_bist
    u_gain        wrappers
    u_offset      wrappers
    u_phase0      wrappers
    u_phase1      wrappers
    u_phase2      wrappers
    u_phase3      wrappers
}

# The database keeps the flat names' dividers escaped (u_gain\/u_macro).
proc unit_of {inst_name} {
    set top [lindex [split [string map {\\ {}} $inst_name] /] 0]
    if {[info exists ::unit_group($top)]} {
        return $::unit_group($top)
    }
    return ""
}

proc is_endpoint {master} {
    return [expr {[$master isBlock] || [$master isSequential]}]
}

# Units that a net feeds.
array set units_below {}
proc net_units {net} {
    set key [$net getName]
    if {[info exists ::units_below($key)]} {
        return $::units_below($key)
    }
    set ::units_below($key) {}
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found ports
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_endpoint [$inst getMaster]]} {
            set unit [unit_of [$inst getName]]
            lappend found [expr {$unit eq "" ? "top" : $unit}]
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[net_units [$output getNet]]
            }
        }
    }
    set ::units_below($key) [lsort -unique $found]
    return $::units_below($key)
}

proc is_clock_name {inst_name} {
    foreach pattern {clk_* clkbuf_* clkload* bist_clk_driver_*} {
        if {[string match $pattern $inst_name]} {
            return 1
        }
    }
    return 0
}

set group_of [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    set output_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output_net [$iterm getNet]
        }
    }
    if {[$master isBlock]} {
        set group macros
    } elseif {[string match *lgcp* $master_name]} {
        set group "clock gates"
    } elseif {[$master isSequential]} {
        set unit [unit_of $inst_name]
        set group "registers [expr {$unit eq "" ? "top" : $unit}]"
    } elseif {[string match hold* $inst_name]} {
        set group "hold buffers"
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name] &&
              ([is_clock_name $inst_name] ||
               ($output_net ne "NULL" && [$output_net getSigType] eq "CLOCK"))} {
        set group "clock buffers"
    } elseif {[string match sg13g2_tie* $master_name] || $output_net eq "NULL"} {
        set group "ties, diodes and fill"
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master_name] && ![string match _* $inst_name] &&
              [string first / $inst_name] < 0} {
        set group "repair buffers"
    } else {
        set group [unit_of $inst_name]
        if {$group eq ""} {
            set units [net_units $output_net]
            set group [expr {[llength $units] == 1 ? [lindex $units 0] : "across units"}]
        }
        if {$group in {ports top}} {
            set group "across units"
        }
        set group "logic $group"
    }
    dict lappend group_of $group [sta::find_instance $inst_name]
}

# ============================================================================
# Each window
# ============================================================================
# Rates are transitions a second and the share of time high, per net.
array set keys {}
set scene [sta::parse_scene keys]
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
    puts [format "POWER %s %s %s %s %.1f %s" $label $total $macro $pad \
        [expr {200.0 * $annotated / [llength $pins]}] $corner]

    # Switching power goes to the driver, so the clock nets are the
    # switching part of the clock buffers and gates.
    dict for {group insts} $group_of {
        set sums {0 0 0 0}
        foreach inst $insts {
            set sums [lmap sum $sums value [lrange [sta::instance_power $inst $scene] 0 3] {
                expr {$sum + $value}
            }]
        }
        lassign $sums internal switching leakage sum
        if {$group in {"clock buffers" "clock gates"}} {
            puts [format "GROUP %s {%s} %d %g" $label $group [llength $insts] [expr {$internal + $leakage}]]
            set clock_nets($group) $switching
        } else {
            puts [format "GROUP %s {%s} %d %g" $label $group [llength $insts] $sum]
        }
    }
    puts [format "GROUP %s {clock nets} 0 %g" $label [expr {$clock_nets(clock buffers) + $clock_nets(clock gates)}]]
}
