# Top-level sign-off, revision A, release 1.4: the top laid out again on
# release 1.2's floorplan around the 1.4 partition, with spare cells

include = "signoff/crewkerne_1_4.common.toml"

design = "designs/crewkerne_1_4.json"

[vars]
pd = "build/pd/release_1_4_3c"
core = "$pd/crew_core/results/ihp-sg13g2/crew_core/r14"

[files]
synth = "$pd/crewkerne/synth/netlist.v"
def = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/r14/6_final.def"
gds = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/r14/6_final.gds"

[[macro]]
name = "crew_core"
lef = "$core/crew_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/crew_core_slow.lib", typical = "$core/crew_core_typ.lib", fast = "$core/crew_core_fast.lib" }

[frozen]
start = "build/pd/release_1_3/crewkerne/results/ihp-sg13g2/crewkerne/r13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays the top out again around the new partition and keeps release 1.3's outline, ports and pins"
