# Power grid of the carrier partition

source [file join $::env(FLOW_DIR) open.tcl]

# Supply nets
# The SRAM array supply (VDDARRAY!) runs at the core voltage and joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on Metal1 and full-height straps on TopMetal1, which become the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset [expr {$top1_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Banks
# The SRAM supply pins run upright on Metal4. Metal5 straps over each bank cross and join them
# and reach up to TopMetal1. Metal5 stays free for signals over the band.
define_pdn_grid -name banks -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

write_db $::env(STAGE_OUTPUT)
