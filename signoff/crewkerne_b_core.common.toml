# Sign-off settings of crewkerne_b_core shared by its releases

include = "signoff/crew_core.limits.toml"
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

# Feed each rail where the chip's TopMetal2 straps cross the TopMetal1 straps,
# as for revision A's partition: one strap a rail in every 300 um of height,
# two rows 300 um apart, with one edge of the partition 300 um from the nearer
# row. In the 1,826.40 um by 793.80 um outline the VSS straps lie at
# 24.96 + 75.6k um and the VDD straps at 62.76 + 75.6k um, up to 1,801.56 um.
[power]
sources.VDD = [
  ["TopMetal1", 62.76, 300.00], ["TopMetal1", 138.36, 300.00], ["TopMetal1", 213.96, 300.00],
  ["TopMetal1", 289.56, 300.00], ["TopMetal1", 365.16, 300.00], ["TopMetal1", 440.76, 300.00],
  ["TopMetal1", 516.36, 300.00], ["TopMetal1", 591.96, 300.00], ["TopMetal1", 667.56, 300.00],
  ["TopMetal1", 743.16, 300.00], ["TopMetal1", 818.76, 300.00], ["TopMetal1", 894.36, 300.00],
  ["TopMetal1", 969.96, 300.00], ["TopMetal1", 1045.56, 300.00], ["TopMetal1", 1121.16, 300.00],
  ["TopMetal1", 1196.76, 300.00], ["TopMetal1", 1272.36, 300.00], ["TopMetal1", 1347.96, 300.00],
  ["TopMetal1", 1423.56, 300.00], ["TopMetal1", 1499.16, 300.00], ["TopMetal1", 1574.76, 300.00],
  ["TopMetal1", 1650.36, 300.00], ["TopMetal1", 1725.96, 300.00], ["TopMetal1", 1801.56, 300.00],
  ["TopMetal1", 62.76, 600.00], ["TopMetal1", 138.36, 600.00], ["TopMetal1", 213.96, 600.00],
  ["TopMetal1", 289.56, 600.00], ["TopMetal1", 365.16, 600.00], ["TopMetal1", 440.76, 600.00],
  ["TopMetal1", 516.36, 600.00], ["TopMetal1", 591.96, 600.00], ["TopMetal1", 667.56, 600.00],
  ["TopMetal1", 743.16, 600.00], ["TopMetal1", 818.76, 600.00], ["TopMetal1", 894.36, 600.00],
  ["TopMetal1", 969.96, 600.00], ["TopMetal1", 1045.56, 600.00], ["TopMetal1", 1121.16, 600.00],
  ["TopMetal1", 1196.76, 600.00], ["TopMetal1", 1272.36, 600.00], ["TopMetal1", 1347.96, 600.00],
  ["TopMetal1", 1423.56, 600.00], ["TopMetal1", 1499.16, 600.00], ["TopMetal1", 1574.76, 600.00],
  ["TopMetal1", 1650.36, 600.00], ["TopMetal1", 1725.96, 600.00], ["TopMetal1", 1801.56, 600.00],
]
sources.VSS = [
  ["TopMetal1", 24.96, 193.80], ["TopMetal1", 100.56, 193.80], ["TopMetal1", 176.16, 193.80],
  ["TopMetal1", 251.76, 193.80], ["TopMetal1", 327.36, 193.80], ["TopMetal1", 402.96, 193.80],
  ["TopMetal1", 478.56, 193.80], ["TopMetal1", 554.16, 193.80], ["TopMetal1", 629.76, 193.80],
  ["TopMetal1", 705.36, 193.80], ["TopMetal1", 780.96, 193.80], ["TopMetal1", 856.56, 193.80],
  ["TopMetal1", 932.16, 193.80], ["TopMetal1", 1007.76, 193.80], ["TopMetal1", 1083.36, 193.80],
  ["TopMetal1", 1158.96, 193.80], ["TopMetal1", 1234.56, 193.80], ["TopMetal1", 1310.16, 193.80],
  ["TopMetal1", 1385.76, 193.80], ["TopMetal1", 1461.36, 193.80], ["TopMetal1", 1536.96, 193.80],
  ["TopMetal1", 1612.56, 193.80], ["TopMetal1", 1688.16, 193.80], ["TopMetal1", 1763.76, 193.80],
  ["TopMetal1", 24.96, 493.80], ["TopMetal1", 100.56, 493.80], ["TopMetal1", 176.16, 493.80],
  ["TopMetal1", 251.76, 493.80], ["TopMetal1", 327.36, 493.80], ["TopMetal1", 402.96, 493.80],
  ["TopMetal1", 478.56, 493.80], ["TopMetal1", 554.16, 493.80], ["TopMetal1", 629.76, 493.80],
  ["TopMetal1", 705.36, 493.80], ["TopMetal1", 780.96, 493.80], ["TopMetal1", 856.56, 493.80],
  ["TopMetal1", 932.16, 493.80], ["TopMetal1", 1007.76, 493.80], ["TopMetal1", 1083.36, 493.80],
  ["TopMetal1", 1158.96, 493.80], ["TopMetal1", 1234.56, 493.80], ["TopMetal1", 1310.16, 493.80],
  ["TopMetal1", 1385.76, 493.80], ["TopMetal1", 1461.36, 493.80], ["TopMetal1", 1536.96, 493.80],
  ["TopMetal1", 1612.56, 493.80], ["TopMetal1", 1688.16, 493.80], ["TopMetal1", 1763.76, 493.80],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, which also joins the inferred clock gates' test enables to test_mode"

# outline: narrowed to leave revision B's uncore column 180 um wide, at
# revision A's area
[[goal]]
figure = "die_width_um"
max = 1826.4

[[goal]]
figure = "die_area_um2"
max = 1450203
