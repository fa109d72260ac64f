# Final layout of one level at one corner

proc stop {message} {
  puts "Error: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    stop "missing input $path"
  }
  return $path
}

set top $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set layout $::env(HANDOFF_LAYOUT)

# Liberty and parasitics of each corner: cells, SRAMs, extraction
set corner_names {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
if {![dict exists $corner_names $corner]} {
  stop "no corner $corner: slow, typ or fast"
}
lassign [dict get $corner_names $corner] cell_library sram_corner extraction

# libraries
read_liberty [need $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib]
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty [need $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}

# The top is timed against its partitions' timing views, as sign-off does.
if {$::env(HANDOFF_PARTITION_VIEWS) ne ""} {
  read_liberty [need $::env(HANDOFF_PARTITION_VIEWS)/crew_core_$corner.lib]
}

# netlist and parasitics
read_verilog [need $layout/layout/final.v]
link_design $top
set parasitics [need $layout/parasitics/$extraction.spef]
read_spef $parasitics

# Apply the constraints with on-chip variation and every check that sign-off
# makes, then read the parasitics again, because a load that the constraints
# set is timed wrongly until then. Sign-off propagates every clock, while a
# hand-off file must do so itself, so the check reads one with propagate 0.
proc constrain {sdc {propagate 1}} {
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $sdc]
  if {$propagate} {
    foreach clock [all_clocks] {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_spef $::parasitics
}

# Print a report command's text into a string.
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Write the facts that the check compares: worst slack of all paths and of
# the port paths, and every port's delays without their values.
proc write_facts {file} {
  set handle [open $file w]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  foreach {side check} {max setup min hold} {
    regexp {worst slack \S+ (\S+)} [captured report_worst_slack -$side -digits 6] -> worst
    puts $handle "worst\t$check\tall\t$worst"
    foreach {kind ports} [list from $inputs to $outputs] {
      set worst {}
      foreach path [find_timing_paths -$kind $ports -path_delay $side -group_path_count 1] {
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
      }
      if {![dict size $worst]} {
        stop "no $check path $kind the ports"
      }
      dict for {clock slack} $worst {
        puts $handle "worst\t$check\t$kind $clock\t[format %.6f $slack]"
      }
    }
  }
  set constraints [file rootname $file].written.sdc
  write_sdc -no_timestamp -digits 6 $constraints
  set source [open $constraints]
  set delays {}
  foreach line [split [read $source] \n] {
    if {[regexp {^set_(input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] (.*)\[get_ports \{(.+)\}\]$} \
           $line -> direction clock options port]} {
      set sides {}
      foreach side {min max} {
        if {[string match "*-$side*" $options]} {
          lappend sides $side
        }
      }
      if {![llength $sides]} {
        set sides {min max}
      }
      foreach side $sides {
        lappend delays "delay\t$direction\t$port\t$clock\t$side"
      }
    }
  }
  close $source
  puts $handle [join [lsort -unique $delays] \n]
  close $handle
}
