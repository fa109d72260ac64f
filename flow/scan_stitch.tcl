# Scan chain stitching

# Stitch the scan flops of this level into eight chains by where the first
# global placement put them. At the top, chain k runs from scan_in[k] through
# the uncore's segment k and then chain k of each partition in turn to
# scan_out[k]. A lockup latch, open while its clock is low, ends every run of
# flops that meets another clock domain or crosses into a partition, so that
# skew between the two trees costs half a period and never a hold failure.
namespace eval scan {
  variable block [ord::get_db_block]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable chains 8
  variable added 0
}

# Return the output pin or port that drives a net.
proc scan::driver {net} {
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
  return NULL
}

# Name the clock that reaches a clock pin, by walking back through buffers,
# clock gates and the test clock muxes to a port.
proc scan::clock_domain {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set source [scan::driver $net]
    if {$source eq "NULL"} {
      return [$net getName]
    }
    if {[string match *dbBTerm* $source]} {
      return [$source getName]
    }
    set inst [$source getInst]
    foreach {pattern domain} {*ctl_mux* ctl_clk *wake_mux* wake_clk} {
      if {[string match $pattern [$inst getName]]} {
        return $domain
      }
    }
    set next NULL
    foreach pin {CLK A A0} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return unknown
}

proc scan::location {inst} {
  variable dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Group the flops into units that must stay together and in order: the
# stages of a synchroniser, so that no chain ends on a first stage. Each unit
# is {x y flops}.
proc scan::units {flops} {
  set groups [dict create]
  foreach inst $flops {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*_sync)\.stage\[([0-9]+)\]} $name -> key stage]} {
    } elseif {[regexp {^(.*_sync)\.(meta|q)(\[[0-9]+\])?} $name -> prefix which bit]} {
      set key $prefix$bit
      set stage [expr {$which eq "meta" ? 0 : 1}]
    } else {
      set key $name
      set stage 0
    }
    dict lappend groups $key [list $stage $inst]
  }
  set result {}
  dict for {key members} $groups {
    set ordered [lmap member [lsort -integer -index 0 $members] {lindex $member 1}]
    lassign [scan::location [lindex $ordered 0]] x y
    lappend result [list $x $y $ordered]
  }
  return $result
}

# Order the units of one chain as a U: out along the long side of their
# box in one half and back in the other, so that both ends lie near the start.
proc scan::order {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width >= $height} {
    set along 0
    set across 1
  } else {
    set along 1
    set across 0
  }
  set sorted [lsort -real -index $across $units]
  set half [expr {[llength $sorted] / 2}]
  set out [lsort -real -increasing -index $along [lrange $sorted 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index $along [lrange $sorted $half end]]
  concat $out $back
}

# Split units into the chains, south to north, so that chain k gets the
# counts given in targets.
proc scan::split {units targets} {
  set sorted [lsort -real -index 1 [lsort -real -index 0 $units]]
  set parts {}
  set index 0
  set total 0
  set limit 0
  foreach target $targets {
    incr limit $target
    set part {}
    while {$index < [llength $sorted] && $total < $limit} {
      set unit [lindex $sorted $index]
      lappend part $unit
      incr total [llength [lindex $unit 2]]
      incr index
    }
    lappend parts $part
  }
  return $parts
}

# Split as scan::split does, but fill each chain to exactly its count: a
# unit that would carry a chain past its count waits for the next chain, and
# the nearest single flops after it fill the chain instead. Without this, a
# synchroniser's pair across a boundary makes one chain a flop long and the
# next a flop short.
proc scan::split_exact {units targets} {
  set sorted [lsort -real -index 1 [lsort -real -index 0 $units]]
  set parts {}
  foreach target $targets {
    set part {}
    set count 0
    while {[llength $sorted] && $count < $target} {
      set index 0
      while {$index < [llength $sorted] && $count + [llength [lindex $sorted $index 2]] > $target} {
        incr index
      }
      if {$index == [llength $sorted]} {
        set index 0
      }
      set unit [lindex $sorted $index]
      set sorted [lreplace $sorted $index $index]
      lappend part $unit
      incr count [llength [lindex $unit 2]]
    }
    lappend parts $part
  }
  lset parts end [concat [lindex $parts end] $sorted]
  return $parts
}

proc scan::count {units} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  return $total
}

proc scan::new_net {name} {
  variable block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 931 "scan stitch: net $name exists"
  }
  return $net
}

proc scan::new_inst {master name} {
  variable block
  variable added
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  incr added
  return $inst
}

# Put a lockup latch behind net data, open while clock is low, and return
# the net of its output.
proc scan::lockup {name data clock} {
  set latch [scan::new_inst sg13g2_dllrq_1 $name]
  set tie [scan::new_inst sg13g2_tiehi ${name}_tie]
  set high [scan::new_net ${name}_reset_b]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data
  [$latch findITerm GATE_N] connect $clock
  set output [scan::new_net ${name}_q]
  [$latch findITerm Q] connect $output
  return $output
}

# Chain a unit list behind net, and return the net at its end.
proc scan::thread {units net} {
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [scan::new_net "[$inst getName]_scan_q"]
        $output connect $net
      }
    }
  }
  return $net
}

# Drive output port name from net, through the buffer that already drives
# the port where there is one.
proc scan::drive_port {name net} {
  variable block
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  set source [expr {$port_net eq "NULL" ? "NULL" : [scan::driver $port_net]}]
  if {$source ne "NULL" && [string match *dbITerm* $source] && [[$source getInst] findITerm A] ne "NULL"} {
    set input [[$source getInst] findITerm A]
    $input disconnect
    $input connect $net
    return
  }
  if {$source ne "NULL" && [string match *dbITerm* $source]} {
    $source disconnect
  }
  $port disconnect
  $port connect $net
}

proc scan::port_net {name} {
  variable block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [scan::new_net $name]
    $port connect $net
  }
  return $net
}

# collect flops and partitions
set scan_flops {}
set scan_partitions {}
foreach inst [$scan::block getInsts] {
  set master [$inst getMaster]
  if {[string match sg13g2_sdf* [$master getName]]} {
    lappend scan_flops $inst
  } elseif {[$master isBlock] && [$master findMTerm "scan_in\[0\]"] ne "NULL"} {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend scan_partitions [list $index $inst]
  }
}
set scan_partitions [lmap entry [lsort -integer -index 0 $scan_partitions] {lindex $entry 1}]
puts "scan stitch: [llength $scan_flops] flops, [llength $scan_partitions] partitions"

# Sort the flops by clock domain: the control clock's first, then the wake
# clock's, then the core clock's. The chain then enters on a register that
# is synchronous with scan_in, meets the wake domain only at the two lockup
# latches around its wake registers, and enters the partitions from a
# core_clk register. The functional constraints bound the paths from the
# control latch into the first wake register and from the wake latch into
# the next core_clk register, and time every other step as synchronous.
set scan_domains [dict create]
foreach inst $scan_flops {
  dict lappend scan_domains [scan::clock_domain [$inst findITerm CLK]] $inst
}
set scan_domain_order {}
foreach domain {ctl_clk wake_clk core_clk clk} {
  if {[dict exists $scan_domains $domain]} {
    lappend scan_domain_order $domain
  }
}
foreach domain [lsort [dict keys $scan_domains]] {
  if {$domain ni $scan_domain_order} {
    lappend scan_domain_order $domain
  }
}
dict for {domain members} $scan_domains {
  puts "scan stitch: domain $domain, [llength $members] flops"
}
if {[dict exists $scan_domains unknown]} {
  utl::error FLW 932 "scan stitch: [llength [dict get $scan_domains unknown]] flops without a clock port"
}

# Split each domain into the chains. Remainders rotate over the chains so
# that whole chains differ by one flop at most.
set scan_parts [dict create]
set scan_offset 0
foreach domain $scan_domain_order {
  set members [dict get $scan_domains $domain]
  set base [expr {[llength $members] / $scan::chains}]
  set extra [expr {[llength $members] % $scan::chains}]
  set targets {}
  for {set k 0} {$k < $scan::chains} {incr k} {
    lappend targets [expr {$base + (($k - $scan_offset + $scan::chains) % $scan::chains < $extra)}]
  }
  set scan_offset [expr {($scan_offset + $extra) % $scan::chains}]
  if {[info exists ::env(SCAN_SPLIT)] && $::env(SCAN_SPLIT) eq "exact"} {
    dict set scan_parts $domain [scan::split_exact [scan::units $members] $targets]
  } else {
    dict set scan_parts $domain [scan::split [scan::units $members] $targets]
  }
}

# Free the partitions' scan pins from the connections of the netlist.
set scan_old_nets {}
foreach partition $scan_partitions {
  for {set k 0} {$k < $scan::chains} {incr k} {
    foreach pin [list "scan_in\[$k\]" "scan_out\[$k\]"] {
      set iterm [$partition findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend scan_old_nets [$iterm getNet]
      }
      $iterm disconnect
    }
  }
}

# stitch chains
for {set k 0} {$k < $scan::chains} {incr k} {
  set net [scan::port_net "scan_in\[$k\]"]
  set length 0
  set previous_clock NULL
  set latches 0
  foreach domain $scan_domain_order {
    set units [scan::order [lindex [dict get $scan_parts $domain] $k]]
    if {![llength $units]} continue
    if {$previous_clock ne "NULL"} {
      set net [scan::lockup scan_lockup_${k}_$latches $net $previous_clock]
      incr latches
    }
    set net [scan::thread $units $net]
    incr length [scan::count $units]
    set previous_clock [[[lindex $units end 2 end] findITerm CLK] getNet]
  }
  foreach partition $scan_partitions {
    set clock [[$partition findITerm clk] getNet]
    set net [scan::lockup scan_lockup_${k}_$latches $net $clock]
    incr latches
    [$partition findITerm "scan_in\[$k\]"] connect $net
    set net [scan::new_net scan_chain_${k}_[$partition getName]]
    [$partition findITerm "scan_out\[$k\]"] connect $net
  }
  scan::drive_port "scan_out\[$k\]" $net
  puts "scan stitch: chain $k, $length flops of this level, $latches lockup latches"
}

# Remove the nets and ties that the chains replaced.
foreach net [lsort -unique $scan_old_nets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
set scan_ties 0
foreach inst [$scan::block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr scan_ties
  }
}
puts "scan stitch: $scan::added cells added, $scan_ties unused tie cells removed"
