# ----------------------------------------------------------------------------
# msr_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------
set clk_period 9.71
set scan_mode  0

source [file join [file dirname [info script]] msr_common.tcl]

# scan_in reaches only the flops' SCD pins, which scan_en = 0 deselects in
# this mode. The Liberty keeps the SCD setup check whatever SCE is, so the
# 18 ns scan budget would be timed against the 9.71 ns core period. The scan
# inputs are held here instead, and shift mode times them.
set_case_analysis 0 [get_ports {scan_in[*]}]
