# Flat design of both levels at one corner and mode

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partition_cell crew_core

# Liberty of each corner: the standard cells' and the SRAMs' own names.
set corner_libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libraries $corner]} {
  stop "no corner $corner: slow, typ or fast"
}
lassign [dict get $corner_libraries $corner] cell_library sram_corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist}

# Stop on a missing input, since a partial design would time too well.
proc need {path} {
  if {![file exists $path]} {
    stop "missing input $path"
  }
  return $path
}

# libraries
# A timer with a layout database needs the LEFs as well.
if {[llength [info commands read_lef]]} {
  read_lef [need $platform/lef/sg13g2_tech.lef]
  read_lef [need $platform/lef/sg13g2_stdcell.lef]
  foreach sram $srams {
    read_lef [need $sram_views/lef/$sram.lef]
  }
}
read_liberty [need $platform/lib/$cell_library.lib]
foreach sram $srams {
  read_liberty [need $sram_views/lib/${sram}_$sram_corner.lib]
}

# top module
# The top is the one module of the top's netlist besides any stand-in of the
# partition, so the same session times either core count.
set handle [open [need $::env(FLAT_TOP_NETLIST)]]
set top_text [read $handle]
close $handle
set top_modules {}
foreach {-> name} [regexp -all -inline -line {^\s*module\s+\\?([^\s(;]+)} $top_text] {
  if {$name ne $partition_cell} {
    lappend top_modules $name
  }
}
if {[llength $top_modules] != 1} {
  stop "$::env(FLAT_TOP_NETLIST) holds [llength $top_modules] modules besides $partition_cell: $top_modules"
}
set top_module [lindex $top_modules 0]

# netlists
# Read the partition's netlist last, so that its module replaces any empty
# stand-in of it in the top's netlist.
note "reading the netlists of both levels"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog [need $::env(FLAT_PARTITION_NETLIST)]
# A timer with a layout database flattens the partitions unless told not to,
# and then cannot read their parasitics by instance.
if {[llength [info commands read_lef]]} {
  link_design -hier $top_module
} else {
  link_design $top_module
}

# partitions
# The partitions' instance names come from the top's netlist, since linking
# flattens them into prefixes of their cells' names.
set partitions {}
foreach {-> name} [regexp -all -inline -line "^\\s*$partition_cell\\s+\\\\?(\\S+)\\s*\\(" $top_text] {
  lappend partitions $name
}
if {![llength $partitions]} {
  stop "no instance of $partition_cell in $::env(FLAT_TOP_NETLIST)"
}
foreach partition $partitions {
  if {![llength [get_cells -quiet $partition/*]]} {
    stop "partition $partition has no cells after linking"
  }
}
note "partitions: [join $partitions {, }]"

# parasitics
# Read the parasitics again after the constraints, since a load that the
# constraints set is timed wrongly until then.
proc read_parasitics {} {
  global partitions
  read_spef [need $::env(FLAT_TOP_SPEF)]
  foreach partition $partitions {
    read_spef -path $partition [need $::env(FLAT_PARTITION_SPEF)]
  }
}
note "reading the parasitics of $corner"
read_parasitics
set ::clock_tree_built 1
read_sdc [need $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]

# port budgets
# The constraints count each port's budget from the mean clock arrival at
# the top's own registers. In a flat session that mean would take in the
# partitions' registers as well, so the budgets are set again from the
# reference pins that the top's sign-off resolved for this mode and corner.
if {[info exists ::env(FLAT_PORT_SDC_DIR)] && $::env(FLAT_PORT_SDC_DIR) ne ""} {
  set port_sdc [need $::env(FLAT_PORT_SDC_DIR)/$mode/[string map {sg13g2_stdcell_ {}} $cell_library]/effective.sdc]
  set handle [open $port_sdc]
  set port_lines 0
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      eval [string map {" -add_delay" ""} $line]
      incr port_lines
    }
  }
  close $handle
  if {!$port_lines} {
    stop "no port delays in $port_sdc"
  }
  note "port budgets: $port_lines delays from the top's sign-off"
}
read_parasitics
