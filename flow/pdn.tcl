# ----------------------------------------------------------------------------
# pdn.tcl : power grid with macro straps
# ----------------------------------------------------------------------------
source flow/load.tcl

read_db $design/2_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
# Metal1 rails under TopMetal1 straps. The straps run to the die edge and are
# the block's supply pins. TopMetal2 belongs to the chip. Metal5 is left to
# signals over the band, because it runs the same way as the rails and
# pdngen could not join straps there to them (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ============================================================================
# Macro grid
# ============================================================================
# The macros' supply pins (VDD!, VDDARRAY!, VSS!) run upright on Metal4 and
# the core grid never reaches them, so Metal5 stripes cross every macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.20 -pitch 20.16 -offset 10.08
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ============================================================================
# Checks
# ============================================================================
# Every supply pin of every instance is on a supply net.
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            utl::warn FLW 10 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr floating
        }
    }
}
if {$floating} {
    utl::error FLW 11 "$floating supply pins are on no supply net"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $design/3_pdn.odb
