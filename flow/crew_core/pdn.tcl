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
# Metal5 runs east to west like the rails and cannot feed them, so the rails
# rise by stacked vias straight to TopMetal1 straps, which leaves Metal2 to
# Metal5 to the signals. The TopMetal1 straps are the partition's supply
# pins, and the top continues them at the same pitch and place.
#
# The offset puts a VSS strap 24.96 um and a VDD strap 62.76 um from the
# partition's west edge, and one of each into the 56 um row channel between
# the instruction check bits and the checkpoint memory.
set strap_pitch 75.6
set strap_width 2.2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset 24.0 -spacing [expr {$strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4 over the whole macro. Metal5 straps
# across each macro join every pin to the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 30.24 -offset 7.56 \
  -spacing [expr {30.24 / 2 - 2.2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
