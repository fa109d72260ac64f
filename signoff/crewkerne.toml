# Top-level sign-off, revision A

include = "signoff/crewkerne.common.toml"

design = "design.json"

[vars]
pd = "build/pd"

[files]
synth = "$pd/crewkerne/synth/netlist.v"
def = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/base/6_final.def"
gds = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/base/6_final.gds"

[[macro]]
name = "crew_core"
lef = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/crew_core.lef"
gds = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/6_final.gds"
lib = { slow = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/crew_core_slow.lib", typical = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/crew_core_typ.lib", fast = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/crew_core_fast.lib" }
