# Core partition sign-off, release 1.2: revision B's partition of release
# 1.1 with spare cells

include = "signoff/crewkerne_b_core.common.toml"

design = "designs/crew_core_1_1.json"

[vars]
pd = "build/pd"
def = "results/ihp-sg13g2/crewkerne_b/crew_core/r12/6_final.def"

[files]
synth = "$pd/release_1_1/crew_core/synth/netlist.v"
def = "$pd/crewkerne_b/crew_core/$def"
gds = "$pd/crewkerne_b/crew_core/results/ihp-sg13g2/crewkerne_b/crew_core/r12/6_final.gds"

[frozen]
start = "$pd/crewkerne_b/crew_core/results/ihp-sg13g2/crewkerne_b/crew_core/eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 adds spare cells on fill to release 1.1's layout and moves or removes no released cell"
