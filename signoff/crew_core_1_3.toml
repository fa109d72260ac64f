# Core partition sign-off, release 1.3: revision A's partition built again
# from the 1.3 RTL on release 1.2's floorplan, with spare cells

include = "signoff/crew_core.common.toml"

design = "designs/crew_core_1_3.json"

[vars]
pd = "build/pd/release_1_3"
def = "results/ihp-sg13g2/crew_core/r13/6_final.def"

[files]
synth = "$pd/crew_core/synth/netlist.v"
def = "$pd/crew_core/$def"
gds = "$pd/crew_core/results/ihp-sg13g2/crew_core/r13/6_final.gds"

[frozen]
start = "build/pd/crew_core/results/ihp-sg13g2/crew_core/r12/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.3 lays the partition out again from new RTL and keeps release 1.2's outline, ports and pins"
