# Spare sites freed for fill

# Take out the blockages that spare_sites.tcl left, found by their size, so
# that fill covers the sites and the spare stage can place its clusters there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {round($::env(SPARE_SITE_WIDTH) * $dbu)}]
set row_height [[lindex [$block getRows] 0] getBBox]
set height [expr {$::env(SPARE_SITE_ROWS) * ([$row_height yMax] - [$row_height yMin])}]
set freed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] == $width && [$box dy] == $height && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr freed
  }
}
if {$freed == 0} {
  utl::error FLW 972 "spare sites: no site of $::env(SPARE_SITE_ROWS) rows by $::env(SPARE_SITE_WIDTH) um to free"
}
puts "spare sites: $freed sites freed for fill"
