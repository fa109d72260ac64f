# Top-level sign-off, revision A, release 1.1: release 1.0's top layout
# around the partition after its functional ECO

include = "signoff/crewkerne.common.toml"

design = "designs/crewkerne_1_1.json"

[vars]
pd = "build/pd"
core = "$pd/crew_core/results/ihp-sg13g2/crew_core/eco1"

# The top's own RTL is release 1.0's and its synthesis reads the partition as
# a black box by its ports, which release 1.1 keeps, so its netlist is
# release 1.0's.
[files]
synth = "$pd/crewkerne/synth/netlist.v"
def = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/eco1/6_final.def"
gds = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/eco1/6_final.gds"

[[macro]]
name = "crew_core"
lef = "$core/crew_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/crew_core_slow.lib", typical = "$core/crew_core_typ.lib", fast = "$core/crew_core_fast.lib" }

# Release 1.1 leaves the top's own layout as released: its final DEF is
# release 1.0's, byte for byte, which the own check of release 1.1 shows by
# digest. The frozen check refuses a start that equals the final layout, so
# it compares the top against release 1.0's final netlist, in the kinds that
# a netlist carries.
[frozen]
start = "$pd/crewkerne/results/ihp-sg13g2/crewkerne/base/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "release 1.1 changes only the partition, by a functional ECO inside it, and keeps its pins, so the top stays release 1.0's"
