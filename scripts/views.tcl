# ----------------------------------------------------------------------------
# views.tcl : corners, final layout and parasitics for own checks
# ----------------------------------------------------------------------------
set build    [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set design   $build/msr
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     RM_IHPSG13_1P_1024x64_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$design/6_final.odb"}]

# ============================================================================
# Corners
# ============================================================================
# name                standard cells       SRAM view
set corners {
    slow_1p08V_125C   slow_1p08V_125C      slow_1p08V_125C
    typ_1p20V_25C     typ_1p20V_25C        typ_1p20V_25C
    fast_1p32V_m40C   fast_1p32V_m40C      fast_1p32V_m55C
}
set modes {func shift}

# ============================================================================
# Procedures
# ============================================================================
proc fail {name message} {
    puts "FAIL  $name: $message"
    exit 1
}

proc need {name args} {
    foreach file $args {
        if {![file isfile $file]} {
            fail $name "missing input $file"
        }
    }
}

# Parasitics of a corner: the sign-off run's extraction where it exists,
# else one extraction of our own with the platform's rules for all corners.
proc parasitics {name corner} {
    global build design final_db platform
    set signoff_spef $build/signoff/msr/parasitics/$corner.spef
    if {[file isfile $signoff_spef] && [file mtime $signoff_spef] >= [file mtime $final_db]} {
        return $signoff_spef
    }
    set own_spef $build/own/parasitics/msr.spef
    if {![file isfile $own_spef] || [file mtime $own_spef] < [file mtime $final_db]} {
        file mkdir [file dirname $own_spef]
        set script $build/own/parasitics/extract.tcl
        set handle [open $script w]
        puts $handle "read_lef $platform/lef/sg13g2_tech.lef"
        puts $handle "read_lef $platform/lef/sg13g2_stdcell.lef"
        puts $handle "read_lef $::sram_dir/lef/$::sram.lef"
        puts $handle "read_db $final_db"
        puts $handle "define_process_corner -ext_model_index 0 X"
        puts $handle "extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules"
        puts $handle "write_spef $own_spef.part"
        close $handle
        if {[catch {exec openroad -no_init -no_splash -exit $script >& $build/own/parasitics/extract.log}] ||
            ![file isfile $own_spef.part]} {
            fail $name "extraction failed, see $build/own/parasitics/extract.log"
        }
        file rename -force $own_spef.part $own_spef
    }
    return $own_spef
}

# One corner and mode of the final layout, clocks propagated.
proc load_final {name corner mode spef} {
    global platform sram sram_dir final_db corners
    set views [dict create {*}[concat {*}[lmap {key cells macro} $corners {list $key [list $cells $macro]}]]]
    lassign [dict get $views $corner] cell_view macro_view
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram.lef
    read_liberty $platform/lib/sg13g2_stdcell_$cell_view.lib
    read_liberty $sram_dir/lib/${sram}_$macro_view.lib
    read_db $final_db

    # A flat layout's SPEF may name its hierarchy divider differently.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /

    # Every net with a load must have parasitics. Drivers of dangling nets
    # are listed too, and pass.
    tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
    set bare 0
    foreach line [split $annotation "\n"] {
        set pin [get_pins -quiet [string trim $line]]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            incr bare
        }
    }
    if {$bare} {
        fail $name "$bare loaded nets have no parasitics in $spef"
    }

    set ::clock_tree_built 1
    read_sdc constraints/msr_$mode.sdc
    set_propagated_clock [all_clocks]
}

# Runs this script once for each corner (and mode) in a fresh session, and
# returns the lines that begin with the key.
proc each_session {name key sessions} {
    global build
    set lines {}
    file mkdir $build/own/sessions
    foreach {corner mode} $sessions {
        set log $build/own/sessions/$name.$corner.$mode.log
        set ::env(OWN_CORNER) $corner
        set ::env(OWN_MODE) $mode
        set ::env(OWN_SPEF) [parasitics $name $corner]
        if {[catch {exec openroad -no_init -no_splash -exit [info script] >& $log}]} {
            fail $name "$corner $mode did not finish, see $log"
        }
        set found 0
        foreach line [split [exec cat $log] "\n"] {
            if {[string match "$key *" $line]} {
                lappend lines $line
                set found 1
            }
        }
        if {!$found} {
            fail $name "$corner $mode gave no result, see $log"
        }
    }
    return $lines
}
