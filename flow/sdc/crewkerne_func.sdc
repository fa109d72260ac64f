# Top-level constraints, functional mode

# core clock
create_clock -name core_clk -period 7.843 [get_ports core_clk]

# control clock
# Create the divided clock on the test clock mux after the divider, because a
# clock on the divider's own output stops the tree builder. Before mapping,
# the mux is still its wrapper, whose output pin stands in for the cell's.
set ctl_mux [get_cells -quiet u_clocks.u_ctl_mux/*]
if {![llength $ctl_mux]} {
  set ctl_mux [get_cells u_clocks.u_ctl_mux]
}
create_generated_clock -name ctl_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins -of_objects $ctl_mux -filter "direction == output"]

# wake clock
create_clock -name wake_clk -period 30517.578 [get_ports wake_clk]

# uncertainty
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode
# Hold the test enable of the clock gates and muxes and the scan enable low,
# because nothing shifts in functional mode.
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
set ctl_edge [at_mean_arrival ctl_clk]

# AXI4-Lite slave
# The budget counts from the mean arrival of ctl_clk at its registers. The
# clock tree must hold that to the mean arrival of core_clk, so that the
# budget counts from the control edge of core_clk, which is all the system
# sees, and the divider's latency stays inside the block.
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$ctl_edge -max 7.8 $axi_inputs
set_input_delay {*}$ctl_edge -min 0 $axi_inputs
set_output_delay {*}$ctl_edge -max 7.8 $axi_outputs
set_output_delay {*}$ctl_edge -min 0 $axi_outputs
set_output_delay {*}$core_edge -max 3.9 [get_ports ctl_phase]
set_output_delay {*}$core_edge -min 0 [get_ports ctl_phase]

# AHB-Lite master
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$core_edge -max 3.9 $ahb_inputs
set_input_delay {*}$core_edge -min 0 $ahb_inputs
set_output_delay {*}$core_edge -max 3.9 $ahb_outputs
set_output_delay {*}$core_edge -min 0 $ahb_outputs

# stimulation stream
set_input_delay {*}$core_edge -max 2.9 [get_ports stim_ready]
set_input_delay {*}$core_edge -min 0 [get_ports stim_ready]
set_output_delay {*}$core_edge -max 2.9 [get_ports {stim_data* stim_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {stim_data* stim_valid}]

# interrupts and safety monitor
set_input_delay {*}$core_edge -max 3.5 [get_ports irq_src*]
set_input_delay {*}$core_edge -min 0 [get_ports irq_src*]
set_output_delay {*}$core_edge -max 3.5 [get_ports mon_*]
set_output_delay {*}$core_edge -min 0 [get_ports mon_*]

# scan
# The chains carry nothing in this mode. Their ports get half the period.
set_input_delay {*}$core_edge -max 3.9 [get_ports scan_in*]
set_input_delay {*}$core_edge -min 0 [get_ports scan_in*]
set_output_delay {*}$core_edge -max 3.9 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# resets
# The reset pins are asynchronous and go only into reset synchronisers, so
# bound them to one period instead of timing them to a clock.
set reset_ports [get_ports {core_rst_n ctl_rst_n wake_rst_n}]
set_max_delay 7.843 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# wake crossings
# Bit 0 of the wake count and the wake reset pass synchronisers into core_clk,
# and the whole count is taken only once bit 0 has settled, so bound these
# paths to one core_clk period and leave out hold. The same bound covers the
# scan path from the lockup latch after each chain's wake registers to the
# next core_clk register's scan input, which carries nothing while scan_en
# is low.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks wake_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks wake_clk] -to [get_clocks core_clk]

# Bound ctl_clk's paths into the wake domain like a crossing. The wake
# registers take no data from ctl_clk; the only such paths run from the
# lockup latch that ends each chain's control segment to the first wake
# register's scan input, which carries nothing while scan_en is low.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks wake_clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks wake_clk]
