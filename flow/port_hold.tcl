# Hold delay on a top's bus outputs

# Each listed output port whose hold slack in scan shift at the fast corner
# lies under the margin gets a delay cell of the same pins in place of its
# buffer, every other cell is locked while it is legalised, and only the
# nets of the changed cells are routed again. The slack is read in shift
# mode, with the flow's extraction of the routed layout.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_lib.tcl

# Read the shift constraints only once the wires are extracted, because their
# port budgets count from the register whose clock arrives nearest the mean.
set no_sdc [open $::env(RESULTS_DIR)/6_1_hold_none.sdc w]
close $no_sdc
load_design 6_1_spares.odb 6_1_hold_none.sdc

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(PORT_HOLD_CELL)]
if {$delay_master eq "NULL"} {
  utl::error FLW 941 "port hold: no cell $::env(PORT_HOLD_CELL)"
}

# find each port's buffer
set buffers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set name [$bterm getName]
  if {![llength [lmap pattern $::env(PORT_HOLD_PORTS) {if {[string match $pattern $name]} {set pattern} else continue}]]} continue
  set net [$bterm getNet]
  set drivers [lmap iterm [$net getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} {
    utl::error FLW 942 "port hold: $name is not driven by a buffer of its own"
  }
  set inst [[lindex $drivers 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    utl::error FLW 943 "port hold: $name is driven by [[$inst getMaster] getName], not a buffer"
  }
  dict set buffers [$inst getName] $inst
}
if {![dict size $buffers]} {
  utl::error FLW 944 "port hold: no output port matches $::env(PORT_HOLD_PORTS)"
}

# keep the ports under the margin
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(PORT_HOLD_SDC)
set margin $::env(PORT_HOLD_MARGIN)
set timed [dict size $buffers]
set worst ""
dict for {name inst} $buffers {
  set port [[lindex [[[$inst findITerm X] getNet] getBTerms] 0] getName]
  set path [find_timing_paths -path_delay min -to [get_ports $port] -corner fast]
  if {![llength $path]} {
    utl::error FLW 945 "port hold: $port has no hold path in shift mode"
  }
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack >= $margin} {
    dict unset buffers $name
  } else {
    puts [format "port hold: %s hold slack %+.3f ns, under the margin of %.3f ns" $port $slack $margin]
  }
}
puts [format "port hold: %d of %d outputs under the margin, worst hold slack %+.3f ns" \
  [dict size $buffers] $timed $worst]

# swap them
remove_fillers
global_route -start_incremental
set touched [dict create]
dict for {name inst} $buffers {
  $inst swapMaster $delay_master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "port hold: [dict size $buffers] output buffers made $::env(PORT_HOLD_CELL)"
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $buffers [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

eco_route_again $touched
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Keep the layout's constraints, not the shift mode's.
file copy -force $::env(RESULTS_DIR)/6_1_spares.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
