# Scan flop swap

# Swap every flop for its scan twin before the power grid is built, because the
# swap fails on this kit once the grid is there. Until the chains are stitched,
# each scan input reads the flop's own output, which changes nothing while the
# scan enable is low.
set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
  utl::error FLW 901 "scan swap: the nets scan_en and test_mode must exist"
}

# collect flops
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    lappend flops $inst
  }
}

# swap flops
foreach inst $flops {
  set name [$inst getName]
  set scan_master [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend links [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $links {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect [dict get $links Q]
}
puts "scan swap: [llength $flops] flops swapped"

# Open the inferred clock gates in test mode, as the gates of the RTL are.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] eq $test_mode} continue
  $enable disconnect
  $enable connect $test_mode
  incr gates
}
puts "scan swap: $gates clock gates opened by test_mode"

# remove unused ties
set ties 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr ties
  }
}
puts "scan swap: $ties unused tie cells removed"
