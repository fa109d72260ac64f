# Two-core top partition placement

# Stack the two partitions flush with the east edge, one channel between
# them, with the stimulation output registers at the channel's east end and
# the keep-out bands, as release 1.0's top does.
source [file join [file dirname [info script]] .. crewkerne macros.tcl]

# Keep the interrupt and wake logic at the column's south end, beside the
# irq_src and wake_clk pins, and the monitor registers at its north end,
# beside the mon_ pins. Both are regions that other cells may share, and
# they end at the keep-out band in front of the partitions' pins.
set column_east [expr {[[[lindex $partitions 0] getBBox] xMin] - round(20 * $dbu)}]
set column_west [expr {round($core_x0 * $dbu)}]
set end_height [expr {round(120 * $dbu)}]

proc column_region {block name pattern box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {!$members} {
    utl::error FLW 953 "two-core placement: no cell matches $pattern for region $name"
  }
  puts "two-core placement: $members cells in region $name"
}

set south [expr {round($core_y0 * $dbu)}]
set north [expr {round($core_y1 * $dbu)}]
column_region $block irq_wake {^u_(irq|wake)\.} \
  [list $column_west $south $column_east [expr {$south + $end_height}]]
column_region $block monitor {^u_monitor\.} \
  [list $column_west [expr {$north - $end_height}] $column_east $north]
