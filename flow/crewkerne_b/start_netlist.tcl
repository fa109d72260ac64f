# Revision B start netlist

# Revision B starts from revision A's final netlist of the same level, so
# that its logic, scan chain order and lockup latches are revision A's. Only
# the cells that the layout places anew are taken out: fill, antenna diodes
# and every buffer, the clock trees and the port and hold buffers included.
read_db $::env(START_LAYOUT)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]

# free the trunk and the port buffers
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# remove fill and antenna diodes
set physical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "start netlist: $physical fill and antenna cells removed"

# remove the clock trees' inverters
# The tree builder drives the sinks through buffers and inverters named
# clkbuf_*. Each tree is taken out from its root net down, and every sink
# that an even number of inverters reached goes back on the root net. A tree
# with a sink at odd depth stays as it is and is reported.
proc cell_is {inst property} {
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  expr {$cell ne "" && [get_property $cell $property]}
}
set tree [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && ([cell_is $inst is_inverter] || [cell_is $inst is_buffer])} {
    dict set tree [$inst getName] $inst
  }
}
proc tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set roots [dict create]
dict for {name inst} $tree {
  set net [tree_input $inst]
  set driven_by_tree 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $tree [[$iterm getInst] getName]]} {
      set driven_by_tree 1
    }
  }
  if {!$driven_by_tree} {
    dict set roots [$net getName] $net
  }
}
proc tree_walk {net parity} {
  global tree sinks odd cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $tree [$inst getName]]} {
      lappend cells $inst
      tree_walk [tree_output $inst] [expr {[cell_is $inst is_inverter] ? 1 - $parity : $parity}]
    } elseif {$parity} {
      puts "start netlist: [$inst getName]/[[$iterm getMTerm] getName] at odd depth on [$net getName]"
      incr odd
    } else {
      lappend sinks $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      puts "start netlist: port [$bterm getName] on [$net getName]"
      incr odd
    }
  }
}
set removed 0
dict for {root_name root} $roots {
  set sinks {}
  set cells {}
  set odd 0
  tree_walk $root 0
  if {$odd} {
    puts "start netlist: tree under $root_name kept, $odd sinks at odd depth"
    continue
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root
  }
  foreach inst $cells {
    set output [tree_output $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && ![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}
puts "start netlist: [dict size $roots] clock trees, $removed buffers and inverters removed"

# remove buffers
set before [llength [$block getInsts]]
remove_buffers
set after [llength [$block getInsts]]
puts "start netlist: [expr {$before - $after}] buffers removed, $after cells left"

# Count what is left of the buffers and clock cells, which must be none but
# those between two ports.
set left 0
foreach inst [$block getInsts] {
  set cell [get_lib_cells -quiet -of_objects [get_cells [$inst getName]]]
  if {$cell ne "" && [get_property $cell is_buffer]} {
    puts "start netlist: buffer [$inst getName] stays"
    incr left
  }
}
puts "start netlist: $left buffers stay"

write_verilog $::env(START_NETLIST)
