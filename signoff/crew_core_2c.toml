# Core partition sign-off, release 1.4: release 1.3's partition netlist on
# the two-core derivative's floorplan, shared by both revisions

include = ["signoff/crew_core.limits.toml", "signoff/crew_core.settings.toml"]

design = "designs/crew_core_2c.json"

[vars]
pd = "build/pd/release_1_4"
def = "results/ihp-sg13g2/crew_core_2c/r14/6_final.def"

# The final layout is the spare stage's (variant r14). The flow's own
# extractions give -D def with the routed layout before the repair
# (judge/5_3_fillcell.def), the base layout before the spares, and the
# spare stage before its margin repair.
[files]
synth = "$pd/crew_core_2c/synth/netlist.v"
def = "$pd/crew_core_2c/$def"
gds = "$pd/crew_core_2c/results/ihp-sg13g2/crew_core_2c/r14/6_final.gds"

# Feed each rail where the chip's TopMetal2 straps cross the TopMetal1 straps,
# one strap a rail in every 300 um of height, as for release 1.3's partition.
# The rows lie where they leave the partition's south edge 300 um from the
# nearer row of VDD feeds, the least favourable place of that grid over it.
# The VSS straps lie at 24.96 + 75.6k um and the VDD straps at 62.76 + 75.6k um.
[power]
sources.VDD = [
  ["TopMetal1", 62.76, 300.00], ["TopMetal1", 138.36, 300.00], ["TopMetal1", 213.96, 300.00],
  ["TopMetal1", 289.56, 300.00], ["TopMetal1", 365.16, 300.00], ["TopMetal1", 440.76, 300.00],
  ["TopMetal1", 516.36, 300.00], ["TopMetal1", 591.96, 300.00], ["TopMetal1", 667.56, 300.00],
  ["TopMetal1", 743.16, 300.00], ["TopMetal1", 818.76, 300.00], ["TopMetal1", 894.36, 300.00],
  ["TopMetal1", 969.96, 300.00], ["TopMetal1", 1045.56, 300.00], ["TopMetal1", 1121.16, 300.00],
  ["TopMetal1", 1196.76, 300.00], ["TopMetal1", 1272.36, 300.00], ["TopMetal1", 1347.96, 300.00],
  ["TopMetal1", 1423.56, 300.00], ["TopMetal1", 62.76, 600.00], ["TopMetal1", 138.36, 600.00],
  ["TopMetal1", 213.96, 600.00], ["TopMetal1", 289.56, 600.00], ["TopMetal1", 365.16, 600.00],
  ["TopMetal1", 440.76, 600.00], ["TopMetal1", 516.36, 600.00], ["TopMetal1", 591.96, 600.00],
  ["TopMetal1", 667.56, 600.00], ["TopMetal1", 743.16, 600.00], ["TopMetal1", 818.76, 600.00],
  ["TopMetal1", 894.36, 600.00], ["TopMetal1", 969.96, 600.00], ["TopMetal1", 1045.56, 600.00],
  ["TopMetal1", 1121.16, 600.00], ["TopMetal1", 1196.76, 600.00], ["TopMetal1", 1272.36, 600.00],
  ["TopMetal1", 1347.96, 600.00], ["TopMetal1", 1423.56, 600.00], ["TopMetal1", 62.76, 900.00],
  ["TopMetal1", 138.36, 900.00], ["TopMetal1", 213.96, 900.00], ["TopMetal1", 289.56, 900.00],
  ["TopMetal1", 365.16, 900.00], ["TopMetal1", 440.76, 900.00], ["TopMetal1", 516.36, 900.00],
  ["TopMetal1", 591.96, 900.00], ["TopMetal1", 667.56, 900.00], ["TopMetal1", 743.16, 900.00],
  ["TopMetal1", 818.76, 900.00], ["TopMetal1", 894.36, 900.00], ["TopMetal1", 969.96, 900.00],
  ["TopMetal1", 1045.56, 900.00], ["TopMetal1", 1121.16, 900.00], ["TopMetal1", 1196.76, 900.00],
  ["TopMetal1", 1272.36, 900.00], ["TopMetal1", 1347.96, 900.00], ["TopMetal1", 1423.56, 900.00],
]
sources.VSS = [
  ["TopMetal1", 24.96, 171.12], ["TopMetal1", 100.56, 171.12], ["TopMetal1", 176.16, 171.12],
  ["TopMetal1", 251.76, 171.12], ["TopMetal1", 327.36, 171.12], ["TopMetal1", 402.96, 171.12],
  ["TopMetal1", 478.56, 171.12], ["TopMetal1", 554.16, 171.12], ["TopMetal1", 629.76, 171.12],
  ["TopMetal1", 705.36, 171.12], ["TopMetal1", 780.96, 171.12], ["TopMetal1", 856.56, 171.12],
  ["TopMetal1", 932.16, 171.12], ["TopMetal1", 1007.76, 171.12], ["TopMetal1", 1083.36, 171.12],
  ["TopMetal1", 1158.96, 171.12], ["TopMetal1", 1234.56, 171.12], ["TopMetal1", 1310.16, 171.12],
  ["TopMetal1", 1385.76, 171.12], ["TopMetal1", 24.96, 471.12], ["TopMetal1", 100.56, 471.12],
  ["TopMetal1", 176.16, 471.12], ["TopMetal1", 251.76, 471.12], ["TopMetal1", 327.36, 471.12],
  ["TopMetal1", 402.96, 471.12], ["TopMetal1", 478.56, 471.12], ["TopMetal1", 554.16, 471.12],
  ["TopMetal1", 629.76, 471.12], ["TopMetal1", 705.36, 471.12], ["TopMetal1", 780.96, 471.12],
  ["TopMetal1", 856.56, 471.12], ["TopMetal1", 932.16, 471.12], ["TopMetal1", 1007.76, 471.12],
  ["TopMetal1", 1083.36, 471.12], ["TopMetal1", 1158.96, 471.12], ["TopMetal1", 1234.56, 471.12],
  ["TopMetal1", 1310.16, 471.12], ["TopMetal1", 1385.76, 471.12], ["TopMetal1", 24.96, 771.12],
  ["TopMetal1", 100.56, 771.12], ["TopMetal1", 176.16, 771.12], ["TopMetal1", 251.76, 771.12],
  ["TopMetal1", 327.36, 771.12], ["TopMetal1", 402.96, 771.12], ["TopMetal1", 478.56, 771.12],
  ["TopMetal1", 554.16, 771.12], ["TopMetal1", 629.76, 771.12], ["TopMetal1", 705.36, 771.12],
  ["TopMetal1", 780.96, 771.12], ["TopMetal1", 856.56, 771.12], ["TopMetal1", 932.16, 771.12],
  ["TopMetal1", 1007.76, 771.12], ["TopMetal1", 1083.36, 771.12], ["TopMetal1", 1158.96, 771.12],
  ["TopMetal1", 1234.56, 771.12], ["TopMetal1", 1310.16, 771.12], ["TopMetal1", 1385.76, 771.12],
]
