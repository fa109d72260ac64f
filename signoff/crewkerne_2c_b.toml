# Top-level sign-off, revision B, release 1.4: the two-core derivative in
# the narrower outline, from revision A's netlist and partition

include = "signoff/crewkerne_2c.common.toml"

design = "designs/crewkerne_2c.json"

[vars]
pd = "build/pd/release_1_4"
core = "$pd/crew_core_2c/results/ihp-sg13g2/crew_core_2c/r14"
core_report = "build/signoff/crew_core_2c/report.json"

[files]
synth = "$pd/crewkerne_2c/synth/netlist.v"
def = "$pd/crewkerne_2c_b/results/ihp-sg13g2/crewkerne_2c_b/r14/6_final.def"
gds = "$pd/crewkerne_2c_b/results/ihp-sg13g2/crewkerne_2c_b/r14/6_final.gds"

[[macro]]
name = "crew_core"
lef = "$core/crew_core.lef"
gds = "$core/6_final.gds"
lib = { slow = "$core/crew_core_slow.lib", typical = "$core/crew_core_typ.lib", fast = "$core/crew_core_fast.lib" }
report = "$core_report"

# outline: revision A's 1,737.60 um by 2,177.28 um less the east twentieth of
# its width (181 sites of 0.48 um)
[[goal]]
figure = "die_width_um"
max = 1650.72

[[goal]]
figure = "die_height_um"
min = 2177.28
max = 2177.28

# Revision B lays out revision A's final netlist again, with the same spares.
[frozen]
start = "$pd/crewkerne_2c/results/ihp-sg13g2/crewkerne_2c/r14/6_final.v"
keep = ["ports", "logic"]
reason = "revision B starts from revision A's final netlist and keeps its logic, scan chains and spare cells; only sizes and buffers differ"
