# Partition placement

# Stack the partitions from south to north in the order of their hart ids,
# flush with the east edge, so that the uncore column along the west edge
# faces every partition's pins. The first partition sits on the south edge,
# the last on the north edge, and the channels between them share what is left.
set block [ord::get_db_block]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set row 3.78

# find partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crew_core"} {
    regexp {u_core([0-9]+)$} [$inst getName] -> index
    lappend partitions [list $index $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set count [llength $partitions]
if {$count < 2} {
  utl::error FLW 921 "partition placement: $count partitions found"
}

# stack them
set master [[lindex $partitions 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set spare [expr {$core_y1 - $core_y0 - $count * $height}]
set channel [expr {floor($spare / ($count - 1) / $row + 1e-6) * $row}]
set x [expr {$core_x1 - $width}]
set y $core_y0
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "partition placement: %s at %.2f %.2f" [$inst getName] $x $y]
  set y [expr {$y + $height + $channel}]
}

# Keep the stimulation output registers at the east end of the first channel,
# beside the stim_ pins, as a region that other cells may share.
set dbu [$block getDbUnitsPerMicron]
set low [[[lindex $partitions 0] getBBox] yMax]
set high [[[lindex $partitions 1] getBBox] yMin]
set east [expr {round($core_x1 * $dbu)}]
set region [odb::dbRegion_create $block stim_output]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$east - round(40 * $dbu)}] $low $east $high
set group [odb::dbGroup_create $region stim_output]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^u_stim\.stim_(data|valid)} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "partition placement: $members stimulation output registers at the east end of the first channel"
