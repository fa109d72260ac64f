# Whole scan chains of the two-core top

# Stitch as every level does, then balance the whole chains, scan_in[k]
# through the uncore's segment k and chain k of both partitions to
# scan_out[k]. The partitions' chains differ by a flop, so the stitch's own
# even split leaves whole chains three flops apart. SCAN_WHOLE selects how:
# split gives the uncore's core_clk segments the complement of the partition
# chains, and pair threads each long chain of the south partition with a
# short chain of the north one.
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# Read the partition's chain lengths, traced from its netlist.
set whole_partition_chains {}
set handle [open $::env(SCAN_PARTITION_CHAINS)]
foreach line [split [string trim [read $handle]] \n] {
  if {![regexp {^chain ([0-9]+) ([0-9]+)$} $line -> index length] || $index != [llength $whole_partition_chains]} {
    utl::error FLW 941 "scan whole: cannot read '$line' in $::env(SCAN_PARTITION_CHAINS)"
  }
  lappend whole_partition_chains $length
}
close $handle
if {[llength $whole_partition_chains] != $scan::chains || [llength $scan_partitions] != 2} {
  utl::error FLW 942 "scan whole: [llength $whole_partition_chains] partition chains and [llength $scan_partitions] partitions"
}
if {[lindex $scan_domain_order end] ne "core_clk"} {
  utl::error FLW 943 "scan whole: the chains do not end in core_clk flops ($scan_domain_order)"
}

# Count each chain's flops of this level outside the core_clk domain.
set whole_other {}
for {set k 0} {$k < $scan::chains} {incr k} {
  set count 0
  foreach domain [lrange $scan_domain_order 0 end-1] {
    incr count [scan::count [lindex [dict get $scan_parts $domain] $k]]
  }
  lappend whole_other $count
}
set whole_core [dict get $scan_parts core_clk]
set whole_pairs {}
for {set k 0} {$k < $scan::chains} {incr k} {
  lappend whole_pairs $k
}

switch $::env(SCAN_WHOLE) {
  split {
    # Give the core_clk segments the flops that the partitions and the other
    # domains leave to each whole chain, the odd flops going to the chains
    # with the shortest rest.
    set rests {}
    set total [scan::count [concat {*}$whole_core]]
    for {set k 0} {$k < $scan::chains} {incr k} {
      set rest [expr {[lindex $whole_other $k] + 2 * [lindex $whole_partition_chains $k]}]
      lappend rests [list $k $rest]
      incr total $rest
    }
    set targets [lrepeat $scan::chains 0]
    set rank 0
    foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $rests]] {
      lassign $entry k rest
      set whole [expr {$total / $scan::chains + ($rank < $total % $scan::chains)}]
      if {$whole - $rest < 1} {
        utl::error FLW 944 "scan whole: chain $k leaves [expr {$whole - $rest}] core_clk flops"
      }
      lset targets $k [expr {$whole - $rest}]
      incr rank
    }

    # Note where each core_clk segment starts and the latch that ends it.
    set entries {}
    set exits {}
    for {set k 0} {$k < $scan::chains} {incr k} {
      set ordered [scan::order [lindex $whole_core $k]]
      lappend entries [[[lindex $ordered 0 2 0] findITerm SCD] getNet]
      set exit {}
      foreach iterm [[[[lindex $ordered end 2 end] findITerm Q] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_dllrq_1" && [[$iterm getMTerm] getName] eq "D"} {
          lappend exit $iterm
        }
      }
      if {[llength $exit] != 1} {
        utl::error FLW 945 "scan whole: chain $k's core_clk segment ends in [llength $exit] lockup latches"
      }
      lappend exits $exit
    }

    # Split the flops again and thread each segment between the same ends.
    set whole_core [scan::split_exact [scan::units [concat {*}[lmap part $whole_core {
      concat {*}[lmap unit $part {lindex $unit 2}]
    }]]] $targets]
    for {set k 0} {$k < $scan::chains} {incr k} {
      set net [scan::thread [scan::order [lindex $whole_core $k]] [lindex $entries $k]]
      [lindex $exits $k] disconnect
      [lindex $exits $k] connect $net
    }
  }
  pair {
    # Thread the south partition's chains in order of length, longest
    # first, into the north partition's, shortest first.
    set south [lsort -integer -decreasing -index 1 [lsort -integer -index 0 \
      [lmap k $whole_pairs {list $k [lindex $whole_partition_chains $k]}]]]
    set north [lsort -integer -index 1 [lsort -integer -index 0 \
      [lmap k $whole_pairs {list $k [lindex $whole_partition_chains $k]}]]]
    foreach first $south second $north {
      lset whole_pairs [lindex $first 0] [lindex $second 0]
    }
    set partition [lindex $scan_partitions 1]
    set inputs {}
    set outputs {}
    for {set k 0} {$k < $scan::chains} {incr k} {
      lappend inputs [[$partition findITerm "scan_in\[$k\]"] getNet]
      lappend outputs [[$partition findITerm "scan_out\[$k\]"] getNet]
      [$partition findITerm "scan_in\[$k\]"] disconnect
      [$partition findITerm "scan_out\[$k\]"] disconnect
    }
    for {set k 0} {$k < $scan::chains} {incr k} {
      set other [lindex $whole_pairs $k]
      [$partition findITerm "scan_in\[$other\]"] connect [lindex $inputs $k]
      [$partition findITerm "scan_out\[$other\]"] connect [lindex $outputs $k]
    }
  }
  default {
    utl::error FLW 946 "scan whole: SCAN_WHOLE is '$::env(SCAN_WHOLE)', not split or pair"
  }
}

# report the whole chains
set whole_lengths {}
for {set k 0} {$k < $scan::chains} {incr k} {
  set own [expr {[lindex $whole_other $k] + [scan::count [lindex $whole_core $k]]}]
  set whole [expr {$own + [lindex $whole_partition_chains $k] + \
    [lindex $whole_partition_chains [lindex $whole_pairs $k]]}]
  lappend whole_lengths $whole
  puts "scan whole: chain $k, $own flops of this level, north partition chain [lindex $whole_pairs $k], $whole flops in all"
}
puts "scan whole: $::env(SCAN_WHOLE), whole chains [tcl::mathfunc::min {*}$whole_lengths] to [tcl::mathfunc::max {*}$whole_lengths] flops"
