# Reset crossings of releases 1.0 to 1.3, whose control, wake and divider
# resets are asserted at once (Crewkerne specification, section Resets, as
# those releases built it)

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
to = ["u_resets.u_divider_sync.stage"]
modes = ["func"]
stages = 2
reason = "the divider is reset while both pins are low, at once, and released on core_clk through two stages"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_resets.u_ctl_sync.stage"]
modes = ["func"]
stages = 2
reason = "the control reset is asserted at once and released on ctl_clk through two stages"

[[crossing]]
scheme = "reset"
from = ["wake_rst_n"]
to = ["u_resets.u_wake_sync.stage"]
modes = ["func"]
stages = 2
reason = "the wake reset is asserted at once and released on wake_clk through two stages"
