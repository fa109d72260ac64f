# Partition power grid, two-core derivative

# Build release 1.3's partition grid. Where C2_GRID_STACK is narrow or
# staggered, the rails' stacks to the TopMetal1 straps keep Metal2 to Metal4
# at their minimum width, one cut a layer, instead of pads as wide as the
# strap: such a pad closes three Metal3 tracks at each rail that meets a
# strap, and five or six Metal2 and Metal4 tracks under it. The grid script
# is read unchanged, and only its connection from the rails to the straps
# takes the option.
set stack_options {}
if {$::env(C2_GRID_STACK) in {narrow staggered}} {
  set stack_options {-min_width_layers {Metal2 Metal3 Metal4}}
}
rename add_pdn_connect release_1_3_add_pdn_connect
proc add_pdn_connect {args} {
  if {[dict get $args -grid] eq "core" && [dict get $args -layers] eq {Metal1 TopMetal1}} {
    lappend args {*}$::stack_options
  }
  release_1_3_add_pdn_connect {*}$args
}
source [file join [file dirname [info script]] .. crew_core pdn.tcl]
rename add_pdn_connect {}
rename release_1_3_add_pdn_connect add_pdn_connect
