# Top-level clock tree

# Count the tree's wires as Metal4 and Metal5, where global routing puts the
# trunk, so that the builder spaces its buffers for those layers.
set_wire_rc -clock -layers {Metal4 Metal5}

# Tap the divider's clock pin early, by more than either revision needs, so
# that the control registers come before the core registers once the tree is
# built. The tree builder counts this tap from its own first estimate of the
# tree, so where it lands moves from layout to layout. The hook after the
# tree measures both means and delays the divider's clock to meet them. The
# tap is set here and not in the constraints, because the scan swap makes the
# divider anew after the constraints are read.
#
# The tops of release 1.3 (CLOCK_DIVIDER_ROOT = 1) give the divider a root
# buffer of its own at the pin in place of the tap. The builder meets a tap
# that it cannot reach at its root by building every other register later:
# on revision B's 1.3 top it put the divider six levels down at 0.66 ns and
# the rest of the tree 1.5 ns after that, against 0.20 ns at the root in
# release 1.0. The hook after the tree delays the divider as before.
set divider_root [expr {[info exists ::env(CLOCK_DIVIDER_ROOT)] && $::env(CLOCK_DIVIDER_ROOT) eq "1"}]
if {!$divider_root} {
  set_clock_latency -1.5 [get_pins u_clocks.u_divider.clk_out*/CLK]
}

# trunk to the partitions
# Two root buffers sit at the core_clk pin: one for the trunk and one for
# the tree of the top's own registers. The trunk root drives a branch point
# in the uncore column level with the middle partition pin. From there each
# partition clock pin gets its own branch of two buffers, and every branch
# has the same length of wire: a branch whose pin lies nearer the branch
# point runs out past it and turns back. The builder then builds the tree of
# the top's own registers under the other root, and balances it against the
# trunk and the partitions' own insertion delay.
global block dbu trunk_cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell [[ord::get_db] findMaster sg13g2_buf_16]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

proc box_centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Place a trunk buffer, driven by net input, and return the net it drives.
proc trunk_buffer {name input x y} {
  global block dbu trunk_cell
  set inst [odb::dbInst_create $block $trunk_cell $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  puts [format "clock trunk: %s at %.1f %.1f" $name $x $y]
  return $output
}

# find the clock pin and the partition clock pins
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
lassign [box_centre [$clock_port getBBox]] - pin_y
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lassign [box_centre [$iterm getBBox]] x y
    lappend partition_pins [list $y $x $iterm]
  }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] < 2} {
  utl::error FLW 941 "clock trunk: [llength $partition_pins] partition clock pins on core_clk"
}

# Run the branches 50 um west of the partitions' edge, and end each one with
# a buffer whose east side lies 24 um before its pin, clear of the keep-out
# band. Places are the buffers' lower left corners.
set buffer_width [ord::dbu_to_microns [$trunk_cell getWidth]]
set column_x [expr {[lindex $partition_pins 0 1] - 50.0 - $buffer_width}]
set end_x [expr {[lindex $partition_pins 0 1] - 24.0 - $buffer_width}]
set lowest [lindex $partition_pins 0 0]
set highest [lindex $partition_pins end 0]
set branch_y [expr {($lowest + $highest) / 2.0}]
set reach [expr {($highest - $lowest) / 2.0}]

# Move the top's own sinks behind their root buffer.
set sinks [$clock_net getITerms]
set root_net [trunk_buffer clock_register_root $clock_net [expr {$core_x0 + 4.0}] $pin_y]
set trunk_net [trunk_buffer clock_trunk_root $clock_net [expr {$core_x0 + 4.0}] \
  [expr {$pin_y + ($branch_y > $pin_y ? 3.78 : -3.78)}]]
foreach iterm $sinks {
  $iterm disconnect
  if {![[$iterm getInst] isBlock]} {
    $iterm connect $root_net
  }
}
set branch_net [trunk_buffer clock_trunk_branch $trunk_net $column_x $branch_y]

# Build one branch a partition. A far pin gets its middle buffer halfway; a
# near one gets it beyond the pin, so that the way out and back makes up the
# length of the far branches.
set trunk_cells {clock_register_root clock_trunk_root clock_trunk_branch}
set trunk_nets [list $clock_net $trunk_net $branch_net]

# Move the divider onto a root of its own, on the side away from the trunk.
if {$divider_root} {
  set divider_net [trunk_buffer clock_divider_root $clock_net [expr {$core_x0 + 4.0}] \
    [expr {$pin_y + ($branch_y > $pin_y ? -3.78 : 3.78)}]]
  foreach iterm [$root_net getITerms] {
    if {[string match {u_clocks.u_divider.clk_out*} [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $divider_net
    }
  }
  lappend trunk_cells clock_divider_root
  lappend trunk_nets $divider_net
}
foreach entry $partition_pins {
  lassign $entry y x iterm
  set name [[$iterm getInst] getName]
  set offset [expr {$y - $branch_y}]
  set direction [expr {$offset < 0 ? -1.0 : 1.0}]
  if {abs($offset) >= $reach - 1.0} {
    set middle_y [expr {$branch_y + $offset / 2.0}]
  } else {
    set middle_y [expr {$branch_y + $direction * ($reach + abs($offset)) / 2.0}]
  }
  set middle_net [trunk_buffer clock_trunk_${name}_middle $branch_net $column_x $middle_y]
  set end_net [trunk_buffer clock_trunk_${name}_end $middle_net $end_x $y]
  $iterm connect $end_net
  lappend trunk_cells clock_trunk_${name}_middle clock_trunk_${name}_end
  lappend trunk_nets $middle_net $end_net
  set wire [expr {abs($middle_y - $branch_y) + abs($y - $middle_y) + $end_x - $column_x + $x - $end_x}]
  puts [format "clock trunk: %s branch of %.0f um" $name $wire]
}

# channel branch
# The stimulation FIFO and its output registers sit in the first channel,
# up to 2 mm east of the clock pin, and the builder's own way there set the
# earliest arrival at which it could balance the top's registers. Give every
# sink of the top that lies east of the partitions' west edge a branch of
# its own from the trunk root, along the column and then the channel, with
# a buffer every 500 um, and leave the builder the tree below its last one.
set partition_x [lindex $partition_pins 0 1]
set far {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [box_centre [[$iterm getInst] getBBox]] x y
  if {$x > $partition_x} {
    lappend far [list $x $y $iterm]
  }
}
# Where the tops of release 1.3 ask for it (CLOCK_CHANNEL_BRANCHES =
# channel), each channel gets a branch of its own: a root at the pin, a
# buffer straight down or up the core's west edge to the channel's middle,
# and buffers east along that middle. Sinks within 250 um of the partitions'
# edge stay on the register root. The branch keeps off the uncore column,
# where the spares need room round the trunk's nets. One
# branch at the mean height of sinks in two channels stands inside the
# middle partition, so placement moves its buffers off the line, and the
# builder then reached the second channel and the channels' west ends back
# from the first channel's middle (revision B's 1.3 top: 27 levels there,
# and every other register delayed to match).
set channel_branches [expr {[info exists ::env(CLOCK_CHANNEL_BRANCHES)] ? $::env(CLOCK_CHANNEL_BRANCHES) : ""}]
if {$channel_branches eq "channel"} {
  set partition_boxes {}
  foreach entry $partition_pins {
    set box [[[lindex $entry 2] getInst] getBBox]
    lappend partition_boxes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
  set partition_boxes [lsort -real -index 0 $partition_boxes]
  set channels {}
  for {set index 1} {$index < [llength $partition_boxes]} {incr index} {
    lappend channels [list [lindex $partition_boxes [expr {$index - 1}] 1] [lindex $partition_boxes $index 0]]
  }
  set channel_number 0
  foreach channel $channels {
    lassign $channel bottom top
    set members {}
    foreach sink $far {
      lassign $sink x y
      if {$y > $bottom && $y < $top && $x > $partition_x + 250.0} {
        lappend members $sink
      }
    }
    if {![llength $members]} continue
    set far_x [expr {[tcl::mathop::+ {*}[lmap sink $members {lindex $sink 0}]] / [llength $members]}]
    set channel_y [expr {round(($bottom + $top) / 2.0 / 3.78) * 3.78}]
    set name clock_channel_${channel_number}
    set root_y [expr {$pin_y + ($branch_y > $pin_y ? -3.78 : 3.78) * (2 + $channel_number)}]
    set net [trunk_buffer ${name}_root $clock_net [expr {$core_x0 + 4.0}] $root_y]
    lappend trunk_cells ${name}_root
    lappend trunk_nets $net
    set net [trunk_buffer ${name}_0 $net [expr {$core_x0 + 4.0}] $channel_y]
    lappend trunk_cells ${name}_0
    set steps [expr {max(1, int(ceil(($far_x - $core_x0) / 500.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend trunk_nets $net
      set x [expr {$core_x0 + 4.0 + ($far_x - $core_x0 - 4.0) * $step / $steps}]
      set net [trunk_buffer ${name}_$step $net $x $channel_y]
      lappend trunk_cells ${name}_$step
    }
    foreach sink $members {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    puts "clock trunk: [llength $members] sinks in channel $channel_number on a branch of [expr {$steps + 1}] buffers"
    incr channel_number
  }
} elseif {[llength $far]} {
  set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 0}]] / [llength $far]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far {lindex $sink 1}]] / [llength $far]}]
  set corner_y [expr {round($far_y / 3.78) * 3.78}]
  set net [trunk_buffer clock_channel_0 $trunk_net $column_x $corner_y]
  lappend trunk_cells clock_channel_0
  set steps [expr {max(1, int(ceil(($far_x - $column_x) / 500.0)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend trunk_nets $net
    set x [expr {$column_x + ($far_x - $column_x) * $step / $steps}]
    set net [trunk_buffer clock_channel_$step $net $x $corner_y]
    lappend trunk_cells clock_channel_$step
  }
  foreach sink $far {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  puts "clock trunk: [llength $far] sinks east of the partitions' edge on a branch of [expr {$steps + 1}] buffers"
}

# Keep the trunk as built through the tree, repair and routing. The nets of
# the register root and of the channel branch's last buffer stay free, since
# the builder builds the trees of the top's registers on them.
foreach name $trunk_cells {
  set_dont_touch [get_cells $name]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}
