# Metal-only ECO on spare cells

# Reads a routed level with spare cells (6_0_start.odb, copied into this
# variant), wires the spares that ECO_PATCH names into the logic, and routes
# the touched nets again. Every cell keeps its master, place and orientation,
# fill included, so only metal and vias change. Antennas are repaired by
# jumpers and then by spare diodes, never by new cells.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_lib.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set ::touched [dict create]
set ::used {}

proc metal_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "metal eco: no net $name"
  }
  return $net
}

proc metal_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "metal eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 963 "metal eco: $inst_name has no pin $pin"
  }
  return $iterm
}

# Move a pin to another net, or off its net. The tie nets of the spares are
# dont_touch as well as the spares, and odb refuses to rewire either, so the
# old net is released for the change and held again after it.
proc metal_move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
    $iterm connect $net
  }
}

proc spare_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    utl::error FLW 964 "metal eco: net $name is there already"
  }
  dict set ::touched $name [odb::dbNet_create $::block $name]
}

# Wire one spare to functional nets, with its dont_touch cleared for the
# change and set again after it, so that no later step sizes or removes it.
proc spare_wire {inst_name pins} {
  if {![regexp {^spare_c\d+_[a-z0-9]+_\d+$} $inst_name]} {
    utl::error FLW 965 "metal eco: $inst_name is no spare cell"
  }
  if {[lsearch -exact $::used $inst_name] >= 0} {
    utl::error FLW 966 "metal eco: spare $inst_name is used twice"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "metal eco: no instance $inst_name"
  }
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    metal_move [metal_iterm $inst_name $pin] [metal_find_net $name]
  }
  $inst setDoNotTouch 1
  lappend ::used $inst_name
}

proc spare_connect {inst_name pin name} {
  metal_move [metal_iterm $inst_name $pin] [metal_find_net $name]
}

proc spare_release {inst_name pin} {
  metal_move [metal_iterm $inst_name $pin] NULL
}

proc instance_table {} {
  set table [dict create]
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

# Route the touched nets again: drop their wires and the nets left with no
# pin, close the incremental global route, and route in detail with
# antennas cured by metal bridges alone.
proc metal_route {stage} {
  dict for {name net} $::touched {
    if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
      puts "metal eco: net $name has no pin left and is removed"
      odb::dbNet_destroy $net
      dict unset ::touched $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::rerouted $name 1
  }
  puts "metal eco: $stage: [dict size $::touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_mo_${stage}_drc.rpt -verbose 1 -bridge_antennas
  set ::touched [dict create]
}

# Nets over the antenna rules and their pins, from check_antennas' report
proc antenna_nets {stage} {
  set report $::env(REPORTS_DIR)/6_mo_antenna_${stage}.rpt
  set count [check_antennas -report_file $report]
  set nets [dict create]
  if {$count > 0} {
    set net ""
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
        dict set nets $net {}
      } elseif {$net ne "" && [regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst pin]} {
        dict lappend nets $net [list $inst $pin]
      }
    }
    close $handle
    if {[dict size $nets] == 0} {
      utl::error FLW 967 "metal eco: check_antennas counts $count violations, but $report names no net"
    }
  }
  puts "metal eco: $stage: $count antenna violations on [dict size $nets] nets"
  return $nets
}

# cells of the start, and timing before, with sign-off's parasitics of it
set before [instance_table]
eco_read_parasitics $::env(ECO_PARASITICS)
set before_slacks [lmap slack [eco_slacks] {format %.3f $slack}]
puts "metal eco: setup and hold, slow then fast, before, by sign-off's extraction: $before_slacks"

# and by the flow's extraction, to compare with the slack after
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
set before_flow [lmap slack [eco_slacks] {format %.3f $slack}]
puts "metal eco: setup and hold, slow then fast, before, by the flow's extraction: $before_flow"

# the patch
set ::rerouted [dict create]
global_route -start_incremental
source $::env(ECO_PATCH)
set kinds [dict create]
foreach name $::used {
  regexp {^spare_c\d+_([a-z0-9]+)_\d+$} $name -> kind
  dict incr kinds $kind
}
puts "metal eco: [llength $::used] spares used: [lsort -stride 2 [dict get $kinds]]"
metal_route patch

# antennas: jumpers first
set violating [antenna_nets patch]
if {[dict size $violating] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/6_mo_jumper_drc.rpt -verbose 1 -bridge_antennas
  set violating [antenna_nets jumper]
}

# Then a spare diode on each net still over, the free one nearest to the
# first pin that breaks the rule.
if {[dict size $violating] > 0} {
  set diodes {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_c\d+_diode_\d+$} [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend diodes $inst
    }
  }
  global_route -start_incremental
  dict for {name pins} $violating {
    set net [metal_find_net $name]
    if {[llength $pins] > 0} {
      set target [$::block findInst [lindex $pins 0 0]]
    } else {
      set target [[lindex [$net getITerms] 0] getInst]
    }
    lassign [$target getLocation] x y
    set best {}
    foreach diode $diodes {
      lassign [$diode getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $diode]
      }
    }
    if {$best eq {}} {
      utl::error FLW 968 "metal eco: no free spare diode for net $name"
    }
    lassign $best distance diode
    set diodes [lsearch -all -inline -not -exact $diodes $diode]
    puts "metal eco: [$diode getName] joins $name, [format %.1f [expr {$distance / 1000.0}]] um from [$target getName]"
    $diode setDoNotTouch 0
    metal_move [$diode findITerm A] $net
    $diode setDoNotTouch 1
    lappend ::used [$diode getName]
    dict incr kinds diode
  }
  metal_route diode
  set violating [antenna_nets diode]
  if {[dict size $violating] > 0} {
    utl::error FLW 969 "metal eco: antenna violations left on [dict keys $violating]"
  }
}

# Hold every cell to the start: same names, masters, places and orientations.
set after [instance_table]
set changes 0
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    puts "metal eco: removed $name"
    incr changes
  } elseif {[dict get $after $name] ne $entry} {
    puts "metal eco: $name changed from $entry to [dict get $after $name]"
    incr changes
  }
}
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    puts "metal eco: added $name $entry"
    incr changes
  }
}
if {$changes > 0} {
  utl::error FLW 970 "metal eco: $changes instances added, removed, moved, turned or given another master"
}
puts "metal eco: all [dict size $after] instances as in the start"

extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
set after_slacks [lmap slack [eco_slacks] {format %.3f $slack}]
puts "metal eco: spares used by kind: [lsort -stride 2 [dict get $kinds]]"
puts "metal eco: nets routed again: [dict size $::rerouted] ([lsort [dict keys $::rerouted]])"
puts "metal eco: setup and hold, slow then fast, before (sign-off's extraction): $before_slacks"
puts "metal eco: setup and hold, slow then fast, before (the flow's extraction): $before_flow"
puts "metal eco: setup and hold, slow then fast, after (the flow's extraction): $after_slacks"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
