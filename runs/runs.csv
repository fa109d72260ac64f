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
