# Sign-off settings of the three-core and two-core tops

patience = 4

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/crewkerne_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/crewkerne_shift.sdc"]

# budgets of the ports in the modes that the specification's table leaves open
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "crew_core/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, which also joins the inferred clock gates' test enables to test_mode; the layout feeds each partition's scan inputs from a lockup latch in place of the RTL's chain through the partitions, and the partitions read them only while scan_en is high"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "idle_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout flow puts at each scan segment end that meets another clock domain or crosses into a partition"

# clock-domain crossings in func mode (Crewkerne specification, sections
# Clocks and Resets); shift mode holds the three resets and runs every
# register on core_clk, so it has no crossing
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_resets.u_core_sync.stage"]
modes = ["func"]
stages = 2
reason = "the core reset is asserted and released on core_clk edges: the pin feeds the first of two stages at its data input"

[[crossing]]
scheme = "synchroniser"
from = ["u_resets.u_wake_sync.stage[1]"]
to = ["u_wake.u_running_sync.meta"]
modes = ["func"]
stages = 2
reason = "the released wake reset reaches core_clk through two stages and marks the captured wake count valid"

[[crossing]]
scheme = "synchroniser"
from = ["u_wake.count[0]"]
to = ["u_wake.u_tick_sync.meta"]
modes = ["func"]
stages = 2
reason = "bit 0 of the wake count reaches core_clk through two stages, and each change of it captures the whole count"

[[crossing]]
scheme = "qualified"
from = ["u_wake.count"]
to = ["u_wake.time_count"]
modes = ["func"]
reason = "the count is captured on core_clk only in the cycle after a change of bit 0 is seen through u_wake.u_tick_sync, and then stays stable for a whole wake_clk period; the capture clock gate follows from that synchroniser and from u_wake.u_running_sync"
