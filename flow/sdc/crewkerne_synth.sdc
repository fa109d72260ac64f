# Top-level synthesis additions

# Cut paths into the wake domain from core_clk. Synthesis passes core_clk
# through the wake clock's test mux although test_mode is held low, and would
# time the wake counter against core_clk edges 0.3 ns after its own. Layout
# and sign-off follow the case analysis and never see these paths.
set_false_path -from [get_clocks core_clk] -to [get_clocks wake_clk]
