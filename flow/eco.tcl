# ----------------------------------------------------------------------------
# eco.tcl : last setup and hold repair on the routed database
# ----------------------------------------------------------------------------
set both_corners 1
source flow/load.tcl
source flow/diodes.tcl
source flow/clock_groups.tcl

read_db $design/6_route.odb
set ::clock_tree_built 1
read_constraints constraints/msr_func.sdc
set_corner_rc
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1]
set_dont_touch [macro_read_nets]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Reserves of the global-route stage
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set block [ord::get_db_block]

# Extraction drops the router's patches from the database, so the wires are
# extracted in a session of their own (ECO_STEP=extract) that this one reads.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
    extract_corners $design/6_route_%s.spef {slow fast}
    exit
}
read_spef -corner slow $design/6_route_slow.spef
read_spef -corner fast $design/6_route_fast.spef

# Misses, with scan_en freed
proc misses {label} {
    unset_case_analysis [get_ports scan_en]
    set slew [sta::max_slew_violation_count]
    set cap  [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    # Seconds to ns
    set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    utl::info FLW 60 [format "%s: %d slew and %d capacitance misses, setup %.3f ns, hold %.3f ns" \
        $label $slew $cap $setup $hold]
    return [list $slew $cap $setup $hold]
}

# Misses as routed
lassign [misses "routed"] slew cap setup hold

# Setup and hold are repaired to margins well above zero, because routing
# the touched nets again takes back part of the repair, and sign-off must
# keep release 1.1's +0.170 ns of setup and +0.082 ns of hold
# (runs/030_release12.rst).
set setup_margin 0.35
set hold_margin  0.10

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Incremental routing from here
global_route -start_incremental

# ============================================================================
# Clock latency
# ============================================================================
# The groups are balanced again on the extracted wires, since the clock tree
# stage's estimate can read a branch well off its routed arrival
# (runs/022_full_run.rst). Delays are only added, towards a skew goal, so
# that few are needed and the insertion delay stays where routing put it.
#
# The goal sits 0.06 ns inside the release's skew of 0.454 ns, because
# sign-off's extraction reads the skew higher than this stage's own
# (runs/030_release12.rst, section 4).
set skew_goal      0.39
set latency_margin 0.02
lassign [clock_figures "routed"] routed_insertion routed_skew
# Delay names continue the tree stage's
set delay_count 0
foreach inst [$block getInsts] {
    if {[regexp {^clk_delay_([0-9]+)$} [$inst getName] -> index]} {
        set delay_count [expr {max($delay_count, $index)}]
    }
}
set delays_of [dict create]
# clk groups only
set groups [lmap group [clock_groups] {
    if {[lindex $group 4] ne "clk"} continue
    set group
}]
# One delay a round towards the goal
set aim $routed_insertion
set added 0
foreach round {1 2 3 4 5 6 7 8} {
    set changes 0
    foreach group $groups {
        lassign $group name point pins lead clock
        set arrivals [lmap pin $pins {arrival $pin}]
        set late [tcl::mathfunc::max {*}$arrivals]
        set early [tcl::mathfunc::min {*}$arrivals]
        if {![info exists start($name)]} {
            set start($name) $late
        }
        set count [expr {[dict exists $delays_of $name] ? [llength [dict get $delays_of $name]] : 0}]
        set step [expr {$count ? max(0.05, ($late - $start($name)) / $count) : 0.10}]
        set room [expr {$aim - $latency_margin - $lead - $late}]
        set need [expr {$aim - $skew_goal - $early}]
        if {$room < 0 && $count} {
            remove_delays $name 1
            incr added -1
            incr changes
        } elseif {$need > 0 && $room >= $step} {
            add_delays $name $point 1
            incr added
            incr changes
        }
    }
    if {!$changes} break
}
utl::info FLW 73 [format "%d delay buffers added towards a skew of %.2f ns below %.3f ns" $added $skew_goal $aim]
lassign [clock_figures "balanced"] balanced_insertion balanced_skew

# ============================================================================
# Setup and hold
# ============================================================================
lassign [misses "balanced"] slew cap setup hold
# Nothing to repair
if {!$added && !$slew && $hold >= $hold_margin && $setup >= $setup_margin} {
    utl::info FLW 62 "no delay added, no slew or hold miss and setup above the margin: the routed database passes unchanged"
    file copy -force $design/6_route.odb $design/6_eco.odb
    exit
}

# Slew misses at either corner, each at its driver. Every line of the
# report below its header must name a pin, or the stage stops.
proc slew_misses {} {
    unset_case_analysis [get_ports scan_en]
    tee -quiet -variable text {report_check_types -max_slew -violators -digits 3}
    set_case_analysis 0 [get_ports scan_en]
    set pins {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || $line eq "max slew" || [string match Pin* $line] || [string match ---* $line]} continue
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)$} $line -> pin]} {
            utl::error FLW 77 "unread line in the slew report: $line"
        }
        if {$pin ni $pins} {
            lappend pins $pin
        }
    }
    return $pins
}
# A slew miss is mended at its driver alone, by sg13g2_buf_8 in place of a
# driving buffer or beside any other driver, because a slew repair of the
# whole routed design touched so many nets that the router was far from
# clean after five passes (runs/005_first_route.rst). Capacitance misses are
# reported and left. The misses are grouped by net first, and each net gets
# one buffer: a miss at the driver's own output moves every load of the net
# to it, and misses at loads move those loads alone.
set missed_loads [dict create]
set missed_drivers [dict create]
foreach pin_name [slew_misses] {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
        dict set missed_drivers [$net getName] 1
    } else {
        dict lappend missed_loads [$net getName] $iterm
    }
}

set mended 0
foreach net_name [lsort -unique [concat [dict keys $missed_drivers] [dict keys $missed_loads]]] {
    set net [$block findNet $net_name]
    set driver NULL
    set loads {}
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set driver $other
        } elseif {[$other isInputSignal]} {
            lappend loads $other
        }
    }
    if {$driver eq "NULL"} {
        utl::warn FLW 78 "slew miss on $net_name has no cell driver, left"
        continue
    }
    set driver_inst [$driver getInst]
    if {[regexp {^sg13g2_buf_[124]$} [[$driver_inst getMaster] getName]]} {
        $driver_inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    } else {
        if {![dict exists $missed_drivers $net_name]} {
            set loads [dict get $missed_loads $net_name]
        }
        lassign [$driver_inst getLocation] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] eco_slew_buffer_$mended]
        set output [odb::dbNet_create $block eco_slew_net_$mended]
        [$buffer findITerm A] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $output
        }
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    incr mended
}

# Every net keeps one driver
foreach net [$block getNets] {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers > 1} {
        utl::error FLW 80 "[$net getName] has $drivers drivers after the slew mending"
    }
}
utl::info FLW 79 "slew misses mended on $mended nets at their drivers"

# Timing repair
if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_hold $hold_margin
# Loads that the mending or the repair moved to new nets
set diodes [macro_diodes]
detailed_placement
report_macro_diodes $diodes "routed repair"

# Every net on a cell that is new, moved or of another master loses its
# wires, so that the router takes it again from the new guides.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 61 "$changed cells added, moved or resized; [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $design/6_eco_congestion.rpt

# At most 4 passes, because the router starts again from every violation
# that the routing stage left, each such pass takes minutes, and the nets of
# a last repair are few.
set router_options [list -output_drc $design/6_eco_drc.rpt -droute_end_iter 4 -verbose 1]
detailed_route {*}$router_options
# Antenna rounds
set rounds 0
while {[check_antennas -report_file $design/6_eco_antenna.rpt] && $rounds < 2} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
    detailed_route {*}$router_options
    incr rounds
}
global_connect

write_db $design/6_eco.odb
