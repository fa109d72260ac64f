# Core partition sign-off, metal-only trial: release 1.1's change made on
# release 1.0's layout with spare cells, in metal and vias alone

include = "signoff/crew_core.common.toml"

design = "designs/crew_core_1_1.json"

[vars]
pd = "build/pd"
def = "results/ihp-sg13g2/crew_core/mo/6_final.def"

[files]
synth = "$pd/release_1_1/crew_core/synth/netlist.v"
def = "$pd/crew_core/$def"
gds = "$pd/crew_core/results/ihp-sg13g2/crew_core/mo/6_final.gds"

# The trial wires spare cells that the start already holds and only
# disconnects the old enable gate, so every cell, fill included, keeps its
# master and place.
[frozen]
start = "$pd/crew_core/results/ihp-sg13g2/crew_core/mo0/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 1.1's change is made on release 1.0's layout with spare cells in metal and vias alone: spares are rewired and the old enable gate's output is disconnected, and no cell is added, moved, resized or removed"
