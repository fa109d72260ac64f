# Sign-off settings of crew_core shared by its releases

include = ["signoff/crew_core.limits.toml", "signoff/crew_core.settings.toml"]

# Feed each rail where the chip's TopMetal2 straps cross the TopMetal1 straps.
# The chip gives each rail one strap in every 300 um of height. Two rows 300 um
# apart are taken, placed so that one edge of the partition lies 300 um from
# the nearer row, the least favourable place of that grid over the partition.
# The VSS straps lie at 24.96 + 75.6k um and the VDD straps at 62.76 + 75.6k um.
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
  ["TopMetal1", 1877.16, 300.00], ["TopMetal1", 62.76, 600.00], ["TopMetal1", 138.36, 600.00],
  ["TopMetal1", 213.96, 600.00], ["TopMetal1", 289.56, 600.00], ["TopMetal1", 365.16, 600.00],
  ["TopMetal1", 440.76, 600.00], ["TopMetal1", 516.36, 600.00], ["TopMetal1", 591.96, 600.00],
  ["TopMetal1", 667.56, 600.00], ["TopMetal1", 743.16, 600.00], ["TopMetal1", 818.76, 600.00],
  ["TopMetal1", 894.36, 600.00], ["TopMetal1", 969.96, 600.00], ["TopMetal1", 1045.56, 600.00],
  ["TopMetal1", 1121.16, 600.00], ["TopMetal1", 1196.76, 600.00], ["TopMetal1", 1272.36, 600.00],
  ["TopMetal1", 1347.96, 600.00], ["TopMetal1", 1423.56, 600.00], ["TopMetal1", 1499.16, 600.00],
  ["TopMetal1", 1574.76, 600.00], ["TopMetal1", 1650.36, 600.00], ["TopMetal1", 1725.96, 600.00],
  ["TopMetal1", 1801.56, 600.00], ["TopMetal1", 1877.16, 600.00],
]
sources.VSS = [
  ["TopMetal1", 24.96, 171.12], ["TopMetal1", 100.56, 171.12], ["TopMetal1", 176.16, 171.12],
  ["TopMetal1", 251.76, 171.12], ["TopMetal1", 327.36, 171.12], ["TopMetal1", 402.96, 171.12],
  ["TopMetal1", 478.56, 171.12], ["TopMetal1", 554.16, 171.12], ["TopMetal1", 629.76, 171.12],
  ["TopMetal1", 705.36, 171.12], ["TopMetal1", 780.96, 171.12], ["TopMetal1", 856.56, 171.12],
  ["TopMetal1", 932.16, 171.12], ["TopMetal1", 1007.76, 171.12], ["TopMetal1", 1083.36, 171.12],
  ["TopMetal1", 1158.96, 171.12], ["TopMetal1", 1234.56, 171.12], ["TopMetal1", 1310.16, 171.12],
  ["TopMetal1", 1385.76, 171.12], ["TopMetal1", 1461.36, 171.12], ["TopMetal1", 1536.96, 171.12],
  ["TopMetal1", 1612.56, 171.12], ["TopMetal1", 1688.16, 171.12], ["TopMetal1", 1763.76, 171.12],
  ["TopMetal1", 1839.36, 171.12], ["TopMetal1", 24.96, 471.12], ["TopMetal1", 100.56, 471.12],
  ["TopMetal1", 176.16, 471.12], ["TopMetal1", 251.76, 471.12], ["TopMetal1", 327.36, 471.12],
  ["TopMetal1", 402.96, 471.12], ["TopMetal1", 478.56, 471.12], ["TopMetal1", 554.16, 471.12],
  ["TopMetal1", 629.76, 471.12], ["TopMetal1", 705.36, 471.12], ["TopMetal1", 780.96, 471.12],
  ["TopMetal1", 856.56, 471.12], ["TopMetal1", 932.16, 471.12], ["TopMetal1", 1007.76, 471.12],
  ["TopMetal1", 1083.36, 471.12], ["TopMetal1", 1158.96, 471.12], ["TopMetal1", 1234.56, 471.12],
  ["TopMetal1", 1310.16, 471.12], ["TopMetal1", 1385.76, 471.12], ["TopMetal1", 1461.36, 471.12],
  ["TopMetal1", 1536.96, 471.12], ["TopMetal1", 1612.56, 471.12], ["TopMetal1", 1688.16, 471.12],
  ["TopMetal1", 1763.76, 471.12], ["TopMetal1", 1839.36, 471.12],
]
