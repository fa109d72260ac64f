# Flat netlist of a synthesised level, named as the layout names its cells

# Reads the level's synthesised netlist (ECO_NETLIST) and writes it flat
# (ECO_FLAT), with hierarchical names joined by '/', for the functional
# patch to compare with a routed layout's netlist.
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(DESIGN_NAME)
write_verilog $::env(ECO_FLAT)
