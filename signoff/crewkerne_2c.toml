# Top-level sign-off, revision A, release 1.4: the two-core derivative

include = "signoff/crewkerne_2c.common.toml"

design = "designs/crewkerne_2c.json"

[vars]
pd = "build/pd/release_1_4"
core = "$pd/crew_core_2c/results/ihp-sg13g2/crew_core_2c/r14"
core_report = "build/signoff/crew_core_2c/report.json"

[files]
synth = "$pd/crewkerne_2c/synth/netlist.v"
def = "$pd/crewkerne_2c/results/ihp-sg13g2/crewkerne_2c/r14/6_final.def"
gds = "$pd/crewkerne_2c/results/ihp-sg13g2/crewkerne_2c/r14/6_final.gds"

[[macro]]
name = "crew_core"
lef = "$core/crew_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/crew_core_slow.lib", typical = "$core/crew_core_typ.lib", fast = "$core/crew_core_fast.lib" }
report = "$core_report"
