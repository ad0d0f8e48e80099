# ----------------------------------------------------------------------------
# diodes.tcl : antenna diodes at the macros' inputs and at the cell inputs
#              that the macros drive
# ----------------------------------------------------------------------------
# A macro input's gate lies inside the macro, behind its own wire, which
# takes up to 70 of the kit's cumulative ratio of 200 (ANTENNAMAXAREACAR in
# the macro's LEF), and behind a Metal2 wire across the halo that no cell
# can stand in. A driver's diffusion protects a gate only from the layer on
# which the route joins the driver, and check_antennas does not see the
# macro's own metal and gates. So every macro input gets a diode of its
# own, just outside the halo in front of the pin, and so does every cell
# input that a macro output drives, since the macro's driver joins the net
# only on the pin's layer. The procedure adds what is missing:
# a target that already has a diode on its net within diode_reach (um) of
# its point is left, so it can run again after any repair that moves loads
# to new nets. It returns the new diodes with their target points. The
# reach allows for legalization, which moved diodes up to 31 um from their
# points in the rows in front of the macros' pin rows.
set diode_reach 40.0
proc macro_diode_targets {} {
    set block [ord::get_db_block]
    set halo [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
    set targets {}
    foreach macro [instances_of $::sram] {
        set box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                # North row (R0) pins face south, south row pins face north
                if {[$macro getOrient] eq "R0"} {
                    set y [expr {[$box yMin] - $halo}]
                } else {
                    set y [expr {[$box yMax] + $halo}]
                }
                lappend targets [list $net $x $y "macro input [$macro getName]/[[$iterm getMTerm] getName]"]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
                    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} continue
                    lassign [$load getAvgXY] found x y
                    lappend targets [list $net $x $y "load [$inst getName]/[[$load getMTerm] getName]"]
                }
            }
        }
    }
    return $targets
}

proc macro_diodes {} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach  [ord::microns_to_dbu $::diode_reach]
    # Diodes now on each net, and the next free name
    set on_net [dict create]
    set index 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
        if {[regexp {^macro_diode_([0-9]+)$} [$inst getName] -> number]} {
            set index [expr {max($index, $number)}]
        }
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            lassign [$inst getLocation] x y
            dict lappend on_net [$net getName] [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
        }
    }
    set added {}
    foreach target [macro_diode_targets] {
        lassign $target net x y what
        # The nearest diode of the net within reach that no other target
        # took yet
        set near -1
        set best $reach
        if {[dict exists $on_net [$net getName]]} {
            set points [dict get $on_net [$net getName]]
            for {set i 0} {$i < [llength $points]} {incr i} {
                lassign [lindex $points $i] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance <= $best} {
                    set near $i
                    set best $distance
                }
            }
        }
        if {$near >= 0} {
            dict set on_net [$net getName] [lreplace $points $near $near]
            continue
        }
        incr index
        set diode [odb::dbInst_create $block $master macro_diode_$index]
        # The macros' read nets are kept from the resizer, not from diodes
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$diode findITerm A] connect $net
        $net setDoNotTouch $kept
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        lappend added [list $diode $x $y $what]
    }
    return $added
}

# Distance of each new diode from its target after legalization, um
proc report_macro_diodes {added label} {
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set worst 0
    set worst_what "none"
    set far 0
    foreach entry $added {
        lassign $entry diode x y what
        lassign [$diode getLocation] dx dy
        set dx [expr {$dx + [$master getWidth] / 2}]
        set dy [expr {$dy + [$master getHeight] / 2}]
        set distance [ord::dbu_to_microns [expr {abs($dx - $x) + abs($dy - $y)}]]
        if {$distance > $::diode_reach} {
            incr far
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_what $what
        }
    }
    utl::info FLW 81 [format "%s: %d diodes added at the macros, farthest %.1f um from its point (%s), %d beyond %.0f um" \
        $label [llength $added] $worst $worst_what $far $::diode_reach]
}
