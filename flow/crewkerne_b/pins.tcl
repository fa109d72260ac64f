# Revision B pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# read revision A's signal pins
# Each pin is kept with its layer, its shape about the origin and its place,
# all in revision A's database units.
set path $::env(REVISION_A_PINS)
set channel [open $path]
set units 0
set section 0
set pins [dict create]
set name ""
set signal 0
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^UNITS DISTANCE MICRONS ([0-9]+) ;} $line -> units]} continue
  if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \) ;} $line \
      -> a_x0 a_y0 a_x1 a_y1]} continue
  if {[regexp {^PINS [0-9]+ ;} $line]} {
    set section 1
    continue
  }
  if {!$section} continue
  if {$line eq "END PINS"} break
  if {[regexp {^- (\S+) \+ NET .* \+ USE (\S+)} $line -> name use]} {
    set signal [expr {$use ni {POWER GROUND}}]
    if {$signal} {
      dict set pins $name {}
    }
  } elseif {!$signal} {
    continue
  } elseif {[regexp {^\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)$} \
      $line -> layer x0 y0 x1 y1]} {
    dict set pins $name shape [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) N ;$} $line -> status x y]} {
    dict set pins $name place [list $x $y]
  } elseif {$line ne "+ PORT"} {
    utl::error FLW 931 "revision B pins: unread line in $path: $line"
  }
}
close $channel
if {!$section || !$units || ![info exists a_x1]} {
  utl::error FLW 932 "revision B pins: no units, die area or pins in $path"
}

# place them
# Revision A's pins lie flush with its die, so a pin whose shape ends on the
# east edge is an east pin, and it keeps its distance from the east edge.
set east_shift [expr {[ord::dbu_to_microns [$die xMax]] - double($a_x1) / $units}]
set counts [dict create north 0 south 0 east 0 west 0]
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength $ports] != [dict size $pins]} {
  utl::error FLW 933 "revision B pins: [llength $ports] signal ports, but $path has [dict size $pins]"
}
foreach port $ports {
  if {![dict exists $pins $port shape] || ![dict exists $pins $port place]} {
    utl::error FLW 934 "revision B pins: $port is not placed in $path"
  }
  lassign [dict get $pins $port shape] layer x0 y0 x1 y1
  lassign [dict get $pins $port place] x y
  set side [expr {$x + $x1 == $a_x1 ? "east" : $x + $x0 == $a_x0 ? "west" :
                  $y + $y0 == $a_y0 ? "south" : $y + $y1 == $a_y1 ? "north" : "none"}]
  if {$side eq "none"} {
    utl::error FLW 935 "revision B pins: $port lies on no edge of revision A's die"
  }
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  if {$side eq "east"} {
    lset location 0 [expr {[lindex $location 0] + $east_shift}]
  }
  place_pin -pin_name $port -layer $layer -location $location \
    -pin_size [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
  dict incr counts $side
}
puts "revision B pins: [dict size $pins] pins from $path, east pins moved by [format %.2f $east_shift] um"
dict for {side count} $counts {
  puts "revision B pins: $count on the $side edge"
}
