# Partition constraints, functional mode

# core clock
create_clock -name core_clk -period 7.843 [get_ports clk]
set_clock_uncertainty -setup 0.235 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# mode
# Hold the test enable of the clock gates and the scan enable low, because
# nothing shifts in functional mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set port_inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]

# uncore to partition
# Every port is a register or feeds one, the reset included, so the uncore,
# its logic and the wire along the west column get 65% of the period and the
# partition the rest. The scan ports take the same split, though they carry
# nothing in this mode.
set_input_delay {*}$core_edge -max 5.098 $port_inputs
set_input_delay {*}$core_edge -min 0 $port_inputs
set_output_delay {*}$core_edge -max 5.098 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]
