# ----------------------------------------------------------------------------
# views.tcl : abstract, netlist, constraints and timing views
# ----------------------------------------------------------------------------
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design   $build/msr
set views    $design/views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set view     $::env(VIEW)

set_thread_count $::env(THREADS)
file mkdir $views

# ============================================================================
# Kit views
# ============================================================================
# VIEW names the session's view set: layout, shift, or one corner. A session
# loads a single corner, because with several loaded the fast timing view
# takes the slow clock-to-output delays. The kit has no SRAM view at -40 C,
# so the fast corner takes the macro's -55 C view.
set cell_corners {
    slow   slow_1p08V_125C
    typ    typ_1p20V_25C
    fast   fast_1p32V_m40C
    layout slow_1p08V_125C
    shift  slow_1p08V_125C
}
set sram_corners {
    slow   slow_1p08V_125C
    typ    typ_1p20V_25C
    fast   fast_1p32V_m55C
    layout slow_1p08V_125C
    shift  slow_1p08V_125C
}
if {![dict exists $cell_corners $view]} {
    utl::error FLW 2 "VIEW must be one of [dict keys $cell_corners], not $view"
}
set cell_corner [dict get $cell_corners $view]
set sram_corner [dict get $sram_corners $view]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram}_$sram_corner.lib

read_db $design/6_final.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set ::clock_tree_built 1

# Replaces a written view by its text with the given changes, so that the
# committed copy is rebuilt byte for byte from the generator alone.
proc rewrite {file text} {
    set handle [open $file.part w]
    fconfigure $handle -translation lf
    puts -nonewline $handle $text
    close $handle
    file rename -force $file.part $file
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# ============================================================================
# Abstract
# ============================================================================
# write_abstract_lef draws only the shapes that are there, which leaves most
# of Metal2 to Metal5 open to the chip's router. The abstract instead takes a
# cover of every occupied layer, cut open around each pin by the layer's
# minimum spacing so that the pin stays reachable from outside the edge.
# TopMetal2 holds no shape and stays free.
if {$view eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $views/msr.lef
    set text [read_text $views/msr.lef]

    # pin holes by layer, in database units from the die's corner
    set units [$block getDbUnitsPerMicron]
    set width  [$die dx]
    set height [$die dy]
    set holes [dict create]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set space [$layer getSpacing]
                dict lappend holes [$layer getName] [list \
                    [expr {max(0, [$box xMin] - [$die xMin] - $space)}] \
                    [expr {max(0, [$box yMin] - [$die yMin] - $space)}] \
                    [expr {min($width,  [$box xMax] - [$die xMin] + $space)}] \
                    [expr {min($height, [$box yMax] - [$die yMin] + $space)}]]
            }
        }
    }

    # cover less holes, as vertical strips merged where they repeat
    if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> cover]} {
        utl::error FLW 3 "no OBS section in the written abstract"
    }
    set obstructions "  OBS\n"
    foreach {- layer_name} [regexp -all -inline -line {^    LAYER (\S+) ;$} $cover] {
        set layer_holes [expr {[dict exists $holes $layer_name] ? [dict get $holes $layer_name] : {}}]
        set edges [list 0 $width]
        foreach hole $layer_holes {
            lappend edges [lindex $hole 0] [lindex $hole 2]
        }
        set edges [lsort -integer -unique $edges]
        set strips {}
        for {set index 0} {$index < [llength $edges] - 1} {incr index} {
            set left  [lindex $edges $index]
            set right [lindex $edges $index+1]
            set cuts {}
            foreach hole $layer_holes {
                lassign $hole x0 y0 x1 y1
                if {$x0 <= $left && $x1 >= $right} {
                    lappend cuts [list $y0 $y1]
                }
            }
            set open {}
            set bottom 0
            foreach cut [lsort -integer -index 0 $cuts] {
                lassign $cut y0 y1
                if {$y0 > $bottom} {
                    lappend open $bottom $y0
                }
                set bottom [expr {max($bottom, $y1)}]
            }
            if {$bottom < $height} {
                lappend open $bottom $height
            }
            if {[llength $strips] && [lindex $strips end 2] eq $open} {
                lset strips end 1 $right
            } else {
                lappend strips [list $left $right $open]
            }
        }
        append obstructions "    LAYER $layer_name ;\n"
        foreach strip $strips {
            lassign $strip left right open
            foreach {y0 y1} $open {
                set corners [lmap value [list $left $y0 $right $y1] {
                    string trimright [string trimright [format %.3f [expr {double($value) / $units}]] 0] .
                }]
                append obstructions "     RECT  [join $corners] ;\n"
            }
        }
    }
    append obstructions "  END\n"
    regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstructions" text

    set header {# ----------------------------------------------------------------------------
# msr.lef : abstract of msr
# ----------------------------------------------------------------------------
# Generated by make views (flow/views.tcl) from build/msr/6_final.odb. Do not
# edit. The abstract holds geometry only and serves every corner.
# Obstructions cover Metal1 to TopMetal1 over the whole outline, apart from
# each pin and its layer's minimum spacing. TopMetal2 is free for the chip.
}
    rewrite $views/msr.lef $header$text
}

# ============================================================================
# Netlist and constraints
# ============================================================================
# The netlist leaves out fill, which has no logic and only rail pins.
if {$view eq "layout"} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/msr.v
    read_sdc constraints/msr_func.sdc
    write_sdc -no_timestamp $views/msr_func.sdc
    exit
}

if {$view eq "shift"} {
    read_sdc constraints/msr_shift.sdc
    write_sdc -no_timestamp $views/msr_shift.sdc
    exit
}

# ============================================================================
# Timing view of one corner
# ============================================================================
# The clock ports get no driving cell here. The timing model would count its
# delay into every arc, and the top level adds its own clock driver.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set ports {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend ports $port
        }
    }
    if {[llength $ports]} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
}
read_sdc constraints/msr_func.sdc

# The extraction rules hold one nominal model. As in the flow's stages
# (load.tcl), the slow corner takes its capacitance times 1.12 and the fast
# corner times 0.88, with the same resistance.
set cap_scale [dict get {slow 1.12 typ 1.00 fast 0.88} $view]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
write_spef $views/msr_$view.spef
read_spef $views/msr_$view.spef

report_wns -digits 3
report_worst_slack -min -digits 3

# The functional SDC ties scan_en and scan_in to 0, which leaves the scan
# ports without arcs and scan_out constant behind its AND with scan_en. The
# model lifts both ties, so that it also carries each chain's setup, hold and
# clock-to-output against the clock that the SDC gives it. Setup, hold and
# delay do not depend on the period, so they hold in shift as well.
unset_case_analysis [get_ports {scan_en scan_in[*]}]

set library $views/msr_$cell_corner.lib
write_timing_model -library_name msr_$cell_corner -cell_name msr $library
set text [read_text $library]

# ----------------------------------------------------------------------------
# Liberty repairs
# ----------------------------------------------------------------------------
# The model writes the summed cell area without its semicolon, and the supply
# ports as signal inputs. The area becomes the die's, and the supplies become
# pg_pins on a voltage map of the corner's supply.
set area [format %.3f [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]]
if {![regsub -line {^(\s*)area : [0-9.]+ *;?$} $text "\\1area : $area;" text]} {
    utl::error FLW 4 "no cell area in $library"
}

if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);$} $text -> voltage]} {
    utl::error FLW 5 "no nominal voltage in $library"
}
set voltage_maps ""
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : "0.00"}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set pin_group "    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}\n"
    set pg_group "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }\n"
    if {![regsub $pin_group $text $pg_group text]} {
        utl::error FLW 6 "no supply pin $name in $library"
    }
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n$voltage_maps" text

set wires [dict get {
    slow "capacitance x 1.12"
    typ  "capacitance as extracted"
    fast "capacitance x 0.88"
} $view]
set sram_note [expr {$sram_corner eq $cell_corner ? "" : ", as the kit has no SRAM view at -40 C"}]
set header "/*
 * msr_$cell_corner.lib : timing model of msr, $view corner
 * Generated by make views (flow/views.tcl) from build/msr/6_final.odb.
 * Do not edit.
 * Cells  $cell_corner
 * SRAM   $sram_corner$sram_note
 * Wires  the kit's one nominal extraction model, $wires
 * Modes  functional constraints, scan ports free
 */
"
rewrite $library $header$text
