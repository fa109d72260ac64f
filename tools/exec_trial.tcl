# Trial synthesis of one execute copy

set out $::env(SYNTH_OUT)
puts "trial synthesis: crew_exec into $out"

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Bar the same cells as the levels' synthesis.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate*}

# sources
read_rtl -top crew_exec $::env(SYNTH_FILES)

# registers and clock gates
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# constraints
# The partition's clock, uncertainty and derates apply as they are. Its port
# budgets do not fit the copy, whose inputs come from the pipeline registers
# beside it, so every input arrives at the clock edge instead.
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}
set copy_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock core_clk $copy_inputs
set_output_delay 0 -clock core_clk [all_outputs]

# build
file mkdir $out
synthesize
write_netlist $out/netlist.v
puts "trial synthesis: netlist written"

# bypass path into the sub-products
set bypass_starts [get_ports {ex_rs1_bypass* ex_rs2_bypass* bypass_* ex_rs1_value* ex_rs2_value*}]
set decode_starts [get_ports {ex_op*}]
set sub_products [get_cells {mem_sub_sum* mem_sub_carry*}]
report_checks -from $bypass_starts -to $sub_products -path_count 1 > $out/bypass_to_sub_products.txt
report_checks -from $decode_starts -to $sub_products -path_count 1 > $out/decode_to_sub_products.txt
report_checks -from $bypass_starts -to $sub_products -path_count 50 -format end > $out/sub_product_ends.txt

# whole copy
report_results > $out/results.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 10 -format end > $out/worst_ends.txt
report_checks -path_count 1 > $out/worst_path.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
puts "trial synthesis: done, reports in $out"
