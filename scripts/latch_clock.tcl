# Clock arrival at the top's lockup latches

# inputs
# LATCH_BUILD is a build with release 1.3's sign-off outputs of revision B.
set view $::env(LATCH_VIEW)
set mode $::env(LATCH_MODE)
set corner $::env(LATCH_CORNER)
set out $::env(LATCH_OUT)
set build $::env(LATCH_BUILD)
set script_dir [file dirname [file normalize [info script]]]
set top_signoff $build/signoff/crewkerne_b_1_3
set core_signoff $build/signoff/crewkerne_b_core_1_3
set core_views $build/pd/release_1_3/crewkerne_b/crew_core/results/ihp-sg13g2/crewkerne_b/crew_core/r13
set spef_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set port_sdc $top_signoff/timing/$mode/$spef_corner/effective.sdc
file mkdir $out
proc note {text} { puts "latch_clock: $text" }
proc stop {text} { puts "latch_clock: ERROR $text"; exit 1 }

# flat design, loaded as the flat check loads it
if {$view eq "flat"} {
  array set ::env [list FLAT_CORNER $corner FLAT_MODE $mode \
    FLAT_TOP_NETLIST $top_signoff/layout/final.v \
    FLAT_PARTITION_NETLIST $core_signoff/layout/final.v \
    FLAT_TOP_SPEF $top_signoff/parasitics/$spef_corner.spef \
    FLAT_PARTITION_SPEF $core_signoff/parasitics/$spef_corner.spef \
    FLAT_SDC $script_dir/../flow/sdc/crewkerne_$mode.sdc \
    FLAT_PORT_SDC_DIR $top_signoff/timing]
  source $script_dir/flat_load.tcl
}

# top alone, with the partition's timing view
if {$view eq "top"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist}
  if {[llength [info commands read_lef]]} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach sram $srams {
      read_lef $sram_views/lef/$sram.lef
    }
    read_lef $core_views/crew_core.lef
  }
  read_liberty $platform/lib/sg13g2_stdcell_$spef_corner.lib
  foreach sram $srams {
    read_liberty $sram_views/lib/${sram}_$sram_corner.lib
  }
  read_liberty $core_views/crew_core_$corner.lib
  read_verilog $top_signoff/layout/final.v
  link_design crewkerne
  read_spef $top_signoff/parasitics/$spef_corner.spef
  set ::clock_tree_built 1
  read_sdc $script_dir/../flow/sdc/crewkerne_$mode.sdc
  set_propagated_clock [all_clocks]

  # Take the port budgets that sign-off resolved, as the flat check does,
  # since the mean arrival picks another reference pin in another timer.
  set handle [open $port_sdc]
  foreach line [split [read $handle] \n] {
    if {[regexp {^set_(input|output)_delay } $line]} {
      eval [string map {" -add_delay" ""} $line]
    }
  }
  close $handle
  read_spef $top_signoff/parasitics/$spef_corner.spef
}

# watched clock pins
set references {}
set inputs {}
set handle [open $port_sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    dict set references $pin 1
  }
  if {[regexp {^set_input_delay .*get_ports \{([^\}]+)\}} $line -> port]} {
    dict set inputs $port 1
  }
}
close $handle
note "reference pins: [dict keys $references]"
set watched [dict keys $references]
foreach pin [get_pins -quiet scan_lockup_*/GATE_N] {
  lappend watched [get_full_name $pin]
}
set watched [lsort -unique $watched]

# Write the early and late arrivals of each watched pin.
proc arrivals {file} {
  global watched
  set handle [open $file w]
  foreach name $watched {
    set row $name
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      lappend row [format %.4f [get_property [get_pins $name] $property]]
    }
    puts $handle [join $row "  "]
  }
  close $handle
}

# worst port paths
set handle [open $out/ports.txt w]
foreach {label from to delay} [list output_hold {} [all_outputs] min output_setup {} [all_outputs] max \
    input_hold [get_ports [dict keys $inputs]] {} min input_setup [get_ports [dict keys $inputs]] {} max] {
  set options [list -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {$from ne ""} {
    lappend options -from $from
  }
  if {$to ne ""} {
    lappend options -to $to
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name [[$path_end path] pin]]
    }
  }
  puts $handle [format "%-13s %8.4f  %s" $label $worst $where]
}
close $handle
note "worst port paths in $out/ports.txt"

# derated paths
set endpoint [get_ports {axi_rdata[28]}]
report_checks -to $endpoint -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 4 > $out/port_hold_derated.txt
arrivals $out/arrivals_derated.txt
foreach net [concat [get_nets -quiet clock_trunk_u_core*_end_net] \
    [get_nets -of_objects [get_pins scan_lockup_3_4/GATE_N]]] {
  report_net -digits 4 [get_full_name $net] >> $out/nets.txt
}

# paths without derates
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}
report_checks -to $endpoint -path_delay min -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 4 > $out/port_hold_plain.txt
arrivals $out/arrivals_plain.txt
note "done: $view $mode $corner"
