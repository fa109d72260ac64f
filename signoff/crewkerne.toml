# Top-level sign-off, revision A

include = "signoff/crewkerne.limits.toml"
design = "design.json"
patience = 4

[vars]
pd = "build/pd"

[files]
synth = "$pd/crewkerne/synth/netlist.v"
def = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/base/6_final.def"
gds = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "crew_core"
lef = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/crew_core.lef"
gds = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/6_final.gds"
lib = { slow = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/crew_core_slow.lib", typical = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/crew_core_typ.lib", fast = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/crew_core_fast.lib" }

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, which also joins the inferred clock gates' test enables to test_mode"

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "idle_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the layout flow puts at each scan segment end that meets another clock domain or crosses into a partition"
