set resume 2_floorplan
source flow/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails join TopMetal1 by full via stacks. Metal5 straps over the rows
# would block those stacks for some 10 um on either side, so Metal5 is kept
# for the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Strap centres fall on the TopMetal1 tracks (2.28 um apart), so the pitch is
# 27 tracks and the pair of straps stands two tracks apart.
add_pdn_stripe -grid core -layer TopMetal1 -width 2.40 -spacing 2.16 -pitch 61.56 -offset 12.80
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# MACRO GRID
# The SRAM supply pins are upright Metal4 bars, some only along the pin edge,
# so the Metal5 pitch over a macro must stay under the height of that band.
define_pdn_grid -name sram -macro -cells [list $bank_master $buffer_master] -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -spacing 2.00 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/3_pdn.odb
