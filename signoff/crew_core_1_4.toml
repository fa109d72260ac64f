# Core partition sign-off, release 1.4: revision A's partition built again
# from the repaired RTL on release 1.3's floorplan, with spare cells

include = "signoff/crew_core.common.toml"

design = "designs/crew_core_1_4.json"

[vars]
pd = "build/pd/release_1_4_3c"
def = "results/ihp-sg13g2/crew_core/r14/6_final.def"

[files]
synth = "$pd/crew_core/synth/netlist.v"
def = "$pd/crew_core/$def"
gds = "$pd/crew_core/results/ihp-sg13g2/crew_core/r14/6_final.gds"

[frozen]
start = "build/pd/release_1_3/crew_core/results/ihp-sg13g2/crew_core/r13/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 lays the partition out again from new RTL and keeps release 1.3's outline, ports and pins"
