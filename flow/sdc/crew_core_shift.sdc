# Partition constraints, scan shift mode

# scan clock
create_clock -name scan_clk -period 40 [get_ports clk]
set_clock_uncertainty -setup 0.235 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# mode
# Open every clock gate and select the scan data of every register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold the reset high, as the tester does while the chains shift.
set_case_analysis 1 [get_ports rst_n]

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
set scan_edge [at_mean_arrival scan_clk]
set port_inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en rst_n}]]

# every port
# The scan budget of 10 ns holds for the chains and for every other port,
# which carries nothing while the chains shift.
set_input_delay {*}$scan_edge -max 10 $port_inputs
set_input_delay {*}$scan_edge -min 0 $port_inputs
set_output_delay {*}$scan_edge -max 10 [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
