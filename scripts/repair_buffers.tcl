# ----------------------------------------------------------------------------
# repair_buffers.tcl : repair buffers by the net tree they sit on
# ----------------------------------------------------------------------------
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build/msr/6_final.odb"}]
if {![file isfile $final_db]} {
    puts "FAIL  repair_buffers: missing input $final_db"
    exit 1
}
read_db $final_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set handle [open flow/config.mk]
regexp -line {^export MAX_WIRE_LENGTH\s*=\s*(\d+)} [read $handle] -> max_wire_length
close $handle

# ============================================================================
# Cells
# ============================================================================
# Repair buffers as cell_count.tcl finds them: sg13g2_buf_* and sg13g2_inv_*
# with a flat name that does not begin with an underscore, less the hold
# and clock buffers.
proc repair_buffer {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master] || [string match _* $name] || [string first / $name] >= 0 ||
        [string match hold* $name] || [regexp {^(clk_|clkbuf_|clkload|bist_clk_driver_)} $name]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Cones stop at registers, clock gates and macros.
proc boundary {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [[$inst getMaster] getName]]}]
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# ============================================================================
# Cones
# ============================================================================
# Instances between the given pins and the registers behind them.
proc fanin_cone {iterms} {
    set cone [dict create]
    set nets [lmap iterm $iterms {$iterm getNet}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set source [driver $net]
        if {$source eq "NULL" || [string match *dbBTerm* $source]} continue
        set inst [$source getInst]
        if {[boundary $inst] || [dict exists $cone [$inst getName]]} continue
        dict set cone [$inst getName] 1
        foreach iterm [signal_pins $inst in] {
            lappend nets [$iterm getNet]
        }
    }
    return $cone
}

# Instances that the given output pins reach before the next register.
proc fanout_cone {iterms} {
    set cone [dict create]
    set nets [lmap iterm $iterms {$iterm getNet}]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[boundary $inst] || [dict exists $cone [$inst getName]]} continue
            dict set cone [$inst getName] 1
            foreach output [signal_pins $inst out] {
                lappend nets [$output getNet]
            }
        }
    }
    return $cone
}

set tap_pins {}
set bist_pins {}
set capture_pins {}
# The database escapes the brackets and dividers of the netlist's names.
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[boundary $inst] && [regexp {^u_updater/tap_(right|above)\[} $name]} {
        lappend tap_pins [$inst findITerm D]
    } elseif {[boundary $inst] && ![[$inst getMaster] isBlock] && [string match u_bist/* $name]} {
        lappend bist_pins [$inst findITerm D]
    } elseif {[[$inst getMaster] isBlock]} {
        # The read-capture registers are the only loads of the A_DOUT nets
        # (read_capture_registers in flow/load.tcl).
        foreach iterm [signal_pins $inst out] {
            if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend capture_pins {*}[signal_pins [$load getInst] out]
                }
            }
        }
    }
}
set bist_pins [lsearch -all -inline -not -exact $bist_pins NULL]
if {![llength $tap_pins] || ![llength $bist_pins] || ![llength $capture_pins]} {
    puts "FAIL  repair_buffers: [llength $tap_pins] tap, [llength $bist_pins] BIST and [llength $capture_pins] capture register pins found"
    exit 1
}
set read_cone [fanin_cone $tap_pins]
set bist_in   [fanin_cone $bist_pins]
set capture_out [fanout_cone $capture_pins]

# ============================================================================
# Trees
# ============================================================================
# A tree is the net of one original driver with the repair buffers below it.
# Its loads are the first pins through the buffers that are not a repair
# buffer's input; antenna diodes are no loads. North ports lie on the die's
# top edge.
set die_top [[$block getDieArea] yMax]
proc location {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [lrange [$term getAvgXY] 1 2]
}
proc north {term} {
    return [expr {[string match *dbBTerm* $term] && [[$term getBBox] yMax] >= $::die_top - $::dbu}]
}

proc tree {root net} {
    set buffers {}
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[repair_buffer $inst]} {
                lappend buffers [$inst getName]
                lappend nets {*}[lmap output [signal_pins $inst out] {$output getNet}]
            } elseif {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "INPUT"} {
                lappend loads $bterm
            }
        }
    }

    set north [expr {$root ne "NULL" && [north $root]}]
    set scan [expr {[llength $loads] > 0}]
    set points [expr {$root eq "NULL" ? {} : [list [location $root]]}]
    foreach load $loads {
        set north [expr {$north || [north $load]}]
        if {[string match *dbBTerm* $load] || [[$load getMTerm] getName] ni {SCD SCE}} {
            set scan 0
        }
        lappend points [location $load]
    }
    set span 0
    if {[llength $points]} {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    return [dict create buffers $buffers loads [llength $loads] north $north scan $scan span [expr {double($span) / $::dbu}]]
}

# ============================================================================
# Classes
# ============================================================================
# A buffer takes the first class that fits, in this order:
#   read ports       the buffer is in the fan-in cone of a tap_right or
#                    tap_above D pin, traced back to registers
#   BIST read path   the buffer is in the fan-in cone of a u_bist register's
#                    D pin and in the fan-out cone of a read-capture register
#   north pins       the tree's driver or one of its loads is a north port
#   scan             every load of the tree is an SCD or SCE pin
#   fanout splits    the tree has more than 8 loads
#   long wires       the driver and loads span more than MAX_WIRE_LENGTH
#                    (half-perimeter)
#   other            the rest
set classes {"read ports" "BIST read path" "north pins" scan "fanout splits" "long wires" other}
set trees [dict create]
set class_of [dict create]
foreach inst [$block getInsts] {
    if {![repair_buffer $inst]} continue
    set name [$inst getName]
    if {[dict exists $class_of $name]} continue

    # The original driver, up through the buffers.
    set net [[lindex [signal_pins $inst in] 0] getNet]
    while {1} {
        set root [driver $net]
        if {$root eq "NULL" || [string match *dbBTerm* $root] || ![repair_buffer [$root getInst]]} break
        set net [[lindex [signal_pins [$root getInst] in] 0] getNet]
    }
    set tree [tree $root $net]

    foreach buffer [dict get $tree buffers] {
        if {[dict exists $read_cone $buffer]} {
            set class "read ports"
        } elseif {[dict exists $bist_in $buffer] && [dict exists $capture_out $buffer]} {
            set class "BIST read path"
        } elseif {[dict get $tree north]} {
            set class "north pins"
        } elseif {[dict get $tree scan]} {
            set class scan
        } elseif {[dict get $tree loads] > 8} {
            set class "fanout splits"
        } elseif {[dict get $tree span] > $max_wire_length} {
            set class "long wires"
        } else {
            set class other
        }
        dict set class_of $buffer $class
    }
}

# ============================================================================
# Table
# ============================================================================
set count [dict create]
set area  [dict create]
foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
}
dict for {buffer class} $class_of {
    set master [[$block findInst $buffer] getMaster]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts "repair buffers of $final_db"
puts [format "%-16s %8s %12s" class buffers "area, um2"]
set total 0
set total_area 0.0
foreach class $classes {
    puts [format "%-16s %8d %12.1f" $class [dict get $count $class] [dict get $area $class]]
    incr total [dict get $count $class]
    set total_area [expr {$total_area + [dict get $area $class]}]
}
puts [format "%-16s %8d %12.1f" total $total $total_area]

# The total must match cell_count.tcl's part on the same database.
set script [file join [file dirname [info script]] cell_count.tcl]
if {[catch {exec env FINAL_DB=$final_db openroad -no_init -no_splash -exit $script 2>@1} report] ||
    ![regexp -line {^repair buffers\s+(\d+)\s} $report -> counted]} {
    puts "FAIL  repair_buffers: cell_count.tcl gave no repair buffer count"
    exit 1
}
if {$counted != $total} {
    puts "FAIL  repair_buffers: $total buffers classed, cell_count.tcl counts $counted"
    exit 1
}
puts "total agrees with cell_count.tcl: $counted repair buffers"
