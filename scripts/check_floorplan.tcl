# Floorplan and scan check of a placed level

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set config $::env(CHECK_CONFIG)
set partition_def $::env(CHECK_PARTITION_DEF)

# Targets of the floorplan and of scan. The keep-out depths are the bands that
# stay free of cells around each macro: a wider one before its row of pins.
set chains 8
set outline_ratio 1.25
set ratio_tolerance 0.005
set utilisation_target 61.0
set utilisation_tolerance 1.0
set keepout_pin_um 10.0
set keepout_rim_um 2.0
set east_strip 0.05
set highest_signal_layer Metal5
set chip_layers {TopMetal2 TopVia2}
set top_pin_sides {
  axi_* west ahb_* west ctl_phase west core_clk west
  stim_* east
  irq_* south wake_clk south core_rst_n south ctl_rst_n south wake_rst_n south
  scan_* south test_mode south
  mon_* north
}
set partition_pin_sides {* west}
set partition_module crew_core

set check_name floorplan
set key_prefix floorplan/$level
source [file join [file dirname [info script]] verdict.tcl]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# read the flow's settings
note "reading the flow's settings from $config"
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set, so the flow's settings cannot be read"
}
set names {DESIGN_NAME DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H
  IO_PLACER_V PDN_TCL FASTROUTE_TCL TECH_LEF SC_LEF ADDITIONAL_LEFS}
# A flow whose views lie in its build folder names it in FLOORPLAN_WORK_HOME.
set work_home /tmp
if {[info exists ::env(FLOORPLAN_WORK_HOME)] && $::env(FLOORPLAN_WORK_HOME) ne ""} {
  set work_home $::env(FLOORPLAN_WORK_HOME)
}
if {[catch {exec make -s --no-print-directory -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file normalize $config] WORK_HOME=$work_home \
    {*}[lmap name $names {string cat print- $name}] 2>@1} printed]} {
  stop "the flow's settings could not be read: $printed"
}
set settings {}
foreach line [split $printed "\n"] {
  if {[regexp {^([A-Z_]+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if {![dict exists $settings $name]} {
    stop "the flow printed no value of $name"
  }
}
if {[dict get $settings DESIGN_NAME] ne $level} {
  stop "$config is the flow of [dict get $settings DESIGN_NAME], not of $level"
}

# read the layout
note "reading $def_file"
if {![file exists $def_file]} {
  stop "placed DEF $def_file does not exist"
}
foreach lef [concat [dict get $settings TECH_LEF] [dict get $settings SC_LEF] \
    [dict get $settings ADDITIONAL_LEFS]] {
  if {![file exists $lef]} {
    stop "LEF $lef, named by the flow, does not exist"
  }
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
  stop "$def_file holds [$block getName], not $level"
}
set die [$block getDieArea]

# The database's core area is the rows' bounding box, which loses the rows
# that a macro covers from edge to edge, so count the macros in too.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set core [odb::new_Rect [expr {min([$core xMin], [$box xMin])}] [expr {min([$core yMin], [$box yMin])}] \
      [expr {max([$core xMax], [$box xMax])}] [expr {max([$core yMax], [$box yMax])}]]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# sort instances
set macros {}
set cells {}
set cell_area 0.0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } elseif {[$master isCore]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
note "[llength $cells] cells, [llength $macros] macros, $spacers fill cells left out"

# role
# A top is the level whose layout holds partitions. CHECK_ROLE states the
# role that the caller expects, and a layout of the other role stops the
# check, since it would be held to the wrong rules.
set partitions_placed 0
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $partition_module} {
    incr partitions_placed
  }
}
set role [expr {$partitions_placed ? "top" : "partition"}]
if {[info exists ::env(CHECK_ROLE)] && $::env(CHECK_ROLE) ne ""} {
  if {$::env(CHECK_ROLE) ni {top partition}} {
    stop "CHECK_ROLE is $::env(CHECK_ROLE), not top or partition"
  }
  if {$::env(CHECK_ROLE) ne $role} {
    stop "$def_file holds $partitions_placed instances of $partition_module, so it is a $role, not a $::env(CHECK_ROLE)"
  }
}
note [expr {$role eq "top" ? "judged as a top of $partitions_placed partitions" : "judged as a partition"}]
header

# Judge the number of partitions where the caller gives the core count.
if {$role eq "top" && [info exists ::env(CHECK_CORES)] && $::env(CHECK_CORES) ne ""} {
  if {![string is integer -strict $::env(CHECK_CORES)]} {
    stop "CHECK_CORES is $::env(CHECK_CORES), not a number"
  }
  judge partitions "$partitions_placed instances of $partition_module" $::env(CHECK_CORES) \
    [expr {$partitions_placed == $::env(CHECK_CORES)}]
}

# settings: outline
proc same_box {setting box} {
  if {[llength $setting] != 4} {
    return 0
  }
  lassign $setting x0 y0 x1 y1
  set ok 1
  foreach set_value [list $x0 $y0 $x1 $y1] \
      placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    # Allow a site or a row, since the flow snaps the core to its grid.
    if {abs($set_value - [microns $placed]) > 3.78} {
      set ok 0
    }
  }
  return $ok
}
set die_text [format "die %.2f x %.2f" [microns [$die dx]] [microns [$die dy]]]
judge settings_outline $die_text "DIE_AREA, CORE_AREA" \
  [expr {[same_box [dict get $settings DIE_AREA] $die] && \
         [same_box [dict get $settings CORE_AREA] $core]}]

# settings: routing and pin layers
proc routing_level {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    stop "layer $name is not in the technology"
  }
  return [$layer getRoutingLevel]
}
set lowest_level [routing_level Metal1]
set highest_level [routing_level $highest_signal_layer]
set layer_names {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  lappend layer_names [dict get $settings $name]
}
set fastroute [dict get $settings FASTROUTE_TCL]
if {$fastroute ne ""} {
  if {![file exists $fastroute]} {
    stop "FASTROUTE_TCL $fastroute does not exist"
  }
  set handle [open $fastroute]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
      foreach {option range} $arguments {
        lappend layer_names {*}[split $range -]
      }
    }
  }
  close $handle
}
set outside {}
foreach name $layer_names {
  set layer_level [routing_level $name]
  if {$layer_level < $lowest_level || $layer_level > $highest_level} {
    lappend outside $name
  }
}
judge settings_layers [join [lsort -unique $layer_names] ,] "Metal1..$highest_signal_layer" \
  [expr {[llength $outside] == 0}]

# settings: power grid
set pdn [dict get $settings PDN_TCL]
if {![file exists $pdn]} {
  stop "PDN_TCL $pdn does not exist"
}
set handle [open $pdn]
set chip_lines 0
foreach line [split [read $handle] "\n"] {
  regsub {#.*$} $line {} line
  foreach name $chip_layers {
    if {[string first $name $line] >= 0} {
      incr chip_lines
    }
  }
}
close $handle
judge settings_grid "$chip_lines lines name [join $chip_layers ,]" "none" \
  [expr {$chip_lines == 0}]

# outline
# Revision B keeps revision A's height and south-west corner and gives up the
# east twentieth of its width, rounded up to the site.
set revision_b [expr {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) eq "revision_b"}]
if {$role eq "top" && $revision_b} {
  set config_a flow/crewkerne/config.mk
  if {[info exists ::env(FLOORPLAN_REVISION_A_CONFIG)] && $::env(FLOORPLAN_REVISION_A_CONFIG) ne ""} {
    set config_a $::env(FLOORPLAN_REVISION_A_CONFIG)
  }
  if {[catch {exec make -s --no-print-directory -f $::env(FLOW_HOME)/Makefile \
      DESIGN_CONFIG=[file normalize $config_a] WORK_HOME=/tmp print-DIE_AREA 2>@1} printed] || \
      ![regexp {DIE_AREA: ?(\S+) (\S+) (\S+) (\S+)} $printed -> a0 b0 a1 b1]} {
    stop "revision A's outline could not be read from $config_a"
  }
  set strip [expr {ceil(($a1 - $a0) * $east_strip / 0.48 - 1e-6) * 0.48}]
  set wanted_width [expr {$a1 - $a0 - $strip}]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  judge outline_strip [format "die %.2f x %.2f" $width $height] \
    [format "%.2f x %.2f" $wanted_width [expr {$b1 - $b0}]] \
    [expr {abs($width - $wanted_width) < 0.01 && abs($height - ($b1 - $b0)) < 0.01 && \
           abs([microns [$die xMin]] - $a0) < 0.01 && abs([microns [$die yMin]] - $b0) < 0.01}]
} elseif {$role eq "top"} {
  set die_ratio [expr {double([$die dy]) / [$die dx]}]
  set core_ratio [expr {double([$core dy]) / [$core dx]}]
  judge outline_ratio [format "die %.4f, core %.4f" $die_ratio $core_ratio] \
    [format "%.2f +- %.1f%%" $outline_ratio [expr {$ratio_tolerance * 100}]] \
    [expr {abs($die_ratio / $outline_ratio - 1) <= $ratio_tolerance && \
           abs($core_ratio / $outline_ratio - 1) <= $ratio_tolerance}]
}

# utilisation
# At the top, a partition counts with its own cells and SRAMs, read from its
# placed DEF, and not with its whole outline.
proc contents_area {def_file} {
  set db [ord::get_db]
  set handle [open $def_file]
  set area 0.0
  set count 0
  set inside 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      set inside [regexp {^COMPONENTS [0-9]+ ;} $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      set inside 2
      break
    }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    set lef_master [$db findMaster $master]
    if {$lef_master eq "NULL"} {
      stop "$def_file uses $master, which no LEF read here defines"
    }
    if {[$lef_master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [microns [$lef_master getWidth]] * [microns [$lef_master getHeight]]}]
    incr count
  }
  close $handle
  if {$inside != 2 || !$count} {
    stop "$def_file has no complete COMPONENTS section"
  }
  return [list $area $count]
}
set macro_area 0.0
set partitions 0
foreach inst $macros {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_module} {
    if {$partition_def eq ""} {
      stop "the top's utilisation needs the partition's placed DEF"
    }
    if {![info exists partition_contents]} {
      note "reading the partition's cells and SRAMs from $partition_def"
      if {![file exists $partition_def]} {
        stop "partition DEF $partition_def does not exist"
      }
      set partition_contents [contents_area $partition_def]
    }
    set macro_area [expr {$macro_area + [lindex $partition_contents 0]}]
    incr partitions
  } else {
    set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilisation_text [format "%.2f%% (%.0f of %.0f um2)" $utilisation \
  [expr {$cell_area + $macro_area}] $core_area]
if {$role eq "top" && $revision_b} {
  report_only utilisation $utilisation_text
} elseif {$role eq "top"} {
  judge utilisation $utilisation_text \
    [format "%.1f +- %.1f%%" $utilisation_target $utilisation_tolerance] \
    [expr {abs($utilisation - $utilisation_target) <= $utilisation_tolerance}]
} else {
  report_only utilisation $utilisation_text
}

# macro orientation
set turned {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
judge macro_orientation "[llength $turned] of [llength $macros] turned" "R0 or MX" \
  [expr {[llength $turned] == 0}]
foreach entry $turned {
  note "  turned: $entry"
}

# keep-outs
# Each macro needs a band free of cells along every side: the pin depth on the
# side that holds its signal pins, the rim depth on the others. Placement
# blockages, halos, other macros and the space outside the core all count.
proc clip {box area} {
  lassign $box x0 y0 x1 y1
  lassign $area a0 b0 a1 b1
  set x0 [expr {max($x0, $a0)}]
  set y0 [expr {max($y0, $b0)}]
  set x1 [expr {min($x1, $a1)}]
  set y1 [expr {min($y1, $b1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Area of a union of boxes, by a sweep over their x edges.
proc union_area {boxes} {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set reach -1e18
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high <= $reach} continue
      set covered [expr {$covered + $high - max($low, $reach)}]
      set reach $high
    }
    set area [expr {$area + $covered * ($right - $left)}]
  }
  return $area
}

proc box_of {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

set core_box [box_of $core]
set die_box [box_of $die]
set keepouts {}
foreach blockage [$block getBlockages] {
  lappend keepouts [box_of [$blockage getBBox]]
}
foreach inst $macros {
  lappend keepouts [box_of [$inst getBBox]]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lassign [box_of $halo] left bottom right top
    lappend keepouts [list [expr {$x0 - $left}] [expr {$y0 - $bottom}] \
      [expr {$x1 + $right}] [expr {$y1 + $top}]]
  }
}
lassign $core_box c0 d0 c1 d1
set outside_core [list \
  [list -1e6 -1e6 $c0 1e6] [list $c1 -1e6 1e6 1e6] \
  [list -1e6 -1e6 1e6 $d0] [list -1e6 $d1 1e6 1e6]]
set short {}
set least 100.0
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1

  # find the pin side
  set touches {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [box_of [$iterm getBBox]] p0 q0 p1 q1
    if {$p0 - $x0 < 1.0} { dict incr touches west }
    if {$x1 - $p1 < 1.0} { dict incr touches east }
    if {$q0 - $y0 < 1.0} { dict incr touches south }
    if {$y1 - $q1 < 1.0} { dict incr touches north }
  }
  set pin_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $touches] 0]

  # measure each band
  foreach side {west east south north} {
    set depth [expr {$side eq $pin_side ? $keepout_pin_um : $keepout_rim_um}]
    switch $side {
      west  { set band [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
      east  { set band [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
      south { set band [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
      north { set band [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    }
    set band_area [expr {([lindex $band 2] - [lindex $band 0]) * ([lindex $band 3] - [lindex $band 1])}]
    set pieces {}
    foreach box [concat $keepouts $outside_core] {
      set piece [clip $box $band]
      if {$piece ne {}} {
        lappend pieces $piece
      }
    }
    set share [expr {100.0 * [union_area $pieces] / $band_area}]
    set least [expr {min($least, $share)}]
    if {$share < 99.99} {
      lappend short [format "%s %s side: %.1f%% of a %.1f um band kept out" \
        [$inst getName] $side $share $depth]
    }
  }
}
judge keepout [format "%d bands short, least %.1f%%" [llength $short] $least] \
  [format "pin side %.0f um, rim %.0f um" $keepout_pin_um $keepout_rim_um] \
  [expr {[llength $short] == 0}]
foreach entry [lrange $short 0 9] {
  note "  short: $entry"
}

# Count the cells placed in a hard placement blockage.
set inside 0
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [box_of [$blockage getBBox]]
  }
}
foreach inst $cells {
  set box [box_of [$inst getBBox]]
  foreach blocked $hard {
    if {[clip $box $blocked] ne {}} {
      incr inside
      break
    }
  }
}
judge keepout_cells "$inside cells in [llength $hard] blockages" "0" [expr {$inside == 0}]

# pin sides
proc side_of {box} {
  global die_box
  lassign $box x0 y0 x1 y1
  lassign $die_box a0 b0 a1 b1
  set sides {}
  if {$x0 - $a0 < 0.01} { lappend sides west }
  if {$a1 - $x1 < 0.01} { lappend sides east }
  if {$y0 - $b0 < 0.01} { lappend sides south }
  if {$b1 - $y1 < 0.01} { lappend sides north }
  return $sides
}
set rules [expr {$role eq "top" ? $top_pin_sides : $partition_pin_sides}]
set wrong {}
set in_strip {}
set high_pins {}
set signal_pins 0
lassign $die_box a0 b0 a1 b1
set strip_start [expr {$a1 - $east_strip * ($a1 - $a0)}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
      if {[routing_level [[$box getTechLayer] getName]] > $highest_level} {
        lappend high_pins "$name on [[$box getTechLayer] getName]"
      }
    }
  }
  if {![llength $boxes]} {
    lappend wrong "$name is not placed"
    continue
  }
  foreach box $boxes {
    set box [box_of $box]
    set sides [side_of $box]
    if {$wanted eq ""} {
      lappend wrong "$name has no side in the floorplan"
    } elseif {$wanted ni $sides} {
      lappend wrong "$name on [expr {[llength $sides] ? [join $sides /] : {no edge}}], not $wanted"
    }
    if {$role eq "top" && [llength [lsearch -all -inline -regexp $sides {south|north}]] \
        && [lindex $box 2] > $strip_start} {
      lappend in_strip [format "%s at x %.2f" $name [lindex $box 0]]
    }
  }
}
judge pin_sides "[llength $wrong] of $signal_pins misplaced" "floorplan's edges" \
  [expr {[llength $wrong] == 0}]
foreach entry [lrange $wrong 0 9] {
  note "  misplaced: $entry"
}
if {$role eq "top" && !$revision_b} {
  judge pin_east_strip "[llength $in_strip] north or south pins" \
    [format "none east of x %.2f" $strip_start] [expr {[llength $in_strip] == 0}]
  foreach entry [lrange $in_strip 0 9] {
    note "  in the strip: $entry"
  }
}
if {$role eq "top"} {
  set clock_pin [$block findBTerm core_clk]
  if {$clock_pin ne "NULL" && [llength [$clock_pin getBPins]]} {
    lassign [box_of [lindex [[lindex [$clock_pin getBPins] 0] getBoxes] 0]] -> low -> high
    note [format "core_clk sits at %.0f%% of the west edge's height" \
      [expr {100.0 * (($low + $high) / 2 - $b0) / ($b1 - $b0)}]]
  }
}
judge pin_layers "[llength $high_pins] pin shapes above $highest_signal_layer" "none" \
  [expr {[llength $high_pins] == 0}]

# layers of wires, vias and pins
# Supply wires may use the grid's layers, signal wires only up to Metal5, and
# nothing may touch the chip's layers.
proc via_layers {via} {
  set names {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      lappend names [$layer getName]
    }
  }
  return $names
}
set chip_shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set names [via_layers $via]
      } else {
        set names [list [[$sbox getTechLayer] getName]]
      }
      foreach name $names {
        if {$name in $chip_layers} {
          lappend chip_shapes "[$net getName] supply shape on $name"
        }
      }
    }
  }
}
set high_wires {}
set decoded_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr decoded_nets
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    set names {}
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set names [via_layers [$decoder getTechVia]]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set names [via_layers [$decoder getVia]]
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT \
        $odb::dbWireDecoder_RECT]} {
      set names [list [[$decoder getLayer] getName]]
    }
    foreach name $names {
      set layer [$tech findLayer $name]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $highest_level} {
        lappend high_wires "[$net getName] on $name"
      }
      if {$name in $chip_layers} {
        lappend chip_shapes "[$net getName] signal shape on $name"
      }
    }
  }
}
foreach master [lsort -unique [lmap inst $macros {$inst getMaster}]] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $chip_layers} {
          lappend chip_shapes "[$master getName] pin [$mterm getName] on [$layer getName]"
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $chip_layers} {
      lappend chip_shapes "[$master getName] obstruction on [$layer getName]"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $chip_layers} {
        lappend chip_shapes "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set chip_shapes [lsort -unique $chip_shapes]
judge chip_layers "[llength $chip_shapes] shapes" "none on [join $chip_layers ,]" \
  [expr {[llength $chip_shapes] == 0}]
foreach entry [lrange $chip_shapes 0 9] {
  note "  on the chip's layers: $entry"
}
if {$decoded_nets == 0} {
  note "no signal net is routed in this DEF, so only the settings hold the router to $highest_signal_layer"
}
set high_wires [lsort -unique $high_wires]
judge signal_layers "[llength $high_wires] nets above $highest_signal_layer ($decoded_nets routed)" \
  "none" [expr {[llength $high_wires] == 0}]
foreach entry [lrange $high_wires 0 9] {
  note "  too high: $entry"
}

# scan flops
proc is_flop {master} {
  string match sg13g2_*df* [$master getName]
}
proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  if {[is_scan_flop $master]} {
    lappend scan_flops $inst
  } else {
    lappend plain_flops $inst
  }
}
judge scan_flops "[llength $plain_flops] of [expr {[llength $plain_flops] + [llength $scan_flops]}] flops without scan" \
  "0" [expr {[llength $plain_flops] == 0}]

# spare flops
# A spare flop (spare_c<NN>_dff_<k>) stays off the chains, with its data,
# scan, clock and reset pins on tie-low cells and its output open, until an
# ECO uses it and stitches it into a chain.
proc is_spare_flop {inst} {
  regexp {^spare_c[0-9]{2,}_dff_[0-9]+$} [$inst getName]
}

proc tied_low {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  set driver [driver_of [$iterm getNet]]
  expr {$driver ne "" && [string match *dbITerm* $driver] && \
        [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"}
}

proc standing_spare {inst} {
  if {![is_spare_flop $inst] || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    return 0
  }
  foreach pin {D SCD SCE CLK RESET_B} {
    if {![tied_low $inst $pin]} {
      return 0
    }
  }
  set output [$inst findITerm Q]
  expr {$output ne "NULL" && [$output getNet] eq "NULL"}
}

# Find the cell output or port that drives a net.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Latches are sg13g2_dl[hl]*; the delay cells sg13g2_dlygate* are buffers.
proc is_latch {master} {
  regexp {^sg13g2_dl[hl]} [$master getName]
}

proc is_buffer {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]
}

# chains
# Each chain is traced back from its scan output, through buffers, scan flops,
# lockup latches and the partitions' own chains, to its scan input. Where
# CHECK_PARTITION_CHAINS gives the partition's chain lengths, the balance is
# judged on the whole chains, the partitions' flops included.
set partition_chains {}
if {[info exists ::env(CHECK_PARTITION_CHAINS)] && $::env(CHECK_PARTITION_CHAINS) ne ""} {
  if {[catch {open $::env(CHECK_PARTITION_CHAINS)} handle]} {
    stop "cannot read the partition's chain lengths: $handle"
  }
  foreach line [split [string trim [read $handle]] \n] {
    if {![regexp {^chain ([0-9]+) ([0-9]+)$} $line -> index length] || $index != [llength $partition_chains]} {
      stop "unparsed line '$line' in $::env(CHECK_PARTITION_CHAINS)"
    }
    lappend partition_chains $length
  }
  close $handle
  if {[llength $partition_chains] != $chains} {
    stop "[llength $partition_chains] partition chains in $::env(CHECK_PARTITION_CHAINS), expected $chains"
  }
}
set on_chain [dict create]
set lengths {}
set whole_lengths {}
set broken {}
set missing_lockups 0
set lockups_checked 0
set partition_visits 0
for {set k 0} {$k < $chains} {incr k} {
  set out [$block findBTerm "scan_out\[$k\]"]
  set input_name "scan_in\[$k\]"
  if {$out eq "NULL" || [$block findBTerm $input_name] eq "NULL"} {
    lappend broken "chain $k: no scan_out\[$k\] or $input_name port"
    continue
  }
  set net [$out getNet]
  set length 0
  set whole 0
  set seen [dict create]
  set entering_partition 0
  while {1} {
    if {$net eq "NULL"} {
      lappend broken "chain $k: unconnected after $length flops"
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      lappend broken "chain $k: net [$net getName] has no driver"
      break
    }
    if {[string match *dbBTerm* $driver]} {
      if {[$driver getName] ne $input_name} {
        lappend broken "chain $k: reaches port [$driver getName], not $input_name"
      } else {
        lappend lengths $length
        lappend whole_lengths [expr {$length + $whole}]
      }
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set pin [[$driver getMTerm] getName]
    if {[dict exists $seen [$inst getName]]} {
      lappend broken "chain $k: loops at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    if {[$master isBlock]} {
      if {![regexp {^scan_out\[([0-9]+)\]$} $pin -> index] || $index != $k} {
        lappend broken "chain $k: enters [$inst getName] at $pin"
        break
      }
      incr partition_visits
      if {[llength $partition_chains]} {
        incr whole [lindex $partition_chains $index]
      }
      set net [[$inst findITerm "scan_in\[$k\]"] getNet]
      set entering_partition 1
    } elseif {[is_scan_flop $master]} {
      if {[dict exists $on_chain [$inst getName]]} {
        lappend broken "chain $k: [$inst getName] is on another chain too"
      }
      dict set on_chain [$inst getName] $k
      incr length
      set net [[$inst findITerm SCD] getNet]
      set entering_partition 0
    } elseif {[is_latch $master]} {
      set net [[$inst findITerm D] getNet]
      set entering_partition 0
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      lappend broken "chain $k: driven by [$inst getName] ([$master getName]) pin $pin"
      break
    }
    if {$entering_partition && [string match *dbITerm* $driver] && [$master isBlock]} {
      # The partition's scan input is reached next, so the element behind it
      # must be a lockup latch.
      set behind [driver_of $net]
      while {$behind ne "" && [string match *dbITerm* $behind] && \
             [is_buffer [[$behind getInst] getMaster]]} {
        set behind [driver_of [[[$behind getInst] findITerm A] getNet]]
      }
      incr lockups_checked
      if {$behind eq "" || [string match *dbBTerm* $behind] || \
          ![is_latch [[$behind getInst] getMaster]]} {
        incr missing_lockups
      }
      set entering_partition 0
    }
  }
}
judge scan_chains "[llength $lengths] of $chains complete" "$chains" \
  [expr {[llength $lengths] == $chains && [llength $broken] == 0}]
foreach entry [lrange $broken 0 9] {
  note "  broken: $entry"
}

# Sort the flops off the chains into standing spares and functional flops.
set spares {}
set stray_spares {}
set functional_flops {}
set off_chain {}
foreach inst $scan_flops {
  set name [$inst getName]
  if {[dict exists $on_chain $name]} {
    lappend functional_flops $inst
  } elseif {[standing_spare $inst]} {
    lappend spares $inst
  } else {
    lappend functional_flops $inst
    lappend off_chain $name
    if {[is_spare_flop $inst]} {
      lappend stray_spares $name
    }
  }
}
judge scan_spares "[llength $spares] spare flops tied off, [llength $stray_spares] not" \
  "off the chains, tied" [expr {[llength $stray_spares] == 0}]
foreach name [lrange $stray_spares 0 9] {
  note "  spare flop neither tied off nor on a chain: $name"
}
judge scan_coverage "[llength $off_chain] of [llength $functional_flops] functional flops on no chain" "0" \
  [expr {[llength $off_chain] == 0}]
foreach name [lrange $off_chain 0 9] {
  note "  on no chain: $name"
}
if {[llength $lengths] && [llength $partition_chains]} {
  set longest [tcl::mathfunc::max {*}$whole_lengths]
  set shortest [tcl::mathfunc::min {*}$whole_lengths]
  note "  this level's segments: $lengths; whole chains: $whole_lengths"
  judge scan_balance "whole chains $shortest..$longest" "within 1 flop" \
    [expr {$longest - $shortest <= 1}]
} elseif {[llength $lengths]} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  judge scan_balance "lengths $shortest..$longest" "within 1 flop" \
    [expr {$longest - $shortest <= 1}]
}
if {$partitions} {
  judge scan_partitions "$partition_visits of [expr {$partitions * $chains}] partition chains passed" \
    "every chain through every partition" [expr {$partition_visits == $partitions * $chains}]
  judge scan_lockups "[expr {$lockups_checked - $missing_lockups}] of [expr {$partitions * $chains}] segments end in a latch" \
    "a latch into each partition" \
    [expr {$lockups_checked == $partitions * $chains && $missing_lockups == 0}]
}

# Trace a pin back through buffers and inverters to the port that drives it,
# and name the port only where the inverters cancel out.
proc source_port {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {$inverted ? "" : [$driver getName]}]
    }
    set master [[$driver getInst] getMaster]
    if {![is_buffer $master]} {
      return ""
    }
    if {[string match sg13g2_inv* [$master getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Count the pins of these instances that no buffer tree joins to the port.
proc stray_pins {insts pin port} {
  set count 0
  foreach inst $insts {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [source_port $iterm] ne $port} {
      incr count
    }
  }
  return $count
}

# scan and test enables
set stray [expr {[stray_pins $functional_flops SCE scan_en] + [stray_pins $macros scan_en scan_en]}]
judge scan_enable "$stray enables not from scan_en" "0" [expr {$stray == 0}]
set gates {}
foreach inst $cells {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  }
}
set stray [expr {[stray_pins $gates SCE test_mode] + [stray_pins $macros test_mode test_mode]}]
judge test_enable "$stray of [llength $gates] clock gates not from test_mode" "0" \
  [expr {$stray == 0}]

verdict $level
