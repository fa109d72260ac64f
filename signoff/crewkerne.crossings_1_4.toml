# Reset crossings of release 1.4, whose control, wake and divider resets are
# asserted on edges of their clocks (Crewkerne specification, section
# Resets)

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
to = ["u_resets.u_divider_sync.stage"]
modes = ["func"]
stages = 2
reason = "the divider is reset while both pins are low; the pins feed the first of two core_clk stages at its data input, so the reset is asserted and released on core_clk edges"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_resets.ctl_stage"]
modes = ["func"]
stages = 2
reason = "the control reset is asserted and released on ctl_clk edges: the pin feeds the first of two stages at its data input, which the start synchroniser clears while the divider stops ctl_clk"

[[crossing]]
scheme = "reset"
from = ["wake_rst_n"]
to = ["u_resets.u_wake_sync.stage"]
modes = ["func"]
stages = 2
reason = "the wake counter's reset is asserted and released on wake_clk edges: the pin feeds the first of two stages at its data input"

[[crossing]]
scheme = "reset"
from = ["wake_rst_n"]
to = ["u_resets.u_time_sync.stage"]
modes = ["func"]
stages = 2
reason = "the wake reset reaches the core side's view of TIME at once through two wake_clk stages, released with the counter"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_time_sync.stage[1]"]
to = ["u_wake.u_running_sync.meta"]
modes = ["func"]
stages = 2
reason = "the wake reset as the core side sees it reaches core_clk through two stages and marks the captured wake count invalid at once"
