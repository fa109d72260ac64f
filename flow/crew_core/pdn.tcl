# Partition power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows
# The Metal5 straps are the partition's supply pins, which the top reaches
# from TopMetal1. Metal4 straps join them to the rails between the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 60.48 -offset 30.24
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 50.4 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# SRAMs
# Their supply pins run upright on Metal4 over the whole macro, so every
# Metal5 strap that crosses one joins it.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}
