# Core partition sign-off

include = "signoff/crew_core.common.toml"

design = "designs/crew_core.json"

[vars]
pd = "build/pd"
def = "results/ihp-sg13g2/crew_core/base/6_final.def"

# The repair on the routed layout takes the parasitics of a run with
# -D def=judge/5_3_fillcell.def, the routed layout before that repair.
[files]
synth = "$pd/crew_core/synth/netlist.v"
def = "$pd/crew_core/$def"
gds = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/6_final.gds"
