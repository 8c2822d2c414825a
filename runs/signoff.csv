name,figure,value
cre_lane,bench_commit_cycles,36
cre_lane,bench_cycles,3461
cre_lane,bench_cycles_per_candidate,40
cre_lane,bench_lane0_cycles_per_candidate,320
cre_lane,bench_lane1_cycles_per_candidate,320
cre_lane,bench_lane2_cycles_per_candidate,320
cre_lane,bench_lane3_cycles_per_candidate,320
cre_lane,bench_lane4_cycles_per_candidate,320
cre_lane,bench_lane5_cycles_per_candidate,320
cre_lane,bench_lane6_cycles_per_candidate,320
cre_lane,bench_lane7_cycles_per_candidate,320
cre_lane,bench_workload_from_ns,847.1
cre_lane,bench_workload_to_ns,2980.3
cre_lane,cell_area_um2,10935
cre_lane,core_area_um2,23676.9
cre_lane,die_area_um2,23843.1
cre_lane,excepted_endpoints,0
cre_lane,exceptions,2
cre_lane,hold_slack_ns,0.005558
cre_lane,period_ns,1.111
cre_lane,power_mw,40.1981
cre_lane,setup_slack_ns,-0.04044
cre_lane,synth_cells,79835
cre_lane,timed_endpoints,38409
cre_lane,wire_length_um,674350
cre_top,bench_commit_cycles,36
cre_top,bench_cycles,3461
cre_top,bench_cycles_per_candidate,40
cre_top,bench_lane0_cycles_per_candidate,320
cre_top,bench_lane1_cycles_per_candidate,320
cre_top,bench_lane2_cycles_per_candidate,320
cre_top,bench_lane3_cycles_per_candidate,320
cre_top,bench_lane4_cycles_per_candidate,320
cre_top,bench_lane5_cycles_per_candidate,320
cre_top,bench_lane6_cycles_per_candidate,320
cre_top,bench_lane7_cycles_per_candidate,320
cre_top,bench_workload_from_ns,847.1
cre_top,bench_workload_to_ns,2980.3
cre_top,cell_area_um2,4345.74
cre_top,core_area_um2,235462
cre_top,die_area_um2,236475
cre_top,excepted_endpoints,0
cre_top,exceptions,2
cre_top,hold_slack_ns,0.001025
cre_top,period_ns,1.111
cre_top,power_mw,331.816
cre_top,setup_slack_ns,0.005694
cre_top,synth_cells,11609
cre_top,timed_endpoints,20608
cre_top,wire_length_um,912513
