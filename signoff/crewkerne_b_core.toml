# Core partition sign-off, revision B

include = "signoff/crewkerne_b_core.common.toml"

design = "designs/crew_core.json"

[vars]
pd = "build/pd"
def = "results/ihp-sg13g2/crewkerne_b/crew_core/base/6_final.def"

# The repair on the routed layout takes the parasitics of a run with
# -D def=judge/5_3_fillcell.def, the routed layout before that repair.
[files]
synth = "$pd/crew_core/synth/netlist.v"
def = "$pd/crewkerne_b/crew_core/$def"
gds = "$pd/crewkerne_b/crew_core/results/ihp-sg13g2/crewkerne_b/crew_core/base/6_final.gds"

# Only the placement is laid out again, so the ports and the logic are held
# to revision A's partition.
[frozen]
start = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/6_final.def"
keep = ["ports", "logic"]
reason = "revision B lays out revision A's partition netlist again in a narrower outline"
