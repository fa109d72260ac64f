# Functional ECO on a routed level

# Reads a released level's final layout (6_0_start.odb, copied into this
# variant), applies the functional patch that ECO_PATCH names, places the new
# cells in free sites beside the cells that they join, and routes only the
# nets that the patch touches. No released cell moves: fill is taken out only
# where a new cell goes, and put back round it.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_lib.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set ::block [ord::get_db_block]
set ::eco_added {}
set ::eco_touched [dict create]
set ::eco_removed {}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::eco_touched $name $net
  return $net
}

proc eco_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 942 "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_add {name master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 943 "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    [eco_iterm $name $pin] connect [eco_net $net]
  }
  lappend ::eco_added $inst
}

proc eco_connect {inst_name pin net} {
  set iterm [eco_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect [eco_net $net]
}

proc eco_remove {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 944 "eco: no instance $inst_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_touched [$net getName] $net
    }
  }
  lappend ::eco_removed $inst_name
  odb::dbInst_destroy $inst
}

# timing before, with sign-off's parasitics of the released layout
eco_read_parasitics $::env(ECO_PARASITICS)
puts "eco: setup and hold, slow then fast, before, by sign-off's extraction: [lmap slack [eco_slacks] {format %.3f $slack}]"

# released placement
set released [dict create]
foreach inst [$::block getInsts] {
  dict set released [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation]]
}

global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] removed"

# Place each new cell at the mean of the released cells on its nets; a cell
# that joins only new cells takes the mean of those, once they are placed.
set site_height [[lindex [$::block getRows] 0] getSite]
set row_height [$site_height getHeight]
set pending $::eco_added
set placed [dict create]
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[lsearch -exact $::eco_added $peer] >= 0 && ![dict exists $placed [$peer getName]]} continue
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      lappend left $inst
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $left] == [llength $pending]} {
    utl::error FLW 946 "eco: [llength $left] new cells join no placed cell"
  }
  set pending $left
}

# Put each new cell on the nearest run of fill in its row or the rows next
# to it that is wide enough, and take out only that fill. Then hold every
# released cell and let the legaliser check the new ones.
set fill_by_row [dict create]
foreach other [$::block getInsts] {
  if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$other getLocation] ox oy
  dict lappend fill_by_row $oy [list $ox [expr {$ox + [[$other getMaster] getWidth]}] $other]
}
set freed 0
foreach inst $::eco_added {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {row fills} $fill_by_row {
    if {abs($row - $y) > 3 * $row_height} continue
    set run {}
    foreach fill [lsort -integer -index 0 $fills] {
      lassign $fill left right
      if {[llength $run] > 0 && $left != [lindex $run end 1]} {
        set run {}
      }
      lappend run $fill
      while {[lindex $run end 1] - [lindex $run 0 0] - [[[lindex $run 0 2] getMaster] getWidth] >= $width} {
        set run [lrange $run 1 end]
      }
      if {[lindex $run end 1] - [lindex $run 0 0] >= $width} {
        set cost [expr {abs([lindex $run 0 0] - $x) + abs($row - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $row $run]
        }
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 948 "eco: no run of fill near [$inst getName]"
  }
  lassign $best cost row run
  set left [lindex $run 0 0]
  set orient [[lindex $run 0 2] getOrient]
  set kept {}
  foreach fill [dict get $fill_by_row $row] {
    if {[lsearch -exact $run $fill] >= 0} {
      lappend ::eco_removed [[lindex $fill 2] getName]
      odb::dbInst_destroy [lindex $fill 2]
      incr freed
    } else {
      lappend kept $fill
    }
  }
  dict set fill_by_row $row $kept
  $inst setOrient $orient
  $inst setLocation $left $row
}
puts "eco: $freed fill cells taken out"
puts "eco: removed [lsort $::eco_removed]"
foreach inst [$::block getInsts] {
  if {[lsearch -exact $::eco_added $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name]} {
    lassign [dict get $released $name] status x y
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      utl::error FLW 947 "eco: released cell $name moved"
    }
    $inst setPlacementStatus $status
  }
}
foreach inst $::eco_added {
  lassign [$inst getLocation] x y
  puts "eco: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

# route the touched nets again, with the nets that the patch emptied removed
dict for {name net} $::eco_touched {
  if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset ::eco_touched $name
  }
}
eco_route_again $::eco_touched
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect

extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
puts "eco: setup and hold, slow then fast, after, by the flow's extraction: [lmap slack [eco_slacks] {format %.3f $slack}]"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
