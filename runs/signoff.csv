name,figure,value
crew_core,bench_bus_write_ahb_cycles,23
crew_core,bench_bus_write_cycles,51
crew_core,bench_bus_write_stim_cycles,30
crew_core,bench_cycles,20561
crew_core,bench_full_load_end_ns,143326
crew_core,bench_full_load_start_ns,66666
crew_core,bench_idle_end_ns,160226
crew_core,bench_idle_start_ns,144538
crew_core,bench_kernel_stall_cycles,0
crew_core,bench_replay_return_cycles,3
crew_core,cell_area_um2,631743
crew_core,core_area_um2,1.43452e+06
crew_core,die_area_um2,1.4502e+06
crew_core,excepted_endpoints,0
crew_core,exceptions,5
crew_core,hold_slack_ns,0.140438
crew_core,period_ns,7.843
crew_core,power_mw,23.3328
crew_core,setup_slack_ns,0.045987
crew_core,synth_cells,35431
crew_core,timed_endpoints,20041
crew_core,wire_length_um,2.22602e+06
crew_core_1_2,bench_bus_write_ahb_cycles,23
crew_core_1_2,bench_bus_write_cycles,51
crew_core_1_2,bench_bus_write_stim_cycles,30
crew_core_1_2,bench_cycles,20561
crew_core_1_2,bench_full_load_end_ns,143326
crew_core_1_2,bench_full_load_start_ns,66666
crew_core_1_2,bench_idle_end_ns,160226
crew_core_1_2,bench_idle_start_ns,144538
crew_core_1_2,bench_kernel_stall_cycles,0
crew_core_1_2,bench_replay_return_cycles,3
crew_core_1_2,cell_area_um2,641762
crew_core_1_2,core_area_um2,1.43452e+06
crew_core_1_2,die_area_um2,1.4502e+06
crew_core_1_2,excepted_endpoints,0
crew_core_1_2,exceptions,5
crew_core_1_2,hold_slack_ns,0.140424
crew_core_1_2,period_ns,7.843
crew_core_1_2,power_mw,23.3382
crew_core_1_2,setup_slack_ns,0.031118
crew_core_1_2,synth_cells,35436
crew_core_1_2,timed_endpoints,20041
crew_core_1_2,wire_length_um,2.23523e+06
crew_core_1_3,bench_bus_write_ahb_cycles,23
crew_core_1_3,bench_bus_write_cycles,51
crew_core_1_3,bench_bus_write_stim_cycles,30
crew_core_1_3,bench_cycles,20561
crew_core_1_3,bench_full_load_end_ns,143326
crew_core_1_3,bench_full_load_start_ns,66666
crew_core_1_3,bench_idle_end_ns,160226
crew_core_1_3,bench_idle_start_ns,144538
crew_core_1_3,bench_kernel_stall_cycles,0
crew_core_1_3,bench_replay_return_cycles,3
crew_core_1_3,cell_area_um2,644047
crew_core_1_3,core_area_um2,1.43452e+06
crew_core_1_3,die_area_um2,1.4502e+06
crew_core_1_3,excepted_endpoints,0
crew_core_1_3,exceptions,5
crew_core_1_3,hold_slack_ns,0.140435
crew_core_1_3,period_ns,7.843
crew_core_1_3,power_mw,15.4604
crew_core_1_3,setup_slack_ns,0.197725
crew_core_1_3,synth_cells,35235
crew_core_1_3,timed_endpoints,20046
crew_core_1_3,wire_length_um,2.22495e+06
crew_core_1_4,bench_bus_write_ahb_cycles,23
crew_core_1_4,bench_bus_write_cycles,51
crew_core_1_4,bench_bus_write_stim_cycles,30
crew_core_1_4,bench_cycles,20561
crew_core_1_4,bench_full_load_end_ns,143326
crew_core_1_4,bench_full_load_start_ns,66666
crew_core_1_4,bench_idle_end_ns,160226
crew_core_1_4,bench_idle_start_ns,144538
crew_core_1_4,bench_kernel_stall_cycles,0
crew_core_1_4,bench_replay_return_cycles,3
crew_core_1_4,cell_area_um2,663234
crew_core_1_4,core_area_um2,1.43452e+06
crew_core_1_4,die_area_um2,1.4502e+06
crew_core_1_4,excepted_endpoints,0
crew_core_1_4,exceptions,5
crew_core_1_4,hold_slack_ns,0.138982
crew_core_1_4,period_ns,7.843
crew_core_1_4,power_mw,17.1151
crew_core_1_4,setup_slack_ns,0.025386
crew_core_1_4,synth_cells,35851
crew_core_1_4,timed_endpoints,20398
crew_core_1_4,wire_length_um,2.31536e+06
crew_core_2c,bench_bus_write_ahb_cycles,23
crew_core_2c,bench_bus_write_cycles,51
crew_core_2c,bench_bus_write_stim_cycles,30
crew_core_2c,bench_cycles,17963
crew_core_2c,bench_full_load_end_ns,123927
crew_core_2c,bench_full_load_start_ns,47809
crew_core_2c,bench_idle_end_ns,140240
crew_core_2c,bench_idle_start_ns,124552
crew_core_2c,bench_kernel_stall_cycles,0
crew_core_2c,bench_replay_return_cycles,3
crew_core_2c,cell_area_um2,663684
crew_core_2c,core_area_um2,1.46704e+06
crew_core_2c,die_area_um2,1.47995e+06
crew_core_2c,excepted_endpoints,0
crew_core_2c,exceptions,5
crew_core_2c,hold_slack_ns,0.136287
crew_core_2c,period_ns,7.843
crew_core_2c,power_mw,17.6524
crew_core_2c,setup_slack_ns,0.056765
crew_core_2c,synth_cells,35851
crew_core_2c,timed_endpoints,20398
crew_core_2c,wire_length_um,2.36449e+06
crew_core_eco1,bench_bus_write_ahb_cycles,23
crew_core_eco1,bench_bus_write_cycles,51
crew_core_eco1,bench_bus_write_stim_cycles,30
crew_core_eco1,bench_cycles,20561
crew_core_eco1,bench_full_load_end_ns,143326
crew_core_eco1,bench_full_load_start_ns,66666
crew_core_eco1,bench_idle_end_ns,160226
crew_core_eco1,bench_idle_start_ns,144538
crew_core_eco1,bench_kernel_stall_cycles,0
crew_core_eco1,bench_replay_return_cycles,3
crew_core_eco1,cell_area_um2,631819
crew_core_eco1,core_area_um2,1.43452e+06
crew_core_eco1,die_area_um2,1.4502e+06
crew_core_eco1,excepted_endpoints,0
crew_core_eco1,exceptions,5
crew_core_eco1,hold_slack_ns,0.140426
crew_core_eco1,period_ns,7.843
crew_core_eco1,power_mw,23.3353
crew_core_eco1,setup_slack_ns,0.031688
crew_core_eco1,synth_cells,35436
crew_core_eco1,timed_endpoints,20041
crew_core_eco1,wire_length_um,2.22785e+06
crew_core_mo,bench_bus_write_ahb_cycles,23
crew_core_mo,bench_bus_write_cycles,51
crew_core_mo,bench_bus_write_stim_cycles,30
crew_core_mo,bench_cycles,20561
crew_core_mo,bench_full_load_end_ns,143326
crew_core_mo,bench_full_load_start_ns,66666
crew_core_mo,bench_idle_end_ns,160226
crew_core_mo,bench_idle_start_ns,144538
crew_core_mo,bench_kernel_stall_cycles,0
crew_core_mo,bench_replay_return_cycles,3
crew_core_mo,cell_area_um2,641686
crew_core_mo,core_area_um2,1.43452e+06
crew_core_mo,die_area_um2,1.4502e+06
crew_core_mo,excepted_endpoints,0
crew_core_mo,exceptions,5
crew_core_mo,hold_slack_ns,0.140436
crew_core_mo,period_ns,7.843
crew_core_mo,power_mw,23.3397
crew_core_mo,setup_slack_ns,0.03975
crew_core_mo,synth_cells,35436
crew_core_mo,timed_endpoints,20041
crew_core_mo,wire_length_um,2.23621e+06
crewkerne,bench_bus_write_ahb_cycles,23
crewkerne,bench_bus_write_cycles,51
crewkerne,bench_bus_write_stim_cycles,30
crewkerne,bench_cycles,20561
crewkerne,bench_full_load_end_ns,143326
crewkerne,bench_full_load_start_ns,66666
crewkerne,bench_idle_end_ns,160226
crewkerne,bench_idle_start_ns,144538
crewkerne,bench_kernel_stall_cycles,0
crewkerne,bench_replay_return_cycles,3
crewkerne,cell_area_um2,142205
crewkerne,core_area_um2,5.57239e+06
crewkerne,die_area_um2,5.59343e+06
crewkerne,excepted_endpoints,124
crewkerne,exceptions,11
crewkerne,hold_slack_ns,0.102001
crewkerne,max_delays_ns,7.843
crewkerne,period_ns,7.843
crewkerne,power_mw,73.0083
crewkerne,setup_slack_ns,0.591934
crewkerne,synth_cells,5239
crewkerne,timed_endpoints,7170
crewkerne,wire_length_um,1.05079e+06
crewkerne_1_2,bench_bus_write_ahb_cycles,23
crewkerne_1_2,bench_bus_write_cycles,51
crewkerne_1_2,bench_bus_write_stim_cycles,30
crewkerne_1_2,bench_cycles,20561
crewkerne_1_2,bench_full_load_end_ns,143326
crewkerne_1_2,bench_full_load_start_ns,66666
crewkerne_1_2,bench_idle_end_ns,160226
crewkerne_1_2,bench_idle_start_ns,144538
crewkerne_1_2,bench_kernel_stall_cycles,0
crewkerne_1_2,bench_replay_return_cycles,3
crewkerne_1_2,cell_area_um2,146431
crewkerne_1_2,core_area_um2,5.57239e+06
crewkerne_1_2,die_area_um2,5.59343e+06
crewkerne_1_2,excepted_endpoints,124
crewkerne_1_2,exceptions,11
crewkerne_1_2,hold_slack_ns,0.101788
crewkerne_1_2,max_delays_ns,7.843
crewkerne_1_2,period_ns,7.843
crewkerne_1_2,power_mw,73.025
crewkerne_1_2,setup_slack_ns,0.591911
crewkerne_1_2,synth_cells,5239
crewkerne_1_2,timed_endpoints,7170
crewkerne_1_2,wire_length_um,1.05321e+06
crewkerne_1_3,bench_bus_write_ahb_cycles,23
crewkerne_1_3,bench_bus_write_cycles,51
crewkerne_1_3,bench_bus_write_stim_cycles,30
crewkerne_1_3,bench_cycles,20561
crewkerne_1_3,bench_full_load_end_ns,143326
crewkerne_1_3,bench_full_load_start_ns,66666
crewkerne_1_3,bench_idle_end_ns,160226
crewkerne_1_3,bench_idle_start_ns,144538
crewkerne_1_3,bench_kernel_stall_cycles,0
crewkerne_1_3,bench_replay_return_cycles,3
crewkerne_1_3,cell_area_um2,144406
crewkerne_1_3,core_area_um2,5.57239e+06
crewkerne_1_3,die_area_um2,5.59343e+06
crewkerne_1_3,excepted_endpoints,124
crewkerne_1_3,exceptions,11
crewkerne_1_3,hold_slack_ns,0.070501
crewkerne_1_3,max_delays_ns,7.843
crewkerne_1_3,period_ns,7.843
crewkerne_1_3,power_mw,48.8116
crewkerne_1_3,setup_slack_ns,0.453038
crewkerne_1_3,synth_cells,5271
crewkerne_1_3,timed_endpoints,7170
crewkerne_1_3,wire_length_um,1.03158e+06
crewkerne_1_4,bench_bus_write_ahb_cycles,23
crewkerne_1_4,bench_bus_write_cycles,51
crewkerne_1_4,bench_bus_write_stim_cycles,30
crewkerne_1_4,bench_cycles,20561
crewkerne_1_4,bench_full_load_end_ns,143326
crewkerne_1_4,bench_full_load_start_ns,66666
crewkerne_1_4,bench_idle_end_ns,160226
crewkerne_1_4,bench_idle_start_ns,144538
crewkerne_1_4,bench_kernel_stall_cycles,0
crewkerne_1_4,bench_replay_return_cycles,3
crewkerne_1_4,cell_area_um2,146380
crewkerne_1_4,core_area_um2,5.57239e+06
crewkerne_1_4,die_area_um2,5.59343e+06
crewkerne_1_4,excepted_endpoints,126
crewkerne_1_4,exceptions,11
crewkerne_1_4,hold_slack_ns,0.09503
crewkerne_1_4,max_delays_ns,7.843
crewkerne_1_4,period_ns,7.843
crewkerne_1_4,power_mw,53.8496
crewkerne_1_4,setup_slack_ns,0.354442
crewkerne_1_4,synth_cells,5398
crewkerne_1_4,timed_endpoints,7121
crewkerne_1_4,wire_length_um,1.06046e+06
crewkerne_2c,bench_bus_write_ahb_cycles,23
crewkerne_2c,bench_bus_write_cycles,51
crewkerne_2c,bench_bus_write_stim_cycles,30
crewkerne_2c,bench_cycles,17963
crewkerne_2c,bench_full_load_end_ns,123927
crewkerne_2c,bench_full_load_start_ns,47809
crewkerne_2c,bench_idle_end_ns,140240
crewkerne_2c,bench_idle_start_ns,124552
crewkerne_2c,bench_kernel_stall_cycles,0
crewkerne_2c,bench_replay_return_cycles,3
crewkerne_2c,cell_area_um2,120404
crewkerne_2c,core_area_um2,3.76594e+06
crewkerne_2c,die_area_um2,3.78324e+06
crewkerne_2c,excepted_endpoints,124
crewkerne_2c,exceptions,11
crewkerne_2c,hold_slack_ns,0.081791
crewkerne_2c,max_delays_ns,7.843
crewkerne_2c,period_ns,7.843
crewkerne_2c,power_mw,37.4479
crewkerne_2c,setup_slack_ns,1.23309
crewkerne_2c,synth_cells,4193
crewkerne_2c,timed_endpoints,6001
crewkerne_2c,wire_length_um,808285
crewkerne_2c_b,bench_bus_write_ahb_cycles,23
crewkerne_2c_b,bench_bus_write_cycles,51
crewkerne_2c_b,bench_bus_write_stim_cycles,30
crewkerne_2c_b,bench_cycles,17963
crewkerne_2c_b,bench_full_load_end_ns,123927
crewkerne_2c_b,bench_full_load_start_ns,47809
crewkerne_2c_b,bench_idle_end_ns,140240
crewkerne_2c_b,bench_idle_start_ns,124552
crewkerne_2c_b,bench_kernel_stall_cycles,0
crewkerne_2c_b,bench_replay_return_cycles,3
crewkerne_2c_b,cell_area_um2,119979
crewkerne_2c_b,core_area_um2,3.57743e+06
crewkerne_2c_b,die_area_um2,3.59408e+06
crewkerne_2c_b,excepted_endpoints,124
crewkerne_2c_b,exceptions,11
crewkerne_2c_b,hold_slack_ns,0.094529
crewkerne_2c_b,max_delays_ns,7.843
crewkerne_2c_b,period_ns,7.843
crewkerne_2c_b,power_mw,37.5567
crewkerne_2c_b,setup_slack_ns,1.02316
crewkerne_2c_b,synth_cells,4193
crewkerne_2c_b,timed_endpoints,6001
crewkerne_2c_b,wire_length_um,815738
crewkerne_b,bench_bus_write_ahb_cycles,23
crewkerne_b,bench_bus_write_cycles,51
crewkerne_b,bench_bus_write_stim_cycles,30
crewkerne_b,bench_cycles,20561
crewkerne_b,bench_full_load_end_ns,143326
crewkerne_b,bench_full_load_start_ns,66666
crewkerne_b,bench_idle_end_ns,160226
crewkerne_b,bench_idle_start_ns,144538
crewkerne_b,bench_kernel_stall_cycles,0
crewkerne_b,bench_replay_return_cycles,3
crewkerne_b,cell_area_um2,144624
crewkerne_b,core_area_um2,5.2925e+06
crewkerne_b,die_area_um2,5.31274e+06
crewkerne_b,excepted_endpoints,124
crewkerne_b,exceptions,11
crewkerne_b,hold_slack_ns,0.108658
crewkerne_b,max_delays_ns,7.843
crewkerne_b,period_ns,7.843
crewkerne_b,power_mw,71.8741
crewkerne_b,setup_slack_ns,0.374545
crewkerne_b,synth_cells,5239
crewkerne_b,timed_endpoints,7170
crewkerne_b,wire_length_um,1.10702e+06
crewkerne_b_1_2,bench_bus_write_ahb_cycles,23
crewkerne_b_1_2,bench_bus_write_cycles,51
crewkerne_b_1_2,bench_bus_write_stim_cycles,30
crewkerne_b_1_2,bench_cycles,20561
crewkerne_b_1_2,bench_full_load_end_ns,143326
crewkerne_b_1_2,bench_full_load_start_ns,66666
crewkerne_b_1_2,bench_idle_end_ns,160226
crewkerne_b_1_2,bench_idle_start_ns,144538
crewkerne_b_1_2,bench_kernel_stall_cycles,0
crewkerne_b_1_2,bench_replay_return_cycles,3
crewkerne_b_1_2,cell_area_um2,148850
crewkerne_b_1_2,core_area_um2,5.2925e+06
crewkerne_b_1_2,die_area_um2,5.31274e+06
crewkerne_b_1_2,excepted_endpoints,124
crewkerne_b_1_2,exceptions,11
crewkerne_b_1_2,hold_slack_ns,0.108827
crewkerne_b_1_2,max_delays_ns,7.843
crewkerne_b_1_2,period_ns,7.843
crewkerne_b_1_2,power_mw,71.8867
crewkerne_b_1_2,setup_slack_ns,0.370677
crewkerne_b_1_2,synth_cells,5239
crewkerne_b_1_2,timed_endpoints,7170
crewkerne_b_1_2,wire_length_um,1.10952e+06
crewkerne_b_1_3,bench_bus_write_ahb_cycles,23
crewkerne_b_1_3,bench_bus_write_cycles,51
crewkerne_b_1_3,bench_bus_write_stim_cycles,30
crewkerne_b_1_3,bench_cycles,20561
crewkerne_b_1_3,bench_full_load_end_ns,143326
crewkerne_b_1_3,bench_full_load_start_ns,66666
crewkerne_b_1_3,bench_idle_end_ns,160226
crewkerne_b_1_3,bench_idle_start_ns,144538
crewkerne_b_1_3,bench_kernel_stall_cycles,0
crewkerne_b_1_3,bench_replay_return_cycles,3
crewkerne_b_1_3,cell_area_um2,147353
crewkerne_b_1_3,core_area_um2,5.2925e+06
crewkerne_b_1_3,die_area_um2,5.31274e+06
crewkerne_b_1_3,excepted_endpoints,124
crewkerne_b_1_3,exceptions,11
crewkerne_b_1_3,hold_slack_ns,0.100274
crewkerne_b_1_3,max_delays_ns,7.843
crewkerne_b_1_3,period_ns,7.843
crewkerne_b_1_3,power_mw,49.6829
crewkerne_b_1_3,setup_slack_ns,0.617739
crewkerne_b_1_3,synth_cells,5271
crewkerne_b_1_3,timed_endpoints,7170
crewkerne_b_1_3,wire_length_um,1.09705e+06
crewkerne_b_1_4,bench_bus_write_ahb_cycles,23
crewkerne_b_1_4,bench_bus_write_cycles,51
crewkerne_b_1_4,bench_bus_write_stim_cycles,30
crewkerne_b_1_4,bench_cycles,20561
crewkerne_b_1_4,bench_full_load_end_ns,143326
crewkerne_b_1_4,bench_full_load_start_ns,66666
crewkerne_b_1_4,bench_idle_end_ns,160226
crewkerne_b_1_4,bench_idle_start_ns,144538
crewkerne_b_1_4,bench_kernel_stall_cycles,0
crewkerne_b_1_4,bench_replay_return_cycles,3
crewkerne_b_1_4,cell_area_um2,146585
crewkerne_b_1_4,core_area_um2,5.2925e+06
crewkerne_b_1_4,die_area_um2,5.31274e+06
crewkerne_b_1_4,excepted_endpoints,126
crewkerne_b_1_4,exceptions,11
crewkerne_b_1_4,hold_slack_ns,0.125959
crewkerne_b_1_4,max_delays_ns,7.843
crewkerne_b_1_4,period_ns,7.843
crewkerne_b_1_4,power_mw,51.4631
crewkerne_b_1_4,setup_slack_ns,0.641912
crewkerne_b_1_4,synth_cells,5398
crewkerne_b_1_4,timed_endpoints,7121
crewkerne_b_1_4,wire_length_um,1.10394e+06
crewkerne_b_core,bench_bus_write_ahb_cycles,23
crewkerne_b_core,bench_bus_write_cycles,51
crewkerne_b_core,bench_bus_write_stim_cycles,30
crewkerne_b_core,bench_cycles,20561
crewkerne_b_core,bench_full_load_end_ns,143326
crewkerne_b_core,bench_full_load_start_ns,66666
crewkerne_b_core,bench_idle_end_ns,160226
crewkerne_b_core,bench_idle_start_ns,144538
crewkerne_b_core,bench_kernel_stall_cycles,0
crewkerne_b_core,bench_replay_return_cycles,3
crewkerne_b_core,cell_area_um2,630925
crewkerne_b_core,core_area_um2,1.20689e+06
crewkerne_b_core,die_area_um2,1.4498e+06
crewkerne_b_core,excepted_endpoints,0
crewkerne_b_core,exceptions,5
crewkerne_b_core,hold_slack_ns,0.139152
crewkerne_b_core,period_ns,7.843
crewkerne_b_core,power_mw,23.032
crewkerne_b_core,setup_slack_ns,0.019384
crewkerne_b_core,synth_cells,35431
crewkerne_b_core,timed_endpoints,20041
crewkerne_b_core,wire_length_um,2.16674e+06
crewkerne_b_core_1_2,bench_bus_write_ahb_cycles,23
crewkerne_b_core_1_2,bench_bus_write_cycles,51
crewkerne_b_core_1_2,bench_bus_write_stim_cycles,30
crewkerne_b_core_1_2,bench_cycles,20561
crewkerne_b_core_1_2,bench_full_load_end_ns,143326
crewkerne_b_core_1_2,bench_full_load_start_ns,66666
crewkerne_b_core_1_2,bench_idle_end_ns,160226
crewkerne_b_core_1_2,bench_idle_start_ns,144538
crewkerne_b_core_1_2,bench_kernel_stall_cycles,0
crewkerne_b_core_1_2,bench_replay_return_cycles,3
crewkerne_b_core_1_2,cell_area_um2,640944
crewkerne_b_core_1_2,core_area_um2,1.20689e+06
crewkerne_b_core_1_2,die_area_um2,1.4498e+06
crewkerne_b_core_1_2,excepted_endpoints,0
crewkerne_b_core_1_2,exceptions,5
crewkerne_b_core_1_2,hold_slack_ns,0.139209
crewkerne_b_core_1_2,period_ns,7.843
crewkerne_b_core_1_2,power_mw,23.0359
crewkerne_b_core_1_2,setup_slack_ns,0.0114
crewkerne_b_core_1_2,synth_cells,35436
crewkerne_b_core_1_2,timed_endpoints,20041
crewkerne_b_core_1_2,wire_length_um,2.17543e+06
crewkerne_b_core_1_3,bench_bus_write_ahb_cycles,23
crewkerne_b_core_1_3,bench_bus_write_cycles,51
crewkerne_b_core_1_3,bench_bus_write_stim_cycles,30
crewkerne_b_core_1_3,bench_cycles,20561
crewkerne_b_core_1_3,bench_full_load_end_ns,143326
crewkerne_b_core_1_3,bench_full_load_start_ns,66666
crewkerne_b_core_1_3,bench_idle_end_ns,160226
crewkerne_b_core_1_3,bench_idle_start_ns,144538
crewkerne_b_core_1_3,bench_kernel_stall_cycles,0
crewkerne_b_core_1_3,bench_replay_return_cycles,3
crewkerne_b_core_1_3,cell_area_um2,642777
crewkerne_b_core_1_3,core_area_um2,1.20689e+06
crewkerne_b_core_1_3,die_area_um2,1.4498e+06
crewkerne_b_core_1_3,excepted_endpoints,0
crewkerne_b_core_1_3,exceptions,5
crewkerne_b_core_1_3,hold_slack_ns,0.122071
crewkerne_b_core_1_3,period_ns,7.843
crewkerne_b_core_1_3,power_mw,15.7311
crewkerne_b_core_1_3,setup_slack_ns,0.028255
crewkerne_b_core_1_3,synth_cells,35235
crewkerne_b_core_1_3,timed_endpoints,20046
crewkerne_b_core_1_3,wire_length_um,2.21496e+06
crewkerne_b_core_1_4,bench_bus_write_ahb_cycles,23
crewkerne_b_core_1_4,bench_bus_write_cycles,51
crewkerne_b_core_1_4,bench_bus_write_stim_cycles,30
crewkerne_b_core_1_4,bench_cycles,20561
crewkerne_b_core_1_4,bench_full_load_end_ns,143326
crewkerne_b_core_1_4,bench_full_load_start_ns,66666
crewkerne_b_core_1_4,bench_idle_end_ns,160226
crewkerne_b_core_1_4,bench_idle_start_ns,144538
crewkerne_b_core_1_4,bench_kernel_stall_cycles,0
crewkerne_b_core_1_4,bench_replay_return_cycles,3
crewkerne_b_core_1_4,cell_area_um2,653904
crewkerne_b_core_1_4,core_area_um2,1.20689e+06
crewkerne_b_core_1_4,die_area_um2,1.4498e+06
crewkerne_b_core_1_4,excepted_endpoints,0
crewkerne_b_core_1_4,exceptions,5
crewkerne_b_core_1_4,hold_slack_ns,0.142656
crewkerne_b_core_1_4,period_ns,7.843
crewkerne_b_core_1_4,power_mw,16.3253
crewkerne_b_core_1_4,setup_slack_ns,0.028225
crewkerne_b_core_1_4,synth_cells,35851
crewkerne_b_core_1_4,timed_endpoints,20398
crewkerne_b_core_1_4,wire_length_um,2.24203e+06
crewkerne_b_core_eco1,bench_bus_write_ahb_cycles,23
crewkerne_b_core_eco1,bench_bus_write_cycles,51
crewkerne_b_core_eco1,bench_bus_write_stim_cycles,30
crewkerne_b_core_eco1,bench_cycles,20561
crewkerne_b_core_eco1,bench_full_load_end_ns,143326
crewkerne_b_core_eco1,bench_full_load_start_ns,66666
crewkerne_b_core_eco1,bench_idle_end_ns,160226
crewkerne_b_core_eco1,bench_idle_start_ns,144538
crewkerne_b_core_eco1,bench_kernel_stall_cycles,0
crewkerne_b_core_eco1,bench_replay_return_cycles,3
crewkerne_b_core_eco1,cell_area_um2,631001
crewkerne_b_core_eco1,core_area_um2,1.20689e+06
crewkerne_b_core_eco1,die_area_um2,1.4498e+06
crewkerne_b_core_eco1,excepted_endpoints,0
crewkerne_b_core_eco1,exceptions,5
crewkerne_b_core_eco1,hold_slack_ns,0.139178
crewkerne_b_core_eco1,period_ns,7.843
crewkerne_b_core_eco1,power_mw,23.0332
crewkerne_b_core_eco1,setup_slack_ns,0.01145
crewkerne_b_core_eco1,synth_cells,35436
crewkerne_b_core_eco1,timed_endpoints,20041
crewkerne_b_core_eco1,wire_length_um,2.16823e+06
crewkerne_b_core_mo,bench_bus_write_ahb_cycles,23
crewkerne_b_core_mo,bench_bus_write_cycles,51
crewkerne_b_core_mo,bench_bus_write_stim_cycles,30
crewkerne_b_core_mo,bench_cycles,20561
crewkerne_b_core_mo,bench_full_load_end_ns,143326
crewkerne_b_core_mo,bench_full_load_start_ns,66666
crewkerne_b_core_mo,bench_idle_end_ns,160226
crewkerne_b_core_mo,bench_idle_start_ns,144538
crewkerne_b_core_mo,bench_kernel_stall_cycles,0
crewkerne_b_core_mo,bench_replay_return_cycles,3
crewkerne_b_core_mo,cell_area_um2,641209
crewkerne_b_core_mo,core_area_um2,1.20689e+06
crewkerne_b_core_mo,die_area_um2,1.4498e+06
crewkerne_b_core_mo,excepted_endpoints,0
crewkerne_b_core_mo,exceptions,5
crewkerne_b_core_mo,hold_slack_ns,0.141751
crewkerne_b_core_mo,period_ns,7.843
crewkerne_b_core_mo,power_mw,23.0382
crewkerne_b_core_mo,setup_slack_ns,0.025698
crewkerne_b_core_mo,synth_cells,35436
crewkerne_b_core_mo,timed_endpoints,20041
crewkerne_b_core_mo,wire_length_um,2.17691e+06
crewkerne_b_eco1,bench_bus_write_ahb_cycles,23
crewkerne_b_eco1,bench_bus_write_cycles,51
crewkerne_b_eco1,bench_bus_write_stim_cycles,30
crewkerne_b_eco1,bench_cycles,20561
crewkerne_b_eco1,bench_full_load_end_ns,143326
crewkerne_b_eco1,bench_full_load_start_ns,66666
crewkerne_b_eco1,bench_idle_end_ns,160226
crewkerne_b_eco1,bench_idle_start_ns,144538
crewkerne_b_eco1,bench_kernel_stall_cycles,0
crewkerne_b_eco1,bench_replay_return_cycles,3
crewkerne_b_eco1,cell_area_um2,144624
crewkerne_b_eco1,core_area_um2,5.2925e+06
crewkerne_b_eco1,die_area_um2,5.31274e+06
crewkerne_b_eco1,excepted_endpoints,124
crewkerne_b_eco1,exceptions,11
crewkerne_b_eco1,hold_slack_ns,0.108658
crewkerne_b_eco1,max_delays_ns,7.843
crewkerne_b_eco1,period_ns,7.843
crewkerne_b_eco1,power_mw,71.8776
crewkerne_b_eco1,setup_slack_ns,0.374545
crewkerne_b_eco1,synth_cells,5239
crewkerne_b_eco1,timed_endpoints,7170
crewkerne_b_eco1,wire_length_um,1.10702e+06
crewkerne_eco1,bench_bus_write_ahb_cycles,23
crewkerne_eco1,bench_bus_write_cycles,51
crewkerne_eco1,bench_bus_write_stim_cycles,30
crewkerne_eco1,bench_cycles,20561
crewkerne_eco1,bench_full_load_end_ns,143326
crewkerne_eco1,bench_full_load_start_ns,66666
crewkerne_eco1,bench_idle_end_ns,160226
crewkerne_eco1,bench_idle_start_ns,144538
crewkerne_eco1,bench_kernel_stall_cycles,0
crewkerne_eco1,bench_replay_return_cycles,3
crewkerne_eco1,cell_area_um2,142205
crewkerne_eco1,core_area_um2,5.57239e+06
crewkerne_eco1,die_area_um2,5.59343e+06
crewkerne_eco1,excepted_endpoints,124
crewkerne_eco1,exceptions,11
crewkerne_eco1,hold_slack_ns,0.102001
crewkerne_eco1,max_delays_ns,7.843
crewkerne_eco1,period_ns,7.843
crewkerne_eco1,power_mw,73.0158
crewkerne_eco1,setup_slack_ns,0.591934
crewkerne_eco1,synth_cells,5239
crewkerne_eco1,timed_endpoints,7170
crewkerne_eco1,wire_length_um,1.05079e+06
