run,level,rtl_commit,stage,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,utilisation,record
synth-1,crew_core,bd605f5,synthesis,-0.51 (estimate),,not timed,not run,not run,504760,,synthesis_first.rst
synth-1,crewkerne,bd605f5,synthesis,-0.34 (estimate),,not timed,not run,not run,97738,,synthesis_first.rst
synth-0,crewkerne,bd605f5,synthesis,-0.99 (estimate),,not timed,not run,not run,99835,,synthesis_wake_clock.rst
place-1,crew_core,bd605f5,3_6_place_repair_timing,0.380,0.000,0.054,0.099 (placement density),not run,595459,0.752,placement_first.rst
place-1,crewkerne,bd605f5,3_6_place_repair_timing,1.492,0.000,0.089,0.094 (placement density),not run,126683,0.604,placement_first.rst
place-2,crewkerne,bd605f5,3_6_place_repair_timing,1.365,0.000,0.091,0.094 (placement density),not run,127561,0.604,placement_first.rst
early-1,crewkerne,bd605f5,3_6_place_repair_timing (constraints only),,,,,,,,constraints_early.rst
early-1,crew_core,bd605f5,3_6_place_repair_timing (constraints only),,,,,,,,constraints_early.rst
place-3,crew_core,8e8dbc3,3_6_place_repair_timing,0.312,0.000,0.058,0.099 (placement density),not run,606066,0.760,placement_first.rst
place-3,crewkerne,8e8dbc3,3_6_place_repair_timing,0.951,0.000,0.078,0.099 (placement density),not run,126193,0.610,placement_first.rst
cts-1,crew_core,8e8dbc3,4_1_cts (SRAM clocks 0.5 ns early),0.389 (placement wires),0.000,0.051,not run,not run,626627,0.774,routing_first.rst
grt-1,crew_core,8e8dbc3,5_1_grt (SRAM clocks 0.3 ns early),0.582,0.000,0.052,15 (global route),not run,625983,0.774,routing_first.rst
grt-1,crewkerne,8e8dbc3,5_1_grt (first tree),-4.323,-34.377,0.052,not read,not run,,,routing_first.rst
grt-4,crewkerne,8e8dbc3,5_1_grt (trunk on Metal4 and Metal5; divider tapped early),0.667,0.000,0.051,850 (global route),not run,,,routing_first.rst
route-2,crew_core,ef72724,6_final,0.143,0.000,0.050,33 (global route),0,,0.780,routing_first.rst
route-2,crewkerne,ef72724,6_final,0.530,0.000,0.010,337 (global route),0,,,routing_first.rst
cts-core,crew_core,6a85c25,4_1_cts (tree step trials on one placement),,,,,,,,core_clock_tree.rst
core-1,crew_core,6a85c25,6_final (TopMetal1 grid; root gate beside the clock pin; routed repair on sign-off parasitics),0.058 (sign-off),0.000,0.052 (sign-off),24 (global route),0,,,core_routed_repair.rst
core-2,crew_core,6a85c25,6_final (routed repair keeps 0.1 ns of hold),0.046 (sign-off),0.000,0.140 (sign-off),24 (global route),0,631743,0.778,core_routed_repair.rst
core-3,crew_core,47b7e79,6_final (core-2 remade through the sign-off extraction rule),0.046 (sign-off),0.000,0.140 (sign-off),24 (global route),0,631743,0.778,core_routed_repair.rst
top-base,crewkerne,6a85c25,6_final (scripts of 223a540),-0.476,-3.750,0.072,911 (global route),not read,,,top_scan_hold.rst
grt-5,crewkerne,6a85c25,5_1_grt (own trunk; 10 um bands),0.404,0.000,0.051,886 (global route),not run,,,top_clock_trunk.rst
grt-6,crewkerne,6a85c25,5_1_grt (Metal2 0.40 Metal4 0.10; 20 um pin band),0.310,0.000,0.050,0 (global route; 7 after repair),not run,,,top_column_routing.rst
route-3,crewkerne,6a85c25,6_final (scan order; partition 223a540),0.719,0.000,0.066,0 (4 after repair),0,143770,0.612,top_scan_hold.rst
route-4,crewkerne,6a85c25,6_final (channel branch; divider 0.95; partition 6ba5295),1.003,0.000,0.067,1 (5 after repair),150 (straps on partition TopMetal1; sign-off 0),141812,0.611,top_clock_trunk.rst
revb-1,crewkerne_b,4e69ef6,5_1_grt (partition reused; global route stopped),+0.981 (placement),0.000 (placement),not timed,19086 (global route),not run,128663,0.644,revb_floorplan.rst
revb-4,crewkerne_b,4e69ef6,5_1_grt (partition reused; Metal2 adjustment 0.3 trial),not timed,,not timed,9729 (global route),not run,,,revb_floorplan.rst
revb-7,crewkerne_b,4e69ef6,6_final (partition 1826.40 x 793.80),0.093,0.000,0.070,2835 (global route),0,151883 (routed),0.664 (routed),revb_signoff.rst
revb-10,crewkerne_b,4e69ef6 (scripts 77677e2),5_1_grt (partition reused; global route stopped),+0.699 (placement),0.000 (placement),not timed,12445 (global route),not run,129978,0.644,revb_floorplan.rst
revb-11,crewkerne_b,4e69ef6 (scripts 77677e2),5_3_fillcell (final report stopped on partition supply pins),0.611 (global route),0.000,0.106 (global route),20 (global route),0,128784 (placement),0.645 (placement),revb_floorplan.rst
revb-14,crewkerne_b,47b7e79 (scripts 13e2bec),6_final,0.436,0.000,0.077,2276 (global route),0 (144 supply shorts with partitions in the router's report),146690,0.663 (routed),revb_signoff.rst
core-b4,crewkerne_b/crew_core,47b7e79 (scripts 13e2bec),6_final,0.519,0.000,0.137,42 (global route),0,,,revb_signoff.rst
signoff-1,both,3eda206 (commit 0aba08a),6_final and sign-off,+0.046 / +0.519,0.000,+0.140 / +0.109,,0 (sign-off drc),631743 / 140638,0.778 / 0.611,signoff_clean.rst
signoff-2,both,3eda206 (commit ce280c3),6_final and sign-off (revision A),+0.046 / +0.519,0.000,+0.140 / +0.109,,0 (sign-off drc),631743 / 140638,0.778 / 0.611,signoff_clean.rst
revb-20,crewkerne_b,3eda206 (scripts dbc65f6),6_final (from revision A's final netlist),0.819,0.000,0.115,1094 (global route),0,146233 (sign-off),0.849 (sign-off),revb_signoff.rst
core-b6,crewkerne_b/crew_core,3eda206 (scripts 16128ee),6_final (from revision A's final netlist),0.271,0.000,0.142,84 (global route),0,630925 (sign-off),0.924 (sign-off),revb_signoff.rst
cong-a0,crewkerne,3eda206 (scripts c64d65a),6_final,0.654,0.000,0.103,4 (global route; 11 after repair),0,140066 (global route),,top_congestion.rst
cong-b0,crewkerne_b,3eda206 (scripts c64d65a),6_final,0.819,0.000,0.115,1094 (global route; 1077 after repair),0,143858 (global route),,top_congestion.rst
cong-a1,crewkerne,3eda206 (scripts ac1fe98),6_final,0.470,0.000,0.102,0 (global route; 0 after repair),0,142421 (global route),,top_congestion.rst
cong-b1,crewkerne_b,3eda206 (scripts ac1fe98),6_final,0.601,0.000,0.122,842 (global route; 819 after repair),0,142452 (global route),,top_congestion.rst
cong-a2,crewkerne,3eda206 (scripts ac1fe98; pin diodes fixed in the band; not kept),6_final,0.601,0.000,0.102,0 (global route; 6 after repair),0,142481 (global route),,top_congestion.rst
cong-b2,crewkerne_b,3eda206 (scripts ac1fe98; pin diodes fixed in the band; not kept),6_final,0.660,0.000,0.116,1026 (global route; 1053 after repair),0,141679 (global route),,top_congestion.rst
cong-a3,crewkerne,3eda206 (scripts c64d65a; timing-driven placement off; not kept),5_1_grt,0.263 (global route),0.000,0.100,0 (global route; 0 after repair),not run,142915 (global route),,top_congestion.rst
cong-b3,crewkerne_b,3eda206 (scripts c64d65a; timing-driven placement off; not kept),5_1_grt,0.437 (global route),0.000,0.098,2159 (global route; 2107 after repair),not run,149514 (global route),,top_congestion.rst
cong-a4,crewkerne,3eda206 (scripts ac1fe98; column rails fed from the westmost straps; trial),6_final,0.442,0.000,0.102,1 (global route; 3 after repair),0,142516 (global route),,top_congestion.rst
cong-b4,crewkerne_b,3eda206 (scripts ac1fe98; column rails fed from the westmost straps; trial),6_final,0.697,0.000,0.125,240 (global route; 254 after repair),0,145235 (global route),,top_congestion.rst
colvias-a,crewkerne,3eda206 (scripts of the column via stack change),6_final,0.592 (sign-off),0.000,0.102 (sign-off),1 (global route),0,142153 (global route),,top_congestion.rst
colvias-b,crewkerne_b,3eda206 (scripts of the column via stack change),6_final,0.375 (sign-off),0.000,0.109 (sign-off),440 (global route),0,,,top_congestion.rst
signoff-3,both,3eda206 (commit 2d66e5f),6_final and sign-off (revision A),+0.046 / +0.592,0.000,+0.140 / +0.102,1 (top global route),0 (sign-off drc),631743 / 142205,0.778 / 0.611,signoff_clean.rst
signoff-3,crewkerne_b (both levels),3eda206 (commit 2d66e5f),6_final and sign-off (revision B),+0.019 / +0.375,0.000,+0.139 / +0.109,440 (top global route),0 (sign-off drc),630925 / 144624,0.764 / 0.644,signoff_clean.rst
eco1-a1,crew_core,bd440d2 (scripts 52b02ab; fill taken out in 4-row windows),6_1_fill (ECO on release 1.0's 6_final),0.302 (flow extraction),0.000,0.129 (flow extraction),not run,not read,,,eco_interval.rst
eco1-a2,crew_core,bd440d2 (scripts 5f87512),6_final (ECO; nearest run of fill),+0.032 (sign-off),0.000,+0.140 (sign-off),not run,0 (sign-off drc),,,eco_interval.rst
eco1-b2,crewkerne_b/crew_core,bd440d2 (scripts 5f87512),6_final (ECO; nearest run of fill),+0.011 (sign-off),0.000,+0.139 (sign-off),not run,not run,,,eco_interval.rst
eco1-so-tops,crewkerne and crewkerne_b,bd440d2 (scripts 6013837),6_final (release 1.0's tops with the patched partitions' views),+0.592 / +0.375 (sign-off),0.000,+0.102 / +0.109 (sign-off),not run,not run,,,eco_interval.rst
signoff-4,crew_core_eco1 / crewkerne_eco1,bd440d2 with 1.1 modules (commit b63a639),ECO 6_final and sign-off (revision A release 1.1),+0.032 / +0.592,0.000,+0.140 / +0.102,not run (ECO),0 (sign-off drc),631819 / 142205,0.778 / 0.611,release_1_1.rst
signoff-4,crewkerne_b_core_eco1 / crewkerne_b_eco1,bd440d2 with 1.1 modules (commit b63a639),ECO 6_final and sign-off (revision B release 1.1),+0.011 / +0.375,0.000,+0.139 / +0.109,not run (ECO),0 (sign-off drc),not read / 144624,0.764 / 0.644,release_1_1.rst
signoff-5,crew_core_1_2 / crewkerne_1_2,bd440d2 with 1.1 modules (commit 151e34c),spares on release 1.1's 6_final and sign-off (revision A release 1.2),+0.031 / +0.592,0.000,+0.140 / +0.102,not run (ECO),0 (sign-off drc),641762 / 146431,not read,release_1_2.rst
signoff-5,crewkerne_b_core_1_2 / crewkerne_b_1_2,bd440d2 with 1.1 modules (commit 151e34c),spares on release 1.1's 6_final and sign-off (revision B release 1.2),+0.011 / +0.371,0.000,+0.139 / +0.109,not run (ECO),0 (sign-off drc),640944 / 148850,not read,release_1_2.rst
signoff-5,crew_core_mo / crewkerne_b_core_mo,bd440d2 with 1.1 modules (commit 151e34c),metal-only trial on release 1.0's 6_final with spares (mo0 start) and sign-off,+0.040 / +0.026,0.000,+0.140 / +0.142,not run (ECO),0 (sign-off drc),641686 / 641209,not read,release_1_2.rst
power-1,crewkerne and crewkerne_b (release 1.2),151e34c (check 98256ae),power check on signoff-5's 1.2 sign-off outputs,,,,not run,not run,,,power_1_2.rst
work13-1,crew_core / crewkerne_b/crew_core,eba5ff5 (flow 67ae7a1),spares stage (release 1.3 working build),+0.010 / +0.071 (sign-off extraction before the margin repair),,,not run,not run,,,layout_1_3.rst
work13-3,crew_core_1_3 / crewkerne_b_core_1_3,eba5ff5 (flow a4129f7),sign-off without --record,+0.198 / +0.028 (sign-off),0.000,+0.140 / +0.122 (sign-off),not run,0 (sign-off drc),,,layout_1_3.rst
work13-4,crewkerne_1_3 / crewkerne_b_1_3,eba5ff5 (flow 7ccb8b8),sign-off without --record and own checks,+0.618 / +0.427 (sign-off),0.000,+0.095 / +0.080 (sign-off); flat shift hold -0.030 in B,not run,0 (sign-off drc),,,layout_1_3.rst
work13-5,crewkerne_b_1_3,eba5ff5 (flow ff9d6aa),port hold stage and flat timing,,,flat hold +0.015 (shift fast),not run,not run,,,layout_1_3.rst
signoff-6,crew_core_1_3 / crewkerne_1_3,eba5ff5 RTL with flow ff9d6aa,6_final with spares and sign-off (revision A release 1.3),+0.198 / +0.618 (sign-off),0.000,+0.140 / +0.095 (sign-off),not run,0 (sign-off drc),644047 / not read,0.786 / 0.807,release_1_3.rst
signoff-6,crewkerne_b_core_1_3 / crewkerne_b_1_3,eba5ff5 RTL with flow ff9d6aa,6_final with spares and sign-off (revision B release 1.3),+0.028 / +0.426 (sign-off),0.000,+0.122 / +0.124 (sign-off),not run,0 (sign-off drc),not read,0.934 / 0.850,release_1_3.rst
work14-1,crewkerne_b (release 1.3),eba5ff5 RTL with flow 6d6e9e0 settings tried by hand,clock-tree stage on run signoff-6's placement: four tree settings and the power check's idle window on the stage (estimate),,,,not run,not run,,,top_clock_tree_1_3.rst
work14-2,crewkerne_1_3 / crewkerne_b_1_3,eba5ff5 RTL with flow 9a1deec,6_final with spares; sign-off without --record beside the own checks (DRC ended by the kernel for memory),+0.453 / not read (sign-off),0.000,+0.071 / not read (sign-off); flat +0.071 / +0.100,not run,not judged,144406 / not read,0.807 / 0.850,top_clock_tree_1_3.rst
signoff-7,crew_core_1_3 / crewkerne_1_3,eba5ff5 RTL with flow 6d6e9e0,6_final with spares and sign-off (revision A release 1.3),+0.198 / +0.453 (sign-off),0.000,+0.140 / +0.071 (sign-off),not run,0 (sign-off drc),644047 / 144406,0.786 / 0.807,release_1_3.rst
signoff-7,crewkerne_b_core_1_3 / crewkerne_b_1_3,eba5ff5 RTL with flow 6d6e9e0,6_final with spares and sign-off (revision B release 1.3),+0.028 / +0.618 (sign-off),0.000,+0.122 / +0.100 (sign-off),not run,0 (sign-off drc),642777 / 147353,0.934 / 0.850,release_1_3.rst
p2c-8,crew_core_2c,d350f17 (release 1.3 partition netlist) with flow 3bfed7f,placement and global route (checkpoint island facing north; chosen of p2c-1 to p2c-12),+0.525 placed / +0.495 global route,0.000,not read,100 / 74 tracks (first route / after repairs),not run,611259,0.747,partition_2c_floorplan.rst
c2g-3,crew_core_2c,d350f17 with flow ca1b002,global route (staggered rail stacks; best of c2g-1 to c2g-7),+0.566 global route,0.000,not read,30 / 22 tracks,not run,,,partition_2c_closure.rst
c2so-2,crew_core_2c,d350f17 with flow ca1b002,6_final with spares and sign-off (SIGNOFF PASS with --record),+0.194 (sign-off),0.000,+0.140 (sign-off),30 / 22 tracks at global route,0 (sign-off drc),645783,0.770,partition_2c_closure.rst
t4,crewkerne_2c / crewkerne_2c_b,d350f17 with flow a8e9c85,placement and global route on the partition's placed views (outline fixed from run t3),+1.550 / +1.486 placed; +0.825 / +0.739 global route,0.000,+0.102 / +0.100 (fast; global route),0 / 1 and 0 / 0 tracks,not run,105769 (top's own cells),0.610 / 0.642,top_2c_floorplan.rst
o3,crewkerne_2c,d350f17 with flow f78013d,global route on the partition's placed views (partitions 5.76 um back; density 0.45),+0.797 global route,0.000,not read,0 / 0 tracks,not run,,,top_2c_closure.rst
run1,crewkerne_2c / crewkerne_2c_b,d350f17 with flow 033216d,6_final with spares on the partition's final views; sign-off so-a1 (A) and b-all1 (B) stopped in drc,+1.008 / +1.200 (sign-off),0.000,+0.082 / +0.095 (sign-off),0 and 5 tracks after repairs,0 router violations; sign-off drc not finished,,0.610 / 0.642,top_2c_closure.rst
work15-1,crew_core_2c,d350f17 with flow 85690e6 (sign-off at dde45b4),6_final with spares in the repository's build (release-1.4-all); sign-off with --record,+0.194 (sign-off),0.000,+0.140 (sign-off),30 / 22 tracks at global route,0 (sign-off drc),645783,0.770,release_1_4.rst
work15-2,crewkerne_2c / crewkerne_2c_b,d350f17 with flow 85690e6 (sign-off at dde45b4),6_final with spares in the repository's build; sign-off with --record; own checks checks15-2 at 099c68f,+1.008 / +1.200 (sign-off); flat +0.195 / +0.195,0.000,+0.082 / +0.091 (sign-off); flat +0.079 / +0.063,0 / 5 tracks after repairs,0 (sign-off drc),119780 / 120350,0.610 / 0.642,release_1_4.rst
benchgap-1,crewkerne_1_3,07166bc,RTL bench (12 of 12; release 1.3 figures),,,,not run,not run,,,bench_gaps_1_4.rst
benchgap-2,crew_core_1_3,07166bc,RTL bench (12 of 12; release 1.3 figures),,,,not run,not run,,,bench_gaps_1_4.rst
benchgap-3,crewkerne_2c,07166bc,"RTL bench, coverage 98.42%/96.15%, mutants 29/30 and 19/20",,,,not run,not run,,,bench_gaps_1_4.rst
benchgap-4,crew_core_2c,07166bc,"RTL bench, coverage 98.46%/97.88%, mutants 30/30 and 20/20",,,,not run,not run,,,bench_gaps_1_4.rst
benchgap-5,crewkerne_2c_b,07166bc,RTL bench (12 of 12),,,,not run,not run,,,bench_gaps_1_4.rst
benchgap-6,crewkerne_2c / crewkerne_2c_b / crew_core_2c,07166bc,gate-level bench on the 1.4 netlists (24 of 24 each),,,,not run,not run,,,bench_gaps_1_4.rst
benchgap-7,crewkerne,07166bc,RTL bench (open on the release 1.0 erratum only),,,,not run,not run,,,bench_gaps_1_4.rst
benchgap-8,crewkerne_eco1,07166bc,RTL bench (12 of 12),,,,not run,not run,,,bench_gaps_1_4.rst
benchgap-9,crewkerne_1_3 / crew_core_1_3,07166bc,"coverage and mutants (top 26/30, 18/20; one branch lost)",,,,not run,not run,,,bench_gaps_1_4.rst
sc-1,crewkerne_2c / crewkerne_2c_b,d350f17 with flow 09b5b25,"whole-chain split (SCAN_WHOLE split): A to 6_final, B to global route, 3 threads",B +1.151 global route,0.000,B +0.099 (fast; global route),1 / 0 and 1 / 3 tracks,0 router violations (A),,,top_2c_scan_chains.rst
sc-2,crewkerne_2c / crewkerne_2c_b,d350f17 with flow 09b5b25,"partition chains paired (SCAN_WHOLE pair): A to 6_final, B to global route, 3 threads",B +1.031 global route,0.000,B +0.100 (fast; global route),0 / 1 and 3 / 5 tracks,0 router violations (A),,,top_2c_scan_chains.rst
work16-0,crew_core_2c / crewkerne_2c / crewkerne_2c_b,d350f17 with flow 93470e5,"release-1.4-all (partition 4 threads, tops 3): partition's routed repair again on a new extraction, same final DEF; tops re-stitched for whole chains",not timed,,,"22 (partition); 1 / 0 (A), 1 / 3 (B) tracks",0 router violations,,,release_1_4.rst
work16-1,crew_core_2c,d350f17 with flow 10c4a3a,sign-off with --record (GDS written anew),+0.194 (sign-off),0.000,+0.140 (sign-off),30 / 22 tracks at global route,0 (sign-off drc),645783,0.770,release_1_4.rst
work16-2,crewkerne_2c / crewkerne_2c_b,d350f17 with flow 3f57300,sign-off with --record; own checks checks16-1 at d133c19 (B control clock offset +0.399 ns against 0.262),+1.127 / +1.072 (sign-off),0.000,+0.081 / +0.065 (sign-off),1 / 0 and 1 / 3 tracks,0 (sign-off drc),118792 / 119574,0.610 / 0.642,release_1_4.rst
work16-3,crewkerne_2c / crewkerne_2c_b,d350f17 with flow de08067,release-1.4-all with revision B's register roots delayed; A's final DEF unchanged,not timed,,,"1 / 0 (A), 0 / 4 (B) tracks",0 router violations,,,release_1_4.rst
work16-4,crewkerne_2c / crewkerne_2c_b,d350f17 with flow de08067,sign-off with --record; own checks checks16-2 all pass,+1.127 / +1.082 (sign-off); flat +0.195 / +0.195,0.000,+0.081 / +0.046 (sign-off); flat +0.081 / +0.049,1 / 0 and 0 / 4 tracks,0 (sign-off drc),118792 / 120171,0.610 / 0.642,release_1_4.rst
rebuild-16,releases 1.0 to 1.3 (16 levels),flow de08067,"make release-1.3-all in the working build: changed stages redone, all 16 final DEFs equal to their digests",,,,not run,not run,,,release_1_4.rst
rebuild-17,releases 1.0 to 1.3 (16 levels),flow 2db5448,"make release-1.3-all PD_THREADS=8 in an empty build: all 16 final DEFs equal to their digests, 40 minutes",,,,not run,not run,,,repairs_1_4.rst
benchfix-1,crewkerne / crewkerne_eco1 / crewkerne_1_3,fc28626,"RTL bench before the pending rows: runs isa, faults, rollback, bus, load and resets fail on the new checks (release 1.0 also interval)",,,,not run,not run,,,repairs_1_4.rst
benchfix-2,crewkerne_1_4 / crewkerne_2c,c014e5c,RTL bench on the repaired units: 12 of 12 runs pass with every FIGURE unchanged,,,,not run,not run,,,repairs_1_4.rst
benchfix-3,crewkerne / crewkerne_eco1 / crewkerne_1_3,fc28626,"RTL bench with the errata listed in signoff/pending: SIGNOFF PARTIAL, bench open",,,,not run,not run,,,repairs_1_4.rst
work17-0,release 1.4 (7 levels),c014e5c with flow abec259,"make release-1.4-layouts equivalent, in the repository's build: three-core levels 8 threads, derivative partition 4 and tops 3",not timed,,,not judged,0 router violations,,,repairs_1_4.rst
work17-1,crew_core_1_4 / crewkerne_b_core_1_4,c014e5c with flow abec259,sign-off with --record (SIGNOFF PASS),+0.111 / +0.353 (sign-off),0.000,+0.142 / +0.139 (sign-off),not judged,0 (sign-off drc),649715 / 650582,0.790 / 0.940,repairs_1_4.rst
work17-1,crew_core_2c,c014e5c with flow abec259,sign-off with --record (SIGNOFF PASS),+0.048 (sign-off),0.000,+0.134 (sign-off),not judged,0 (sign-off drc),652226,0.775,repairs_1_4.rst
work17-2,crewkerne_2c / crewkerne_2c_b,c014e5c with flow abec259 and sign-off configuration 87643fb,sign-off with --record (SIGNOFF PASS; an earlier run failed only its crossings on release 1.3's entries),+0.856 / +1.287 (sign-off),0.000,+0.066 / +0.087 (sign-off),not judged,0 (sign-off drc),118682 / 121207,,repairs_1_4.rst
work17-2,crewkerne_1_4 / crewkerne_b_1_4,c014e5c with flow abec259 and sign-off configuration 87643fb,sign-off with --record (SIGNOFF PASS),+0.949 / +0.345 (sign-off),0.000,+0.086 / +0.121 (sign-off),not judged,0 (sign-off drc),147017 / 147386,,repairs_1_4.rst
work18-0,crewkerne_2c_b,c014e5c with flow d760497,layout again from the clock tree with the port register delay (3 threads),+1.351 (flow extraction),0.000,+0.095 (flow extraction),not judged,0 (router),,,repairs_1_4.rst
work18-0,crew_core_1_4,c014e5c with flow 2110a6d,spares stage again with 48 clusters (8 threads),+0.449 (flow extraction),0.000,+0.110 (flow extraction),not judged,0 (router),,,repairs_1_4.rst
work18-1,crewkerne_2c_b,c014e5c with flow d760497,sign-off with --record (SIGNOFF PASS),+1.130 (sign-off),0.000,+0.090 (sign-off),not judged,0 (sign-off drc),121822,,repairs_1_4.rst
work18-1,crew_core_1_4 / crewkerne_1_4,c014e5c with flow 2110a6d,sign-off with --record (SIGNOFF PASS),+0.111 / +0.949 (sign-off),0.000,+0.142 / +0.085 (sign-off),not judged,0 (sign-off drc),651703 / 147017,,repairs_1_4.rst
work19-0,release 1.4 (7 levels),d989a84 with flow c5daf8b,"make release-1.4-layouts with spare sites kept free in the partitions: three-core levels 8 threads, derivative partition 4 and tops 3, 45 minutes",partitions +0.031 / +0.088 / +0.243 (sign-off extraction before spares),,,"272 / 167 / 113 (partitions A, B, derivative); 0 / 81 (three-core tops); 1 / 0 (derivative tops), flow's final congestion reports",0 router violations,,,faults_1_4.rst
work19-1,crew_core_1_4 / crewkerne_b_core_1_4 / crew_core_2c,d989a84 with flow c5daf8b,"sign-off with --record, 5 threads each side by side (SIGNOFF PASS)",+0.025 / +0.088 / +0.244 (sign-off),0.000,+0.137 / +0.142 / +0.139 (sign-off),see work19-0,0 (sign-off drc),656680 / 650700 / 656806,,faults_1_4.rst
work19-2,crewkerne_1_4 / crewkerne_b_1_4 / crewkerne_2c / crewkerne_2c_b,d989a84 with flow c5daf8b,"sign-off with --record, side by side at 3 to 5 threads (SIGNOFF PASS)",+0.517 / +0.499 / +0.806 / +1.093 (sign-off),0.000,+0.081 / +0.118 / +0.069 / +0.086 (sign-off),see work19-0,0 (sign-off drc),144495 / 147478 / 120293 / 120189,,faults_1_4.rst
checks19-1,release 1.4 (both blocks),d989a84 with flow c5daf8b,"make check-release-1.4c and make check-release-1.4 (all pass), make equiv-1.4 (3 EQUIVALENT), make check-reset-crossing-1.4 (no path)","flat +0.031 / +0.088 (three cores), +0.243 / +0.243 (two cores)",0.000,"flat +0.072 / +0.118, +0.069 / +0.083",see work19-0,,,,faults_1_4.rst
rail19-1,crew_core_2c,d989a84 with flow c5daf8b,"make check-rail-current-1.4: within the 105 C rules, Metal1 rails 23.8%; not judged at 125 C",,,,not run,not run,,,faults_1_4.rst
handoff19-1,release 1.4 (7 levels),d989a84 with flow c5daf8b,make handoff-1.4c and make handoff-1.4,,,,not run,not run,,,faults_1_4.rst
bench19-1,crewkerne_1_4 / crewkerne_2c / crew_core_1_4 / crew_core_2c,7406ef0,"--only lock,design,bench,coverage,mutants at the tops and lock,design,coverage,mutants at the partitions, with the two new bench tests: tops 98.77% / 96.77% and 98.77% / 96.65%, 26 and 18 and 29 and 19 caught; partitions 30 and 20",,,,not run,not run,,,faults_1_4.rst
work20-0,release 1.4 (7 levels),first try of the crew_fetch mend (uncommitted),"make release-1.4-layouts, 23 minutes; superseded, since the new bench test still failed on this RTL",,,,not judged,,,,writeback_1_4.rst
work20-1,release 1.4 (7 levels),8fe58ce,"make release-1.4-layouts with spare sites kept free in the partitions: three-core levels 8 threads, derivative partition 4 and tops 3, 25 minutes","partitions +0.024 / +0.027 / +0.056 before the margin repair, by sign-off's extraction",,,"84 / 60 / 73 (partitions A, B, derivative); 1 / 112 (three-core tops); 0 / 0 (derivative tops), gcells over capacity in the flow's final congestion reports",0 router violations,,,writeback_1_4.rst
work20-2,crew_core_1_4 / crewkerne_b_core_1_4 / crew_core_2c,8fe58ce with bench 63b6186,"sign-off with --record, 5 threads each side by side, 75 minutes (SIGNOFF PASS)",+0.025 / +0.028 / +0.057 (sign-off),0.000,+0.139 / +0.143 / +0.136 (sign-off),see work20-1,0 (sign-off drc),663234 / 653904 / 663684,,writeback_1_4.rst
work20-3,crewkerne_1_4 / crewkerne_b_1_4 / crewkerne_2c / crewkerne_2c_b,8fe58ce with bench 63b6186,"sign-off with --record at 5 and 3 threads: SIGNOFF PASS at the derivative's tops, SIGNOFF FAIL at the three-core tops on mutants (25 of 30, mutant 15 survives)",+0.354 / +0.642 / +1.233 / +1.023 (sign-off),0.000,+0.095 / +0.126 / +0.082 / +0.095 (sign-off),see work20-1,0 (sign-off drc),,,writeback_1_4.rst
work20-4,crewkerne_1_4 / crewkerne_b_1_4,8fe58ce with bench 6ffd924,"sign-off with --record at 5 threads each, in folders of their own (SIGNOFF PASS, 26 of 30 mutants caught)",+0.354 / +0.642 (sign-off),0.000,+0.095 / +0.126 (sign-off),see work20-1,0 (sign-off drc),,,writeback_1_4.rst
checks20-1,release 1.4 (both blocks),8fe58ce,"make equiv-1.4 (3 EQUIVALENT), make check-reset-crossing-1.4 (no path), make check-release-1.4c and make check-release-1.4, make check-rail-current-1.4 (Metal1 rails 27.2% of the 105 C rule; not judged at 125 C), make handoff-1.4c and make handoff-1.4","flat +0.025 / +0.027 (three cores), +0.056 / +0.056 (two cores)",0.000,"flat +0.096 / +0.125, +0.053 / +0.095",see work20-1,,,,writeback_1_4.rst
ci20-1,crewkerne_1_3 / crewkerne_eco1 / crewkerne,bench 63b6186,"--only lock,design,bench: open only on the errata that signoff/pending lists (10, 10 and 9 of 16 items pass)",,,,not run,not run,,,writeback_1_4.rst
