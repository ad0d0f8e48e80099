# ----------------------------------------------------------------------------
# msr_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------
set clk_period 40.0
set scan_mode  1

source [file join [file dirname [info script]] msr_common.tcl]
