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

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $sram_dir/lib/${sram}_[dict get $sram_corners $view].lib

read_db $design/6_final.odb

set ::clock_tree_built 1

# ============================================================================
# Abstract, netlist and functional constraints
# ============================================================================
# The netlist leaves out fill, which has no logic and only rail pins.
if {$view eq "layout"} {
    write_abstract_lef $views/msr.lef
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $views/msr.v
    read_sdc constraints/msr_func.sdc
    write_sdc -no_timestamp $views/msr_func.sdc
    exit
}

# ============================================================================
# Shift constraints
# ============================================================================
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

write_timing_model -library_name msr_$cell_corner -cell_name msr $views/msr_$cell_corner.lib
