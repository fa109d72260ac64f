# Top-level sign-off, revision B, release 1.2: release 1.1's top layout with
# spare cells, around the partition of release 1.2

include = "signoff/crewkerne_b.common.toml"

design = "designs/crewkerne_1_1.json"

[vars]
pd = "build/pd"
core = "$pd/crewkerne_b/crew_core/results/ihp-sg13g2/crewkerne_b/crew_core/r12"

# The top's own RTL is release 1.0's and its synthesis reads the partition as
# a black box by its ports, which releases 1.1 and 1.2 keep, so its netlist
# is release 1.0's.
[files]
synth = "$pd/crewkerne/synth/netlist.v"
def = "$pd/crewkerne_b/results/ihp-sg13g2/crewkerne_b/r12/6_final.def"
gds = "$pd/crewkerne_b/results/ihp-sg13g2/crewkerne_b/r12/6_final.gds"

[[macro]]
name = "crew_core"
lef = "$core/crew_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/crew_core_slow.lib", typical = "$core/crew_core_typ.lib", fast = "$core/crew_core_fast.lib" }

[frozen]
start = "$pd/crewkerne_b/results/ihp-sg13g2/crewkerne_b/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds spare cells on fill to release 1.1's top layout and moves or removes no released cell"
