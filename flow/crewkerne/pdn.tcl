# Top-level power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rows
# TopMetal1 straps run over the whole block, partitions included, and are the
# block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# partitions
# Each partition's Metal5 straps are its supply pins, and every TopMetal1
# strap that crosses one joins it.
define_pdn_grid -name partitions -macro -cells {crew_core} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}
