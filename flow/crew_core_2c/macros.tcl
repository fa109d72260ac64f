# Partition SRAM placement, two-core derivative

# The north row holds the instruction memory and its check bits at the west
# end, R0 and facing south. The south row holds the data check bits and the
# data memory at the east end, mirrored (MX) to face north, which leaves the
# south-west corner to the load and bus ports beside the west pins. The
# checkpoint memory stands alone in the band between the rows, as
# CKPT_ISLAND selects.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set site 0.48
set row 3.78
set gap 12.0
set pin_keepout 10.0
set rim 2.0

# Find each SRAM by the wrapper that holds it.
proc find_sram {block wrapper} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 981 "macro placement: [llength $found] SRAMs in $wrapper, expected 1"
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
set north_y [snap [expr {$top - [height_of $imem_data]}] $core_y0 $row]
put_macro $imem_data $core_x0 $north_y R0
set x [snap [expr {$core_x0 + [width_of $imem_data] + $gap}] $core_x0 $site]
put_macro $imem_check $x $north_y R0

# south row
set x [snap [expr {$core_x1 - [width_of $dmem_data]}] $core_x0 $site]
put_macro $dmem_data $x $core_y0 MX
set x [snap [expr {$x - $gap - [width_of $dmem_check]}] $core_x0 $site]
put_macro $dmem_check $x $core_y0 MX
set south_top [expr {$core_y0 + [height_of $dmem_data]}]

# checkpoint island
# The island stands CKPT_ISLAND_GAP above the data memory's pin edge, or
# midway between the two rows' pin edges where that is empty. Its far side
# keeps one strap pitch (75.6 um) and the rim from the core's edge, so that
# the rows beside it are crossed by a VDD and a VSS strap and keep their
# rails.
set island $::env(CKPT_ISLAND)
set island_gap $::env(CKPT_ISLAND_GAP)
set island_ends [expr {$::env(CKPT_ISLAND_ENDS) eq "" ? $rim : $::env(CKPT_ISLAND_ENDS)}]
set margin [expr {75.6 + $rim}]
if {$island_gap eq ""} {
  set y [snap [expr {($south_top + $north_y - [height_of $ckpt]) / 2}] $core_y0 $row]
} else {
  set y [snap [expr {$south_top + $island_gap}] $core_y0 $row]
}
switch $island {
  east_r0 {
    set x [snap [expr {$core_x1 - $margin - [width_of $ckpt]}] $core_x0 $site]
    set orientation R0
  }
  east_mx {
    set x [snap [expr {$core_x1 - $margin - [width_of $ckpt]}] $core_x0 $site]
    set orientation MX
  }
  flush_r0 {
    set x [snap [expr {$core_x1 - [width_of $ckpt]}] $core_x0 $site]
    set orientation R0
  }
  west_r0 {
    set x [snap [expr {$core_x0 + $margin}] $core_x0 $site]
    set orientation R0
  }
  default {
    utl::error FLW 982 "macro placement: unknown CKPT_ISLAND $island (east_r0, east_mx, flush_r0 or west_r0)"
  }
}
put_macro $ckpt $x $y $orientation
puts "macro placement: checkpoint island $island, [format %.2f [expr {$y - $south_top}]] um above the data memory,\
  [format %.2f [expr {$north_y - $y - [height_of $ckpt]}]] um below the north row"

# Keep cells off a strip before each macro's pin edge, so that every pin can
# be reached, and off a narrow rim on the other sides.
foreach inst [list $imem_data $imem_check $ckpt $dmem_data $dmem_check] {
  set box [$inst getBBox]
  set ends [expr {$inst eq $ckpt ? $island_ends : $rim}]
  set x0 [expr {[$box xMin] / double($dbu) - $ends}]
  set y0 [expr {[$box yMin] / double($dbu) - $rim}]
  set x1 [expr {[$box xMax] / double($dbu) + $ends}]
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

# Drop the rows in the 12 um gaps between the SRAMs of a row, whose rails no
# pair of supply straps would feed.
cut_rows -row_min_width 20
