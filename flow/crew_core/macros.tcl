# Partition SRAM placement

# The SRAMs' pins all lie on their bottom edge, so the north row stays R0 and
# faces south, and the south row is mirrored (MX) to face north. The pipeline
# fills the band between them and reaches both rows' pins.
#
# North row, west to east: instruction data, instruction check bits, a channel,
# checkpoint memory. South row, east end: data check bits, data memory. The
# checkpoint memory sits over the data memory because the undo log and the
# rollback move words between the two. The south-west corner is left to the
# load and bus ports beside the partition pins on the west edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set site 0.48
set row 3.78
set gap 12.0

# Find each SRAM by the wrapper that holds it.
proc find_sram {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "macro placement: [llength $found] SRAMs in $wrapper, expected 1"
  }
  return [lindex $found 0]
}

# Snap down to the site grid across and the row grid up.
proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc width_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getWidth]
}

proc height_of {inst} {
  ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# Place a macro at {x y} (lower left, microns) and fix it.
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts "macro placement: [$inst getName] at $x $y $orientation"
}

set imem_data [find_sram $block u_imem_data]
set imem_check [find_sram $block u_imem_check]
set ckpt [find_sram $block u_ckpt_mem]
set dmem_data [find_sram $block u_dmem_data]
set dmem_check [find_sram $block u_dmem_check]

# north row
set top [snap $core_y1 $core_y0 $row]
set x $core_x0
put_macro $imem_data $x [snap [expr {$top - [height_of $imem_data]}] $core_y0 $row] R0
set x [snap [expr {$x + [width_of $imem_data] + $gap}] $core_x0 $site]
put_macro $imem_check $x [snap [expr {$top - [height_of $imem_check]}] $core_y0 $row] R0
set x [snap [expr {$core_x1 - [width_of $ckpt]}] $core_x0 $site]
put_macro $ckpt $x [snap [expr {$top - [height_of $ckpt]}] $core_y0 $row] R0

# south row
set x [snap [expr {$core_x1 - [width_of $dmem_data]}] $core_x0 $site]
put_macro $dmem_data $x $core_y0 MX
set x [snap [expr {$x - $gap - [width_of $dmem_check]}] $core_x0 $site]
put_macro $dmem_check $x $core_y0 MX

# Keep cells off a strip before each row of pins, so that every pin can be
# reached, and off a narrow rim on the other sides.
set pin_keepout 10.0
set rim 2.0
foreach inst [list $imem_data $imem_check $ckpt $dmem_data $dmem_check] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $rim}]
  set y0 [expr {[$box yMin] / double($dbu) - $rim}]
  set x1 [expr {[$box xMax] / double($dbu) + $rim}]
  set y1 [expr {[$box yMax] / double($dbu) + $rim}]
  if {[$inst getOrient] eq "R0"} {
    set y0 [expr {[$box yMin] / double($dbu) - $pin_keepout}]
  } else {
    set y1 [expr {[$box yMax] / double($dbu) + $pin_keepout}]
  }
  set x0 [expr {max($x0, $core_x0)}]
  set y0 [expr {max($y0, $core_y0)}]
  set x1 [expr {min($x1, $core_x1)}]
  set y1 [expr {min($y1, $core_y1)}]
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Drop the rows in the 12 um gaps between the SRAMs of a row. No pair of
# supply straps crosses a gap that narrow, so their rails would float.
cut_rows -row_min_width 20
