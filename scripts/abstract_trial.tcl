# ----------------------------------------------------------------------------
# abstract_trial.tcl : hand-off views routed and timed in a top
# ----------------------------------------------------------------------------
set name     abstract_trial
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set trial    $build/abstract_trial
set views    [expr {[info exists ::env(ABSTRACT_VIEWS)] ? $::env(ABSTRACT_VIEWS) : "views"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads  [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set corners  {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# ============================================================================
# Untimed block pins
# ============================================================================
# The pins that the block leaves untimed on purpose, by bus or pin name. Any
# other signal pin must be timed in every mode, and a listed pin must stay
# untimed in its modes.
# pin         modes          reason
set untimed {
    pprot     {func shift}   "APB4 protection, read by no cell"
    rst_n     {func shift}   "sampled by the block's two-flop reset synchronizer"
    presetn   {func shift}   "sampled by the block's two-flop reset synchronizer"
    scan_en   {func shift}   "held by the mode, 0 in func and 1 in shift"
    in_valid  shift          "pixel input, budgeted in func only"
    in_frame  shift          "pixel input, budgeted in func only"
    in_line   shift          "pixel input, budgeted in func only"
    in_phase  shift          "pixel input, budgeted in func only"
    in_data   shift          "pixel input, budgeted in func only"
    out_valid shift          "output stream, budgeted in func only"
    out_frame shift          "output stream, budgeted in func only"
    out_data  shift          "output stream, budgeted in func only"
    bist_men  shift          "BIST request, taken at flop D pins that scan_en deselects"
    bist_wen  shift          "BIST request, taken at flop D pins that scan_en deselects"
    bist_ren  shift          "BIST request, taken at flop D pins that scan_en deselects"
    bist_addr shift          "BIST request, taken at flop D pins that scan_en deselects"
    bist_din  shift          "BIST request, taken at flop D pins that scan_en deselects"
    bist_bm   shift          "BIST request, taken at flop D pins that scan_en deselects"
    scan_in   func           "scan chains, held by scan_en = 0 in func and timed in shift"
    scan_out  func           "scan chains, held by scan_en = 0 in func and timed in shift"
}

# ============================================================================
# Chip constraints
# ============================================================================
# Clock periods in ns by mode, from the integration notes, section 3
set periods {
    func  {clk 9.71 pclk 40.0}
    shift {clk 40.0 pclk 40.0}
}

# Mean clock arrival at the block's port registers in ns, from the
# integration notes, section 3. The chip clocks its own port registers at
# that arrival, and the budgets count from it.
# corner             clock arrivals
set arrivals {
    slow_1p08V_125C  {clk 2.270 pclk 1.638}
    typ_1p20V_25C    {clk 1.431 pclk 1.018}
    fast_1p32V_m40C  {clk 0.954 pclk 0.668}
}

# Port budgets in ns and loads in pF, from the integration notes, section 4.
# Every minimum delay is 0 ns.
# group      modes         clock  input  output  load   ports
set budgets {
    pixel_in  func          clk    3.9    -       -      {in_valid in_frame in_line in_phase[*] in_data[*]}
    pixel_out func          clk    -      4.9     0.050  {out_valid out_frame out_data[*]}
    apb       {func shift}  pclk   18.0   18.0    0.020  {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*] prdata[*] pready pslverr}
    bist      {func shift}  pclk   18.0   18.0    0.020  {bist_en bist_men[*] bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*] bist_sel[*] bist_dout[*]}
    scan_clk  shift         clk    18.0   18.0    0.020  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                                          scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_pclk shift         pclk   18.0   18.0    0.020  {scan_in[7] scan_out[7]}
}

# ============================================================================
# Procedures
# ============================================================================
proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# Session results go to the log as lines that begin with TRIAL.
proc note {text} {
    puts "TRIAL INFO $text"
}

proc flaw {text} {
    puts "TRIAL FAIL $text"
}

proc bus_name {pin} {
    regsub {\[[0-9]+\]$} $pin {} base
    return $base
}

proc is_untimed {pin mode} {
    foreach {listed modes reason} $::untimed {
        if {$listed eq [bus_name $pin] && $mode in $modes} {
            return 1
        }
    }
    return 0
}

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

# Boxes that touch or overlap, and boxes that share area
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc cross {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inside {inner outer} {
    lassign $inner ix0 iy0 ix1 iy1
    lassign $outer ox0 oy0 ox1 oy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc shifted {box dx dy} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
}

# ============================================================================
# Layout session
# ============================================================================
if {[info exists ::env(TRIAL_SESSION)] && $::env(TRIAL_SESSION) eq "layout"} {
    set_thread_count $threads
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $views/msr.lef

    set db     [ord::get_db]
    set master [$db findMaster msr]
    if {$master eq "NULL"} {
        flaw "no macro msr in $views/msr.lef"
        puts "TRIAL DONE"
        exit
    }
    set block_width  [$master getWidth]
    set block_height [$master getHeight]

    # ------------------------------------------------------------------------
    # Top netlist from the abstract's pin list
    # ------------------------------------------------------------------------
    set ports [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$mterm getName]
        set index [expr {[regexp {\[([0-9]+)\]$} $pin -> bit] ? $bit : ""}]
        dict lappend ports [bus_name $pin] [list $index [string tolower [$mterm getIoType]]]
    }
    set declarations {}
    set connections  {}
    foreach base [lsort [dict keys $ports]] {
        set bits [dict get $ports $base]
        set direction [lindex $bits 0 1]
        if {[llength [lsort -unique [lmap bit $bits {lindex $bit 1}]]] != 1 || $direction ni {input output}} {
            flaw "pin $base has direction [lsort -unique [lmap bit $bits {lindex $bit 1}]] in the abstract"
            continue
        }
        set indices [lmap bit $bits {lindex $bit 0}]
        set expected {}
        for {set bit 0} {$bit < [llength $indices]} {incr bit} {
            lappend expected $bit
        }
        if {$indices eq {{}}} {
            lappend declarations "  $direction $base;"
        } elseif {[lsort -integer $indices] ne $expected} {
            flaw "bus $base has bits $indices in the abstract, not 0 to [expr {[llength $indices] - 1}]"
            continue
        } else {
            lappend declarations "  $direction \[[expr {[llength $indices] - 1}]:0\] $base;"
        }
        lappend connections "    .$base\($base\)"
    }
    file mkdir $trial
    set handle [open $trial/msr_top.v w]
    puts $handle "module msr_top ([join [lsort [dict keys $ports]] {, }]);"
    puts $handle [join $declarations "\n"]
    puts $handle "  msr u_msr (\n[join $connections ",\n"]\n  );"
    puts $handle "endmodule"
    close $handle

    read_verilog $trial/msr_top.v
    link_design msr_top
    set block [ord::get_db_block]
    set inst  [$block findInst u_msr]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$block findBTerm $pin_name] eq "NULL" || [[$block findBTerm $pin_name] getNet] ne $net} {
            flaw "block pin $pin_name is not joined to a top port of its name"
        }
    }

    # ------------------------------------------------------------------------
    # Floorplan
    # ------------------------------------------------------------------------
    # The block sits on the site grid with about 300 um of margin each side.
    set margin [ord::microns_to_dbu 302.40]
    set die_width  [expr {$block_width + 2 * $margin}]
    set die_height [expr {$block_height + 2 * $margin}]
    set die [list 0 0 [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
    initialize_floorplan -site CoreSite -die_area $die -core_area $die
    source $platform/make_tracks.tcl

    $inst setOrient R0
    $inst setLocation $margin $margin
    $inst setPlacementStatus FIRM

    # ------------------------------------------------------------------------
    # Top ports facing the block's pins
    # ------------------------------------------------------------------------
    set block_pins [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$mterm getName]
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                lappend shapes [list [$layer getName] [shifted [box_list $geometry] $margin $margin]]
            }
        }
        if {[llength $shapes] != 1} {
            flaw "pin $pin has [llength $shapes] shapes in the abstract"
            continue
        }
        dict set block_pins $pin [lindex $shapes 0]
        lassign [lindex $shapes 0] layer box
        lassign [box_list [$mterm getBBox]] x0 y0 x1 y1
        set centre_x [expr {($x0 + $x1) / 2 + $margin}]
        set centre_y [expr {($y0 + $y1) / 2 + $margin}]
        if {$y1 == $block_height} {
            set location [list $centre_x $die_height]
        } elseif {$y0 == 0} {
            set location [list $centre_x 0]
        } elseif {$x0 == 0} {
            set location [list 0 $centre_y]
        } elseif {$x1 == $block_width} {
            set location [list $die_width $centre_y]
        } else {
            flaw "pin $pin is not at the block's edge"
            continue
        }
        place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
            -pin_size [list [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]] \
            -location [lmap value $location {ord::dbu_to_microns $value}]
    }
    note "[dict size $block_pins] signal pins, block at [ord::dbu_to_microns $margin] um in a [lindex $die 2] x [lindex $die 3] um die"

    # pins off the kit's tracks, for the record
    set off_track 0
    dict for {pin shape} $block_pins {
        lassign $shape layer_name box
        set layer [[$db getTech] findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        lassign $box x0 y0 x1 y1
        if {[$layer getDirection] eq "VERTICAL"} {
            set tracks [$grid getGridX]
            set centre [expr {($x0 + $x1) / 2}]
        } else {
            set tracks [$grid getGridY]
            set centre [expr {($y0 + $y1) / 2}]
        }
        if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
            incr off_track
        }
    }
    note "$off_track of [dict size $block_pins] signal pins have no track of the kit's grid through their centre"

    # ------------------------------------------------------------------------
    # Pins clear of the obstructions
    # ------------------------------------------------------------------------
    # The router exempts a pin from its own block's obstructions and reaches
    # a covered pin without a marker, so the abstract is held to its cover
    # rule here: nothing within a pin's minimum spacing on its layer, and
    # nothing on TopMetal2.
    set covered {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [$geometry getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
                set space [$layer getSpacing]
                lassign [box_list $geometry] x0 y0 x1 y1
                set clearance [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
                foreach obstruction [$master getObstructions] {
                    if {[$obstruction getTechLayer] eq $layer && [cross [box_list $obstruction] $clearance]} {
                        lappend covered "[$mterm getName] on [$layer getName] at [microns $x0] [microns $y0] um, obstruction within spacing"
                        break
                    }
                }
            }
        }
    }
    set topmetal2 [[$db getTech] findLayer TopMetal2]
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $topmetal2} {
            lappend covered "TopMetal2 obstruction at [microns [$obstruction xMin]] [microns [$obstruction yMin]] um"
        }
    }
    foreach pin [lrange $covered 0 9] {
        note "abstract: $pin"
    }
    if {[llength $covered]} {
        flaw "abstract: cover rule broken ([llength $covered]), first: [lindex $covered 0]"
    }

    # ------------------------------------------------------------------------
    # Supply grid over the block
    # ------------------------------------------------------------------------
    # TopMetal2 straps of the kit's width and pitch run east to west over the
    # whole die, and the block's grid drops TopVia2 wherever they cross its
    # TopMetal1 supply pins.
    add_global_connection -net VDD -inst_pattern u_msr -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern u_msr -pin_pattern {^VSS$} -ground
    global_connect
    set_voltage_domain -name CORE -power VDD -ground VSS
    define_pdn_grid -name chip -voltage_domains CORE
    add_pdn_stripe -grid chip -layer TopMetal2 -width 2.20 -pitch 75.60 -offset 13.60
    define_pdn_grid -name block -macro -instances u_msr -voltage_domains CORE -grid_over_boundary
    add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
    file delete -force $trial/failed_vias.rpt
    pdngen -failed_via_report $trial/failed_vias.rpt

    # ------------------------------------------------------------------------
    # Supply pins fed from above
    # ------------------------------------------------------------------------
    # Shapes of one net that overlap form one strap. The abstract draws each
    # strap as its full length and two 1.64 um stubs at the block's edges,
    # which are too short to hold a TopVia2 with its enclosure, so a shape
    # counts as fed when its strap has cuts.
    set tech      [$db getTech]
    set topmetal1 [$tech findLayer TopMetal1]
    set topvia2   [$tech findLayer TopVia2]
    set cuts [dict create]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            flaw "no supply net $net_name in the top"
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set origin_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set origin_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set enclosure {}
                set cut {}
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] eq $topvia2} {
                        lappend cut [shifted [box_list $box] $origin_x $origin_y]
                    } elseif {[$box getTechLayer] eq $topmetal1} {
                        set enclosure [shifted [box_list $box] $origin_x $origin_y]
                    }
                }
                foreach box $cut {
                    dict lappend cuts $net_name [list $box $enclosure]
                }
            }
        }
    }

    set obstructions {}
    foreach obstruction [$master getObstructions] {
        if {[$obstruction getTechLayer] eq $topmetal1} {
            lappend obstructions [shifted [box_list $obstruction] $margin $margin]
        }
    }

    set supply_markers {}
    set shape_count 0
    set strap_count 0
    foreach net_name {VDD VSS} {
        set mterm [$master findMTerm $net_name]
        if {$mterm eq "NULL"} {
            flaw "no supply pin $net_name in the abstract"
            continue
        }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[$geometry getTechLayer] eq $topmetal1} {
                    lappend shapes [shifted [box_list $geometry] $margin $margin]
                }
            }
        }
        incr shape_count [llength $shapes]

        # straps: overlapping shapes joined into their bounding box
        set straps {}
        foreach shape $shapes {
            lassign $shape x0 y0 x1 y1
            set apart {}
            foreach strap $straps {
                if {[cross $shape $strap]} {
                    lassign $strap a0 b0 a1 b1
                    set x0 [expr {min($x0, $a0)}]
                    set y0 [expr {min($y0, $b0)}]
                    set x1 [expr {max($x1, $a1)}]
                    set y1 [expr {max($y1, $b1)}]
                } else {
                    lappend apart $strap
                }
            }
            set straps [linsert $apart end [list $x0 $y0 $x1 $y1]]
        }
        incr strap_count [llength $straps]

        set own_cuts   [expr {[dict exists $cuts $net_name] ? [dict get $cuts $net_name] : {}}]
        set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
        set other_cuts [expr {[dict exists $cuts $other_name] ? [dict get $cuts $other_name] : {}}]
        foreach strap $straps {
            set fed 0
            foreach item $own_cuts {
                lassign $item cut enclosure
                if {[inside $cut $strap] && [inside $enclosure $strap]} {
                    incr fed
                }
            }
            if {!$fed} {
                lappend supply_markers "$net_name strap at x [microns [lindex $strap 0]] um has no TopVia2 cut"
            }
            foreach item $other_cuts {
                if {[cross [lindex $item 0] $strap]} {
                    lappend supply_markers "$other_name TopVia2 at [microns [lindex $item 0 0]] [microns [lindex $item 0 1]] um lands on a $net_name strap"
                }
            }
        }
        foreach shape $shapes {
            set in_strap 0
            foreach strap $straps {
                if {[inside $shape $strap]} {
                    set in_strap 1
                }
            }
            if {!$in_strap} {
                lappend supply_markers "$net_name shape at [microns [lindex $shape 0]] [microns [lindex $shape 1]] um belongs to no strap"
            }
        }
    }

    # A cut whose TopMetal1 enclosure reaches into the block's obstruction
    # would short to the block's own metal there.
    set cut_count 0
    dict for {net_name items} $cuts {
        foreach item $items {
            lassign $item cut enclosure
            incr cut_count
            foreach obstruction $obstructions {
                if {[llength $enclosure] && [cross $enclosure $obstruction]} {
                    lappend supply_markers "$net_name TopVia2 at [microns [lindex $cut 0]] [microns [lindex $cut 1]] um reaches into a TopMetal1 obstruction"
                    break
                }
            }
        }
    }

    if {[file exists $trial/failed_vias.rpt] && [string trim [read_text $trial/failed_vias.rpt]] ne ""} {
        set failed [llength [regexp -all -inline -line {^violation type:.*$} [read_text $trial/failed_vias.rpt]]]
        lappend supply_markers "pdngen left $failed failed vias ($trial/failed_vias.rpt)"
    }
    note "supply: $shape_count TopMetal1 pin shapes in $strap_count straps, $cut_count TopVia2 cuts"
    if {!$strap_count || !$cut_count} {
        flaw "supply: no TopMetal1 straps or no TopVia2 cuts"
    }
    foreach marker [lrange $supply_markers 0 9] {
        note "supply marker: $marker"
    }
    if {[llength $supply_markers]} {
        flaw "supply: [llength $supply_markers] markers, first: [lindex $supply_markers 0]"
    }

    # ------------------------------------------------------------------------
    # Routing
    # ------------------------------------------------------------------------
    set ::env(MIN_ROUTING_LAYER) Metal2
    set ::env(MAX_ROUTING_LAYER) Metal5
    source $platform/fastroute.tcl
    global_route -verbose
    file delete -force $trial/route_drc.rpt
    detailed_route -output_drc $trial/route_drc.rpt -verbose 1
    write_db $trial/msr_top.odb

    # ------------------------------------------------------------------------
    # Router markers, by place
    # ------------------------------------------------------------------------
    if {![file exists $trial/route_drc.rpt]} {
        flaw "routing: the router wrote no marker report"
    } else {
        set report [read_text $trial/route_drc.rpt]
        set types  [regexp -all -inline -line {^\s*violation type:\s*(.*)$} $report]
        set boxes  [regexp -all -inline -line {^\s*bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $report]
        if {[llength $types] / 2 != [llength $boxes] / 6} {
            flaw "routing: marker report not understood, [expr {[llength $types] / 2}] types and [expr {[llength $boxes] / 6}] boxes"
        }
        # A marker within 1 um of a block pin is counted at that pin.
        set reach [ord::microns_to_dbu 1.0]
        set at_pins 0
        set elsewhere 0
        foreach {type kind} $types {line x0 y0 x1 y1 layer} $boxes {
            set box [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
            set pin ""
            dict for {candidate shape} $block_pins {
                lassign $shape pin_layer pin_box
                lassign $pin_box px0 py0 px1 py1
                if {[overlap $box [list [expr {$px0 - $reach}] [expr {$py0 - $reach}] [expr {$px1 + $reach}] [expr {$py1 + $reach}]]]} {
                    set pin $candidate
                    break
                }
            }
            if {$pin ne ""} {
                incr at_pins
                note "routing marker: [string trim $kind] on $layer at ($x0, $y0) at block pin $pin"
            } else {
                incr elsewhere
                note "routing marker: [string trim $kind] on $layer at ($x0, $y0) away from the block's pins"
            }
        }
        if {$at_pins + $elsewhere} {
            flaw "routing: [expr {$at_pins + $elsewhere}] router markers, $at_pins at block pins and $elsewhere elsewhere"
        }
    }

    # ------------------------------------------------------------------------
    # Every net joins its top port to its block pin
    # ------------------------------------------------------------------------
    # The routed wire of each net is taken apart into boxes per layer, a via
    # counting on both its layers, and the boxes touching the top port must
    # reach the block pin.
    set open_nets {}
    set signal_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        incr signal_nets
        set net_name [$net getName]
        set bterms [$net getBTerms]
        set iterms [$net getITerms]
        if {[llength $bterms] != 1 || [llength $iterms] != 1} {
            lappend open_nets "$net_name ([llength $bterms] ports, [llength $iterms] block pins)"
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend open_nets "$net_name (no wire)"
            continue
        }
        set pieces {}
        set path_iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $path_iterator begin $wire
        while {[$path_iterator getNextPath $path]} {
            while {[$path_iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend pieces [list [[$via getBottomLayer] getName] $box] [list [[$via getTopLayer] getName] $box]
                } else {
                    lappend pieces [list [[$shape getTechLayer] getName] $box]
                }
            }
        }

        set port_box {}
        foreach bpin [[lindex $bterms 0] getBPins] {
            foreach box [$bpin getBoxes] {
                set port_box [list [[$box getTechLayer] getName] [box_list $box]]
            }
        }
        set pin_name [[[lindex $iterms 0] getMTerm] getName]
        if {![dict exists $block_pins $pin_name]} {
            lappend open_nets "$net_name (no single shape for u_msr/$pin_name)"
            continue
        }
        set reached [list $port_box]
        set left $pieces
        set grown 1
        while {$grown} {
            set grown 0
            set still {}
            foreach piece $left {
                set touching 0
                foreach known $reached {
                    if {[lindex $known 0] eq [lindex $piece 0] && [overlap [lindex $known 1] [lindex $piece 1]]} {
                        set touching 1
                        break
                    }
                }
                if {$touching} {
                    lappend reached $piece
                    set grown 1
                } else {
                    lappend still $piece
                }
            }
            set left $still
        }
        lassign [dict get $block_pins $pin_name] pin_layer pin_box
        set joined 0
        foreach known [lrange $reached 1 end] {
            if {[lindex $known 0] eq $pin_layer && [overlap [lindex $known 1] $pin_box]} {
                set joined 1
            }
        }
        if {!$joined} {
            lappend open_nets "$net_name (wire does not reach u_msr/$pin_name)"
        }
    }
    note "routing: $signal_nets signal nets checked for opens"
    if {[llength $open_nets]} {
        flaw "routing: [llength $open_nets] nets open, first: [lindex $open_nets 0]"
    }
    puts "TRIAL DONE"
    exit
}

# ============================================================================
# Timing session of one mode and corner
# ============================================================================
if {[info exists ::env(TRIAL_SESSION)] && $::env(TRIAL_SESSION) eq "timing"} {
    set mode   $::env(TRIAL_MODE)
    set corner $::env(TRIAL_CORNER)
    set model  $::env(TRIAL_MODEL)

    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $views/msr.lef
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    read_liberty $model
    read_verilog $trial/msr_top.v
    link_design msr_top

    # ------------------------------------------------------------------------
    # Model against the abstract
    # ------------------------------------------------------------------------
    if {[llength [get_lib_cells -quiet */msr]] != 1} {
        flaw "$mode $corner: $model does not define msr once"
        puts "TRIAL DONE"
        exit
    }
    set names {}
    foreach lib_pin [get_lib_pins */msr/*] {
        if {[get_property $lib_pin direction] in {input output}} {
            lappend names [get_property $lib_pin name]
        }
    }
    # bus ports come with their bits, and only the bits are kept
    set buses {}
    foreach pin_name $names {
        if {[bus_name $pin_name] ne $pin_name} {
            lappend buses [bus_name $pin_name]
        }
    }
    set model_pins {}
    foreach pin_name $names {
        if {$pin_name ni $buses} {
            lappend model_pins $pin_name
        }
    }
    set block_pins [lsort [lmap port [get_ports *] {get_full_name $port}]]
    foreach pin_name $model_pins {
        if {$pin_name ni $block_pins} {
            flaw "$mode $corner: model pin $pin_name is not in the abstract"
        }
    }
    foreach pin_name $block_pins {
        if {$pin_name ni $model_pins} {
            flaw "$mode $corner: abstract pin $pin_name is not in the model"
        }
    }

    # ------------------------------------------------------------------------
    # Clocks
    # ------------------------------------------------------------------------
    # The chip drives each clock from an sg13g2_buf_8 through its own tree,
    # so the clocks are propagated and the model's insertion delay counts.
    # The two clocks are asynchronous, and the block synchronizes every
    # crossing.
    set period [dict get $periods $mode]
    create_clock -name clk  -period [dict get $period clk]  [get_ports clk]
    create_clock -name pclk -period [dict get $period pclk] [get_ports pclk]
    set_propagated_clock [all_clocks]
    set_clock_groups -asynchronous -group clk -group pclk
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]

    # ------------------------------------------------------------------------
    # Mode
    # ------------------------------------------------------------------------
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

    # ------------------------------------------------------------------------
    # Port budgets
    # ------------------------------------------------------------------------
    set arrival [dict get $arrivals $corner]
    set groups [dict create]
    foreach {group modes clock input output load patterns} $budgets {
        set inputs  [get_ports -quiet $patterns -filter "direction == input"]
        set outputs [get_ports -quiet $patterns -filter "direction == output"]
        foreach port [concat $inputs $outputs] {
            dict set groups [get_full_name $port] $group
        }
        if {$mode ni $modes} continue
        set edge [dict get $arrival $clock]
        if {[llength $inputs]} {
            set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
            set_input_delay -clock $clock -max [expr {$edge + $input}] $inputs
            set_input_delay -clock $clock -min $edge $inputs
        }
        if {[llength $outputs]} {
            set_load $load $outputs
            set_output_delay -clock $clock -max [expr {$output - $edge}] $outputs
            set_output_delay -clock $clock -min [expr {-$edge}] $outputs
        }
    }

    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en rst_n presetn}]

    # ------------------------------------------------------------------------
    # Pins with no arc in the model
    # ------------------------------------------------------------------------
    set clock_pins {clk pclk}
    set no_arc {}
    foreach pin_name $block_pins {
        if {$pin_name in $clock_pins} continue
        set pin [get_pins u_msr/$pin_name]
        set arcs 0
        foreach edge [concat [get_timing_edges -from $pin] [get_timing_edges -to $pin]] {
            if {[$edge role] ne "wire"} {
                incr arcs
            }
        }
        if {!$arcs} {
            lappend no_arc $pin_name
        }
    }

    # ------------------------------------------------------------------------
    # Pins timed from the ports
    # ------------------------------------------------------------------------
    # A pin is timed when a constrained setup path starts at its input port
    # or ends at its output port.
    set slacks [dict create]
    set untimed_pins {}
    foreach pin_name $block_pins {
        if {$pin_name in $clock_pins} continue
        set port [get_ports $pin_name]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        # Each search frees the paths of the one before, so the slack is
        # read at once. An unconstrained path comes back with infinite slack.
        set pair {}
        foreach delay {max min} {
            set slack INF
            foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
                set value [get_property $path slack]
                if {[string is double -strict $value] && abs($value) < 1e6} {
                    set slack $value
                }
            }
            lappend pair $slack
        }
        if {[lindex $pair 0] eq "INF"} {
            lappend untimed_pins $pin_name
            continue
        }
        dict set slacks $pin_name $pair
    }

    # ------------------------------------------------------------------------
    # Unconstrained endpoints
    # ------------------------------------------------------------------------
    tee -variable setup_check {check_setup -verbose -unconstrained_endpoints}
    set endpoints {}
    set stated 0
    set reading 0
    foreach line [split $setup_check "\n"] {
        if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.} $line -> stated]} {
            set reading 1
        } elseif {$reading && [regexp {^\s+(\S+)$} $line -> endpoint]} {
            regsub {^u_msr/} $endpoint {} endpoint
            lappend endpoints $endpoint
        } elseif {[string trim $line] ne ""} {
            set reading 0
        }
    }
    if {$stated != [llength $endpoints]} {
        flaw "$mode $corner: check_setup states $stated unconstrained endpoints and lists [llength $endpoints]"
    }

    # ------------------------------------------------------------------------
    # Against the list
    # ------------------------------------------------------------------------
    set unlisted {}
    foreach pin_name [lsort -unique [concat $no_arc $untimed_pins $endpoints]] {
        if {![is_untimed $pin_name $mode]} {
            lappend unlisted $pin_name
        }
    }
    set stale {}
    foreach pin_name [dict keys $slacks] {
        if {[is_untimed $pin_name $mode]} {
            lappend stale $pin_name
        }
    }
    note "$mode $corner: [dict size $slacks] pins timed, [llength $untimed_pins] untimed, [llength $no_arc] without arcs ([join $no_arc { }]), $stated unconstrained endpoints"
    if {[llength $unlisted]} {
        flaw "$mode $corner: [llength $unlisted] unlisted pins untimed: [join [lrange $unlisted 0 9] { }]"
    }
    if {[llength $stale]} {
        flaw "$mode $corner: [llength $stale] listed pins are timed: [join [lrange $stale 0 9] { }]"
    }

    # ------------------------------------------------------------------------
    # Boundary slack by interface
    # ------------------------------------------------------------------------
    set worst [dict create]
    set overall {}
    dict for {pin_name pair} $slacks {
        set group [expr {[dict exists $groups $pin_name] ? [dict get $groups $pin_name] : "other"}]
        lassign $pair setup hold
        foreach {kind slack} [list setup $setup hold $hold] {
            if {$slack eq "INF"} continue
            if {![dict exists $worst $group $kind] || $slack < [lindex [dict get $worst $group $kind] 0]} {
                dict set worst $group $kind [list $slack $pin_name]
            }
            if {![dict exists $overall $kind] || $slack < [lindex [dict get $overall $kind] 0]} {
                dict set overall $kind [list $slack $pin_name]
            }
        }
    }
    dict for {group kinds} $worst {
        set words {}
        foreach kind {setup hold} {
            if {[dict exists $kinds $kind]} {
                lassign [dict get $kinds $kind] slack pin_name
                lappend words [format "%s %.3f ns at %s" $kind $slack $pin_name]
            }
        }
        note "slack $mode $corner $group: [join $words {, }]"
    }
    set words {}
    dict for {kind item} $overall {
        lappend words [format "%s %.3f ns at %s" $kind {*}$item]
    }
    note "slack $mode $corner worst: [join $words {, }]"
    puts "TRIAL DONE"
    exit
}

# ============================================================================
# Sessions
# ============================================================================
# Each part runs in an OpenROAD session of its own and reports through the
# TRIAL lines of its log.
proc fail {message} {
    puts "FAIL  $::name: $message"
    exit 1
}

foreach file [list $views/msr.lef $platform/lef/sg13g2_tech.lef $platform/make_tracks.tcl $platform/fastroute.tcl] {
    if {![file isfile $file]} {
        fail "missing $file"
    }
}
file delete -force $trial
file mkdir $trial

set sessions [list layout {} {} {}]
foreach mode {func shift} {
    set prefix [expr {$mode eq "func" ? "msr_" : "msr_shift_"}]
    set found 0
    foreach corner $corners {
        set model $views/$prefix$corner.lib
        if {[file isfile $model]} {
            lappend sessions timing $mode $corner $model
            incr found
        } elseif {$mode eq "func"} {
            fail "missing $model"
        }
    }
    if {$mode eq "shift" && $found && $found != [llength $corners]} {
        fail "shift models for $found of [llength $corners] corners in $views"
    }
}

set failures {}
set start [clock seconds]
foreach {session mode corner model} $sessions {
    set label [string trim "$session $mode $corner"]
    set log $trial/[join $label _].log
    set ::env(TRIAL_SESSION) $session
    set ::env(TRIAL_MODE)    $mode
    set ::env(TRIAL_CORNER)  $corner
    set ::env(TRIAL_MODEL)   $model
    # A session that hangs is stopped, and counts as failed.
    set status [catch {exec timeout 1200 openroad -no_init -no_splash -threads $threads -exit [info script] >& $log}]
    set done 0
    foreach line [split [read_text $log] "\n"] {
        if {[regexp {^TRIAL INFO (.*)$} $line -> text]} {
            puts "  $text"
        } elseif {[regexp {^TRIAL FAIL (.*)$} $line -> text]} {
            puts "  FAILED $text"
            lappend failures $text
        } elseif {$line eq "TRIAL DONE"} {
            set done 1
        }
    }
    if {$status || !$done} {
        lappend failures "$label session did not finish, see $log"
    }
}
set shift_note [expr {[lsearch -exact $sessions shift] >= 0 ? "func and shift" : "func only, no shift models in $views"}]
if {[llength $failures] > 1} {
    fail "[lindex $failures 0] (and [expr {[llength $failures] - 1}] more)"
} elseif {[llength $failures]} {
    fail [lindex $failures 0]
}
puts "PASS  $name: every signal pin routed, every supply strap fed, timed in $shift_note at [llength $corners] corners ([expr {[clock seconds] - $start}] s)"
