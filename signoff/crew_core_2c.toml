# Core partition sign-off, release 1.4: release 1.3's partition netlist on
# the two-core derivative's floorplan, shared by both revisions

include = "signoff/crew_core.common.toml"

design = "designs/crew_core_2c.json"

[vars]
pd = "build/pd/release_1_4"

[files]
synth = "$pd/crew_core_2c/synth/netlist.v"
def = "$pd/crew_core_2c/results/ihp-sg13g2/crew_core_2c/base/6_final.def"
gds = "$pd/crew_core_2c/results/ihp-sg13g2/crew_core_2c/base/6_final.gds"
