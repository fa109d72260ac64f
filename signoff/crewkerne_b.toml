# Top-level sign-off, revision B

include = "signoff/crewkerne_b.common.toml"

design = "design.json"

[vars]
pd = "build/pd"
core = "$pd/crewkerne_b/crew_core/results/ihp-sg13g2/crewkerne_b/crew_core/base"

[files]
synth = "$pd/crewkerne/synth/netlist.v"
def = "$pd/crewkerne_b/results/ihp-sg13g2/crewkerne_b/base/6_final.def"
gds = "$pd/crewkerne_b/results/ihp-sg13g2/crewkerne_b/base/6_final.gds"

# revision B's own layout of the partition
[[macro]]
name = "crew_core"
lef = "$core/crew_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/crew_core_slow.lib", typical = "$core/crew_core_typ.lib", fast = "$core/crew_core_fast.lib" }

# Placement, clock tree, outline and the east pins' shapes are laid out
# again, so only the ports, the logic and the order of the pins along each
# edge are held to revision A's final layout.
[frozen]
start = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/base/6_final.def"
keep = ["ports", "logic", "pin_order"]
reason = "revision B is laid out from revision A's frozen netlist in a narrower outline, and its east pins move onto the new edge"
