# ----------------------------------------------------------------------------
# utilization.tcl : cell and macro utilization of the core
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] views.tcl]

set name utilization
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$design/4_place.odb"}]
need $name $placed_db $final_db


# ============================================================================
# Areas of one database
# ============================================================================
# Standard cells and macros over the core. Fill, decap and tap cells are left
# out, antenna diodes and clock buffers count as cells.
proc areas {database} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $database
    set block [[$db getChip] getBlock]
    set unit [expr {double([$block getDefUnits])}]
    set core [$block getCoreArea]
    set die [$block getDieArea]
    set cells 0.0
    set macros 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[$master isFiller] || $type in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match *decap* [$master getName]]} continue
        set area [expr {[$master getWidth] / $unit * [$master getHeight] / $unit}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr count
        }
    }
    set result [dict create cells $cells macros $macros count $count \
        core_width [expr {[$core dx] / $unit}] core_height [expr {[$core dy] / $unit}] \
        die_width [expr {[$die dx] / $unit}] die_height [expr {[$die dy] / $unit}]]
    dict set result utilization [expr {100.0 * ($cells + $macros) / ([dict get $result core_width] * [dict get $result core_height])}]
    odb::dbDatabase_destroy $db
    return $result
}

set placed [areas $placed_db]
set final [areas $final_db]

puts [format "%-8s %10s %14s %14s %12s %12s" database "cells" "cell um2" "macro um2" "core um" "die um"]
foreach {label figures} [list placed $placed final $final] {
    dict with figures {
        puts [format "%-8s %10d %14.0f %14.0f %5.2f x %.2f %5.2f x %.2f  %5.1f %%" $label $count $cells $macros \
            $core_width $core_height $die_width $die_height $utilization]
    }
}

# The outline is fixed at RTL freeze, so the final core must be the placed one.
set outline {core_width core_height die_width die_height}
set same [expr {[lmap key $outline {dict get $placed $key}] eq [lmap key $outline {dict get $final $key}]}]
set detail [format "placed %.1f %%, final %.1f %%, core %.2f x %.2f um, die %.2f x %.2f um" \
    [dict get $placed utilization] [dict get $final utilization] \
    [dict get $final core_width] [dict get $final core_height] [dict get $final die_width] [dict get $final die_height]]
if {!$same} {
    fail $name "outline differs between $placed_db and $final_db: $detail"
}
puts "PASS  $name: $detail"
