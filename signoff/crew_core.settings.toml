# Sign-off settings of the partition in every release

patience = 3

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/crew_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/crew_core_shift.sdc"]

# partition port budgets, derived in the specification from the top's
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.098]
output_ns = [0.0, 5.098]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, which also joins the inferred clock gates' test enables to test_mode"
