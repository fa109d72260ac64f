# Core partition sign-off, release 1.1: revision A's partition after the
# functional ECO on its release 1.0 layout

include = "signoff/crew_core.common.toml"

design = "designs/crew_core_1_1.json"

[vars]
pd = "build/pd"
def = "results/ihp-sg13g2/crew_core/eco1/6_final.def"

[files]
synth = "$pd/release_1_1/crew_core/synth/netlist.v"
def = "$pd/crew_core/$def"
gds = "$pd/crew_core/results/ihp-sg13g2/crew_core/eco1/6_final.gds"

# The ECO adds nine cells on runs of fill and removes the one gate whose
# output it no longer reads: _19634_, the old enable of the interval
# counter's clock gates.
[frozen]
start = "$pd/crew_core/results/ihp-sg13g2/crew_core/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_19634_"]
reason = "release 1.1 changes the interval counter's enable by a functional ECO on release 1.0's layout: the gate that the patch leaves unread is removed"
