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
# A level may hold its partitions back from the east edge by
# PARTITION_EAST_GAP um.
set east_gap [expr {[info exists ::env(PARTITION_EAST_GAP)] ? $::env(PARTITION_EAST_GAP) : 0.0}]
set x [expr {$core_x1 - $width - $east_gap}]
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

# keep-out bands
# Keep cells out of a band round each partition, 2 um deep on its plain
# sides and 20 um on the side that holds its pins. The floorplan asks for
# 10 um there, but with 10 um the repair buffers crowded the middle
# partition's pin approach, where global routing then overflowed on Metal4
# edges by 11 tracks, against 5 with 20 um. Bands are clipped to the core
# area.
set core_box [list [expr {round($core_x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($core_x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]]
set bands 0
foreach inst $partitions {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  # find the pin side
  set touches {west 0 east 0 south 0 north 0}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] - $x0 < $dbu} { dict incr touches west }
    if {$x1 - [$pin xMax] < $dbu} { dict incr touches east }
    if {[$pin yMin] - $y0 < $dbu} { dict incr touches south }
    if {$y1 - [$pin yMax] < $dbu} { dict incr touches north }
  }
  set pin_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $touches] 0]

  # block each band
  foreach side {west east south north} {
    set depth [expr {round(($side eq $pin_side ? 20.0 : 2.0) * $dbu)}]
    switch $side {
      west  { set band [list [expr {$x0 - $depth}] $y0 $x0 $y1] }
      east  { set band [list $x1 $y0 [expr {$x1 + $depth}] $y1] }
      south { set band [list $x0 [expr {$y0 - $depth}] $x1 $y0] }
      north { set band [list $x0 $y1 $x1 [expr {$y1 + $depth}]] }
    }
    lassign $band b0 c0 b1 c1
    lassign $core_box k0 l0 k1 l1
    set b0 [expr {max($b0, $k0)}]
    set c0 [expr {max($c0, $l0)}]
    set b1 [expr {min($b1, $k1)}]
    set c1 [expr {min($c1, $l1)}]
    if {$b1 <= $b0 || $c1 <= $c0} continue
    odb::dbBlockage_create $block $b0 $c0 $b1 $c1
    incr bands
  }
  puts "partition placement: [$inst getName] pins on its $pin_side side"
}
puts "partition placement: $bands keep-out bands"
