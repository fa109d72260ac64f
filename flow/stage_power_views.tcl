# Netlist and parasitics of a saved stage

# Write the stage's netlist and the placement's estimate of its wires, so
# that the power check can price a layout before it is routed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $::env(STAGE_VIEWS)/$::env(STAGE).spef
write_verilog $::env(STAGE_VIEWS)/$::env(STAGE).v
puts "stage views: $::env(STAGE) written to $::env(STAGE_VIEWS)"
