# ----------------------------------------------------------------------------
# cell_count.tcl : placed cells of the final layout by part
# ----------------------------------------------------------------------------
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build/msr/6_final.odb"}]
if {![file isfile $final_db]} {
    puts "FAIL  cell_count: missing input $final_db"
    exit 1
}
read_db $final_db

# ============================================================================
# Parts
# ============================================================================
# Clock buffers are found by the tree's names and by the nets they drive,
# repair buffers by the resizer's flat names, and the rest is logic.
proc part_of {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
        }
    }
    if {[[$inst getMaster] isBlock]} {
        return macros
    } elseif {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
        return fill
    } elseif {[string match sg13g2_tie* $master]} {
        return ties
    } elseif {$master eq "sg13g2_antennanp"} {
        return "antenna diodes"
    } elseif {[string match *lgcp* $master]} {
        return "clock gates"
    } elseif {[string match hold* $name]} {
        return "hold buffers"
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] &&
              ([regexp {^(clk_|clkbuf_|clkload|bist_clk_driver_)} $name] ||
               ($output ne "NULL" && [$output getSigType] eq "CLOCK"))} {
        return "clock buffers"
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master] && ![string match _* $name] &&
              [string first / $name] < 0} {
        return "repair buffers"
    }
    return logic
}

set count [dict create]
set area  [dict create]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set part [part_of $inst]
    set master [$inst getMaster]
    dict incr count $part
    dict set area $part [expr {[dict exists $area $part] ? [dict get $area $part] : 0.0}]
    dict set area $part [expr {[dict get $area $part] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set placed 0
puts [format "%-16s %8s %12s" part cells "area, um2"]
foreach part {logic "repair buffers" "hold buffers" "clock buffers" "clock gates" ties "antenna diodes" macros fill} {
    set cells [expr {[dict exists $count $part] ? [dict get $count $part] : 0}]
    set um2   [expr {[dict exists $area $part] ? [dict get $area $part] : 0.0}]
    puts [format "%-16s %8d %12.1f" $part $cells $um2]
    if {$part ni {macros fill}} {
        incr placed $cells
    }
}
puts [format "%-16s %8d" "placed cells" $placed]
