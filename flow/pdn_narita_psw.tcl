# Top power grid: TopMetal2 straps from the west to the east edge, over the band and the slices
source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

# Supply nets
# VDDARRAY! of every SRAM joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Band grid
# The TopMetal2 straps run the whole width and end on the west and east edges, where the top is
# fed. In the band, TopMetal1 straps carry the rails up to them.
define_pdn_grid -name band -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid band -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid band -layer TopMetal1 -width 2.20 -pitch 45.60 -offset 11.40
add_pdn_stripe -grid band -layer TopMetal2 -width 4.00 -pitch 40.00 -offset 10.00 -extend_to_boundary
add_pdn_connect -grid band -layers {Metal1 TopMetal1}
add_pdn_connect -grid band -layers {TopMetal1 TopMetal2}

# SRAM grid
define_pdn_grid -macro -name sram -cells $macros -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 12.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Slices
# Each slice brings its supply on TopMetal1 straps, which the band's TopMetal2 straps cross.
define_pdn_grid -macro -name slices -cells $blocks -voltage_domains CORE
add_pdn_connect -grid slices -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

report_stage 4_pdn
save_stage 4_pdn
