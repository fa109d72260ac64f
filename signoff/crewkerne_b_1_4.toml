# Top-level sign-off, revision B, release 1.4: the narrower top laid out
# again on release 1.3's floorplan around the 1.4 partition, with spares

include = ["signoff/crewkerne_1_4.common.toml", "signoff/crewkerne_b.outline.toml"]

design = "designs/crewkerne_1_4.json"

[vars]
pd = "build/pd/release_1_4_3c"
core = "$pd/crewkerne_b/crew_core/results/ihp-sg13g2/crewkerne_b/crew_core/r14"

[files]
synth = "$pd/crewkerne/synth/netlist.v"
def = "$pd/crewkerne_b/results/ihp-sg13g2/crewkerne_b/r14/6_final.def"
gds = "$pd/crewkerne_b/results/ihp-sg13g2/crewkerne_b/r14/6_final.gds"

[[macro]]
name = "crew_core"
lef = "$core/crew_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/crew_core_slow.lib", typical = "$core/crew_core_typ.lib", fast = "$core/crew_core_fast.lib" }

[frozen]
start = "build/pd/release_1_3/crewkerne_b/results/ihp-sg13g2/crewkerne_b/r13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays the top out again around the new partition and keeps release 1.3's outline, ports and pins"
