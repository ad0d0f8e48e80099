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
# VIEW names the session's view set: layout, shift (its SDC), or a corner,
# whose model MODE puts in func (the default) or shift. One corner a session,
# as with several loaded the fast view takes the slow clock-to-output delays.
# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one.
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
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4} $views/msr.v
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
# Timing view of one corner and mode
# ============================================================================
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
    utl::error FLW 7 "MODE must be func or shift, not $mode"
}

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
read_sdc constraints/msr_$mode.sdc

# The extraction rules hold one nominal model. As in the flow's stages
# (load.tcl), the slow corner takes its capacitance times 1.12 and the fast
# corner times 0.88, with the same resistance. The shift session reads the
# parasitics that the corner's func session wrote.
set spef $views/msr_$view.spef
if {$mode eq "func"} {
    set cap_scale [dict get {slow 1.12 typ 1.00 fast 0.88} $view]
    source $platform/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $cap_scale -gndc_factor $cap_scale
    write_spef $spef
} elseif {![file isfile $spef] || [file mtime $spef] < [file mtime $design/6_final.odb]} {
    utl::error FLW 8 "$spef is missing or older than the layout, run the func session of $view first"
}
read_spef $spef

report_wns -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Netlist tracing
# ============================================================================
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc is_storage {master} {
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd[123])_} [$master getName]]
}

# Storage pins that a net reaches, as {instance pin} pairs, and the logic
# cells on the way. With buffers set, only through buffers and inverters.
proc reached_pins {net {buffers 0}} {
    set found {}
    set logic {}
    set queue [list $net]
    set seen [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_storage $master]} {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            } elseif {!$buffers || [is_buffer $master]} {
                lappend logic $inst
                lappend queue {*}[output_nets $inst]
            }
        }
    }
    return [list $found [lsort -unique $logic]]
}

# Clock port of a flop, back through the tree's buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [expr {[string match *lgcp* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} break
        set net [$iterm getNet]
    }
    return ""
}

# The one flop on the same clock whose D a flop's Q reaches through buffers,
# scan inputs aside, or "" if the Q reaches anything else.
proc next_stage {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return ""
    }
    lassign [reached_pins [$q getNet]] found logic
    foreach cell $logic {
        if {![is_buffer [$cell getMaster]]} {
            return ""
        }
    }
    set stages {}
    foreach pin $found {
        lassign $pin stage name
        if {$name in {SCD SCE}} continue
        if {$name ne "D"} {
            return ""
        }
        lappend stages $stage
    }
    if {[llength $stages] != 1 || [clock_port [lindex $stages 0]] ne [clock_port $inst]} {
        return ""
    }
    return [lindex $stages 0]
}

proc clock_of_port {port_name} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port_name} {
                return [get_name $clock]
            }
        }
    }
    return ""
}

# ============================================================================
# Reset and BIST mode pins
# ============================================================================
# The mode's SDC bounds these pins for the layout's own timing. The model
# takes them as they act in the netlist instead. A pin that reaches a flop
# through buffers alone is synchronized there when the flop is the first
# stage of a two-flop synchronizer (D reached, Q into exactly one D on the
# same clock). Synchronized flops get no arc. Any other flop or clock gate
# the pin reaches takes the interface's 18 ns budget against its clock, so
# that the model carries setup and hold, or recovery and removal, against
# that clock.
set budget 18.0
set arc_notes {}
foreach port_name {rst_n presetn bist_en} {
    set net [[$block findBTerm $port_name] getNet]
    lassign [reached_pins $net] found logic
    lassign [reached_pins $net 1] buffered
    set synchronized {}
    foreach pin $buffered {
        lassign $pin inst pin_name
        if {[[$inst getMaster] isBlock]} continue
        if {$pin_name eq "D" && [next_stage $inst] ne ""} {
            lappend synchronized $inst
        }
    }
    set synchronized [lsort -unique $synchronized]
    set direct [lsort -unique [lmap pin $found {
        if {[lindex $pin 0] in $synchronized} continue
        lindex $pin 0
    }]]
    set clocks [lsort -unique [lmap inst $direct {
        expr {[[$inst getMaster] isBlock] ? "macro" : [clock_of_port [clock_port $inst]]}
    }]]
    if {[llength $clocks] > 1 || "" in $clocks || "macro" in $clocks} {
        utl::error FLW 9 "$port_name acts directly on storage of clocks {$clocks}, which one budget cannot cover"
    }

    set port [get_ports $port_name]
    unset_path_exceptions -from $port
    unset_path_exceptions -hold -from $port
    foreach clock [all_clocks] {
        unset_input_delay -clock $clock $port
    }
    if {[llength $direct]} {
        set clock [lindex $clocks 0]
        set_input_delay {*}[at_mean_arrival $clock] -max $budget $port
        set_input_delay {*}[at_mean_arrival $clock] -min 0.0 $port
        if {[llength $synchronized]} {
            set_false_path -from $port -to [lmap inst $synchronized {sta::find_instance [$inst getName]}]
        }
    } else {
        set_false_path -from $port
    }
    puts [format "ARCS %-8s %d synchronized, %d direct on {%s}, %d logic cells" \
        $port_name [llength $synchronized] [llength $direct] [join $clocks] [llength $logic]]
    foreach inst $synchronized {
        puts "     synchronized [$inst getName]"
    }
    lappend arc_notes "$port_name [expr {[llength $direct] ? "against $clock only" : "none"}]"
}

# ============================================================================
# Power
# ============================================================================
# Activity of every net from make views' own simulations of the final
# netlist (scripts/view_power.py): the full-load workload for func, and a
# shift of random bits through every chain for shift.
set activity [dict get {func full shift shift} $mode]
set activity_file $views/power/$activity.activity
if {![file isfile $activity_file]} {
    utl::error FLW 10 "no $activity_file, run scripts/view_power.py first"
}
array set rate {}
set handle [open $activity_file]
while {[gets $handle line] >= 0} {
    lassign $line net density duty
    set rate($net) [list $density $duty]
}
close $handle

set pin_count 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    incr pin_count
    set net_name [string map {\\ {}} [get_full_name $net]]
    if {[info exists rate($net_name)]} {
        sta::set_power_pin_activity $pin {*}$rate($net_name)
        incr annotated
    }
}
foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {[info exists rate($port_name)]} {
        sta::set_power_input_port_activity $port {*}$rate($port_name)
    }
}
set annotated_share [expr {100.0 * $annotated / $pin_count}]
if {$annotated_share < 95.0} {
    utl::error FLW 11 "activity on [format %.1f $annotated_share] % of the pins only"
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Each clock's tree and the flops and macros it reaches are its domain.
# Logic goes to the clock of the flops that launch into it. Logic launched
# from both clocks goes to clk, and logic launched from ports alone to the
# clock of the flops it feeds.
set domain [dict create]
foreach clock {clk pclk} {
    set queue [list [[$block findBTerm $clock] getNet]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[dict exists $domain $inst]} continue
            dict set domain $inst $clock
            if {[string match *lgcp* [$master getName]] || ![is_storage $master]} {
                lappend queue {*}[output_nets $inst]
            }
        }
    }
}

set launched [dict create]
foreach clock {clk pclk} {
    set queue {}
    dict for {inst inst_clock} $domain {
        set master [$inst getMaster]
        if {$inst_clock eq $clock && [is_storage $master] && ![string match *lgcp* [$master getName]]} {
            lappend queue {*}[output_nets $inst]
        }
    }
    set seen [dict create]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        set net [lindex $queue $index]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[dict exists $domain $cell] || [is_storage [$cell getMaster]]} continue
            dict set launched $cell $clock 1
            lappend queue {*}[output_nets $cell]
        }
    }
}

set shared 0
set fed 0
foreach inst [$block getInsts] {
    if {[dict exists $domain $inst]} continue
    if {[dict exists $launched $inst]} {
        set clocks [dict keys [dict get $launched $inst]]
        if {[llength $clocks] > 1} {
            incr shared
            dict set domain $inst clk
        } else {
            dict set domain $inst [lindex $clocks 0]
        }
        continue
    }
    set outputs [output_nets $inst]
    if {![llength $outputs]} continue
    incr fed
    set clocks {}
    foreach net $outputs {
        lassign [reached_pins $net] found
        foreach pin $found {
            set clock [expr {[dict exists $domain [lindex $pin 0]] ? [dict get $domain [lindex $pin 0]] : ""}]
            if {$clock ne "" && $clock ni $clocks} {
                lappend clocks $clock
            }
        }
    }
    dict set domain $inst [expr {$clocks eq "pclk" ? "pclk" : "clk"}]
}

# ----------------------------------------------------------------------------
# Leakage and energy per cycle
# ----------------------------------------------------------------------------
# Liberty units: leakage in pW, energy in pJ (1 V x 1 pF). Each clock pin's
# energy is its domain's internal and switching power times its period, put
# on the rising edge so that any reading of rise and fall sums to it.
set scene [sta::parse_scene keys]
set leakage 0.0
set dynamic [dict create clk 0.0 pclk 0.0]
foreach inst [$block getInsts] {
    lassign [sta::instance_power [sta::find_instance [$inst getName]] $scene] internal switching leak
    set leakage [expr {$leakage + $leak}]
    set clock [expr {[dict exists $domain $inst] ? [dict get $domain $inst] : "clk"}]
    dict set dynamic $clock [expr {[dict get $dynamic $clock] + $internal + $switching}]
}
set leakage_pw [format %.0f [format %.5g [expr {$leakage * 1e12}]]]
set energy [dict create]
foreach clock {clk pclk} {
    set period [get_property [get_clocks $clock] period]
    dict set energy $clock [format %.5g [expr {[dict get $dynamic $clock] * $period * 1e3}]]
    puts [format "POWER %-4s %.4f mW at %.2f ns, %s pJ a cycle" $clock \
        [expr {[dict get $dynamic $clock] * 1e3}] $period [dict get $energy $clock]]
}
puts [format "POWER leakage %s pW, activity on %.1f %% of pins, %d cells launched from both clocks, %d from ports alone" \
    $leakage_pw $annotated_share $shared $fed]

# ============================================================================
# Timing model
# ============================================================================
# The functional SDC ties scan_en and scan_in to 0, which leaves the scan
# ports without arcs and scan_out constant behind its AND with scan_en. The
# func model lifts both ties, so that it also carries each chain's setup,
# hold and clock-to-output against the clock that the SDC gives it. The
# shift model keeps scan_en at 1 as its SDC holds it.
if {$mode eq "func"} {
    unset_case_analysis [get_ports {scan_en scan_in[*]}]
}

set library_name [expr {$mode eq "func" ? "msr_$cell_corner" : "msr_shift_$cell_corner"}]
set library $views/$library_name.lib
write_timing_model -library_name $library_name -cell_name msr $library
set text [read_text $library]

# ----------------------------------------------------------------------------
# Liberty repairs
# ----------------------------------------------------------------------------
# The model writes the summed cell area without its semicolon, and the supply
# ports as signal inputs. The area becomes the die's, and the supplies become
# pg_pins on a voltage map of the corner's supply.
set area [format %.3f [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]]
if {![regsub -line {^(\s*)area : [0-9.]+ *;?$} $text "\\1area : $area;\n\\1cell_leakage_power : $leakage_pw;" text]} {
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

# clock pins' energy, after each one's capacitance
foreach clock {clk pclk} {
    set power_group [join [list \
        "      internal_power() \x7b" \
        "        rise_power(scalar) \x7b" \
        "          values(\"[dict get $energy $clock]\");" \
        "        \x7d" \
        "        fall_power(scalar) \x7b" \
        "          values(\"0\");" \
        "        \x7d" \
        "      \x7d" ""] "\n"]
    set start [string first "    pin(\"$clock\") \x7b\n" $text]
    set capacitance [string first "      capacitance : " $text $start]
    set next_pin [string first "    pin(" $text $start+1]
    if {$start < 0 || $capacitance < 0 || ($next_pin >= 0 && $capacitance > $next_pin)} {
        utl::error FLW 12 "no clock pin $clock with a capacitance in $library"
    }
    set end [expr {[string first "\n" $text $capacitance] + 1}]
    set text [string range $text 0 $end-1]$power_group[string range $text $end end]
}

set wires [dict get {
    slow "capacitance x 1.12"
    typ  "capacitance as extracted"
    fast "capacitance x 0.88"
} $view]
set sram_note [expr {$sram_corner eq $cell_corner ? "" : ", as the kit has no SRAM view at -40 C"}]
set modes [dict get {
    func  "functional constraints, scan ports free"
    shift "shift constraints, scan_en held 1"
} $mode]
set workload [dict get {
    func  "the full-load workload"
    shift "random bits shifting through every chain"
} $mode]
set header "/*
 * $library_name.lib : timing model of msr, $view corner, $mode mode
 * Generated by make views (flow/views.tcl) from build/msr/6_final.odb.
 * Do not edit.
 * Cells  $cell_corner
 * SRAM   $sram_corner$sram_note
 * Wires  the kit's one nominal extraction model, $wires
 * Modes  $modes
 * Power  leakage of every cell and macro in pW, and on clk and pclk the
 *        energy of that clock's domain per cycle in pJ (1 V x 1 pF),
 *        simulated on the final netlist with $workload
 * Arcs   from the netlist: [join $arc_notes {, }]
 */
"
rewrite $library $header$text
