name,figure,value
femc,bench_all_opcode_budget_requests_per_cycle,4
femc,bench_all_opcode_requests_per_cycle,4
femc,bench_fetch_add_budget_requests_per_cycle,4
femc,bench_fetch_add_parked_requests_per_cycle,4
femc,bench_fetch_add_requests_per_cycle,4
femc,bench_load_fetch_add_budget_requests_per_cycle,4
femc,bench_load_fetch_add_requests_per_cycle,4
femc,bench_load_requests_per_cycle,4
femc,bench_load_store_budget_requests_per_cycle,4
femc,bench_load_store_fetch_add_budget_requests_per_cycle,4
femc,bench_load_store_fetch_add_requests_per_cycle,4
femc,bench_load_store_requests_per_cycle,4
femc,bench_lockstep_requests_per_cycle,4
femc,bench_port_to_bank_requests_per_cycle,0.954
femc,bench_random_requests_per_cycle,3.409
femc,bench_requests_per_cycle,4
femc,bench_store_fetch_add_budget_requests_per_cycle,4
femc,bench_store_fetch_add_requests_per_cycle,4
femc,bench_wake_to_response_cycles,30
femc,cell_area_um2,1720.08
femc,core_area_um2,133194
femc,die_area_um2,154543
femc,excepted_endpoints,282
femc,exceptions,12
femc,hold_slack_ns,0.010899
femc,max_delays_ns,0.833
femc,period_ns,0.833
femc,power_mw,435.648
femc,setup_slack_ns,0.003816
femc,synth_cells,7622
femc,timed_endpoints,13720
femc,wire_length_um,99792.4
femc_bank,bench_all_opcode_budget_requests_per_cycle,4
femc_bank,bench_all_opcode_requests_per_cycle,4
femc_bank,bench_fetch_add_budget_requests_per_cycle,4
femc_bank,bench_fetch_add_parked_requests_per_cycle,4
femc_bank,bench_fetch_add_requests_per_cycle,4
femc_bank,bench_load_fetch_add_budget_requests_per_cycle,4
femc_bank,bench_load_fetch_add_requests_per_cycle,4
femc_bank,bench_load_requests_per_cycle,4
femc_bank,bench_load_store_requests_per_cycle,4
femc_bank,bench_lockstep_requests_per_cycle,4
femc_bank,bench_port_to_bank_requests_per_cycle,0.954
femc_bank,bench_random_requests_per_cycle,3.409
femc_bank,bench_requests_per_cycle,4
femc_bank,bench_store_fetch_add_budget_requests_per_cycle,4
femc_bank,bench_store_fetch_add_requests_per_cycle,4
femc_bank,bench_wake_to_response_cycles,30
femc_bank,cell_area_um2,19726.9
femc_bank,core_area_um2,29225.3
femc_bank,die_area_um2,29225.3
femc_bank,excepted_endpoints,16
femc_bank,exceptions,4
femc_bank,hold_slack_ns,0.005534
femc_bank,period_ns,0.833
femc_bank,power_mw,101.318
femc_bank,setup_slack_ns,0.002544
femc_bank,synth_cells,85704
femc_bank,timed_endpoints,116344
femc_bank,wire_length_um,943385
femc_bank_replay,bench_all_opcode_budget_requests_per_cycle,4
femc_bank_replay,bench_all_opcode_requests_per_cycle,4
femc_bank_replay,bench_barrier_requests_per_cycle,3.415
femc_bank_replay,bench_fetch_add_budget_requests_per_cycle,4
femc_bank_replay,bench_fetch_add_parked_requests_per_cycle,4
femc_bank_replay,bench_fetch_add_requests_per_cycle,4
femc_bank_replay,bench_load_fetch_add_budget_requests_per_cycle,4
femc_bank_replay,bench_load_fetch_add_requests_per_cycle,4
femc_bank_replay,bench_load_requests_per_cycle,4
femc_bank_replay,bench_load_store_requests_per_cycle,4
femc_bank_replay,bench_lockstep_requests_per_cycle,4
femc_bank_replay,bench_port_to_bank_requests_per_cycle,0.913
femc_bank_replay,bench_random_requests_per_cycle,2.5
femc_bank_replay,bench_requests_per_cycle,4
femc_bank_replay,bench_store_fetch_add_budget_requests_per_cycle,4
femc_bank_replay,bench_store_fetch_add_requests_per_cycle,4
femc_bank_replay,bench_wake_to_replay_raw_cycles,6
femc_bank_replay,bench_wake_to_response_cycles,30
femc_bank_replay,cell_area_um2,19732.2
femc_bank_replay,core_area_um2,29225.3
femc_bank_replay,die_area_um2,29225.3
femc_bank_replay,eco_cells_added_moved,53
femc_bank_replay,excepted_endpoints,16
femc_bank_replay,exceptions,4
femc_bank_replay,hold_slack_ns,0.005954
femc_bank_replay,period_ns,0.833
femc_bank_replay,power_mw,101.367
femc_bank_replay,setup_slack_ns,0.003199
femc_bank_replay,synth_cells,84801
femc_bank_replay,timed_endpoints,116352
femc_bank_replay,wire_length_um,944613
femc_port,bench_all_opcode_budget_requests_per_cycle,4
femc_port,bench_all_opcode_requests_per_cycle,4
femc_port,bench_fetch_add_budget_requests_per_cycle,4
femc_port,bench_fetch_add_parked_requests_per_cycle,4
femc_port,bench_fetch_add_requests_per_cycle,4
femc_port,bench_load_fetch_add_budget_requests_per_cycle,4
femc_port,bench_load_fetch_add_requests_per_cycle,4
femc_port,bench_load_requests_per_cycle,4
femc_port,bench_load_store_budget_requests_per_cycle,4
femc_port,bench_load_store_fetch_add_budget_requests_per_cycle,4
femc_port,bench_load_store_fetch_add_requests_per_cycle,4
femc_port,bench_load_store_requests_per_cycle,4
femc_port,bench_lockstep_requests_per_cycle,4
femc_port,bench_port_to_bank_requests_per_cycle,0.954
femc_port,bench_random_requests_per_cycle,3.409
femc_port,bench_requests_per_cycle,4
femc_port,bench_store_fetch_add_budget_requests_per_cycle,4
femc_port,bench_store_fetch_add_requests_per_cycle,4
femc_port,bench_wake_to_response_cycles,30
femc_port,cell_area_um2,13661.8
femc_port,core_area_um2,17132.1
femc_port,die_area_um2,17132.1
femc_port,excepted_endpoints,8
femc_port,exceptions,4
femc_port,hold_slack_ns,0.002932
femc_port,period_ns,0.833
femc_port,power_mw,28.2571
femc_port,setup_slack_ns,0.013402
femc_port,synth_cells,46472
femc_port,timed_endpoints,85814
femc_port,wire_length_um,725245
femc_replay,bench_all_opcode_budget_requests_per_cycle,4
femc_replay,bench_all_opcode_requests_per_cycle,4
femc_replay,bench_barrier_requests_per_cycle,3.415
femc_replay,bench_fetch_add_budget_requests_per_cycle,4
femc_replay,bench_fetch_add_parked_requests_per_cycle,4
femc_replay,bench_fetch_add_requests_per_cycle,4
femc_replay,bench_load_fetch_add_budget_requests_per_cycle,4
femc_replay,bench_load_fetch_add_requests_per_cycle,4
femc_replay,bench_load_requests_per_cycle,4
femc_replay,bench_load_store_requests_per_cycle,4
femc_replay,bench_lockstep_requests_per_cycle,4
femc_replay,bench_port_to_bank_requests_per_cycle,0.913
femc_replay,bench_random_requests_per_cycle,2.5
femc_replay,bench_requests_per_cycle,4
femc_replay,bench_store_fetch_add_budget_requests_per_cycle,4
femc_replay,bench_store_fetch_add_requests_per_cycle,4
femc_replay,bench_wake_to_replay_raw_cycles,6
femc_replay,bench_wake_to_response_cycles,30
femc_replay,cell_area_um2,1702.3
femc_replay,core_area_um2,134033
femc_replay,die_area_um2,154543
femc_replay,excepted_endpoints,282
femc_replay,exceptions,12
femc_replay,hold_slack_ns,0.01195
femc_replay,max_delays_ns,0.833
femc_replay,period_ns,0.833
femc_replay,power_mw,430.577
femc_replay,setup_slack_ns,0.005042
femc_replay,synth_cells,7544
femc_replay,timed_endpoints,13786
femc_replay,wire_length_um,112061
