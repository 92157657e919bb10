name,figure,value
ilf,bench_ctu_cycles,258.65
ilf,bench_cycles,130941
ilf,bench_lanes,16
ilf,bench_workload_end_ns,124732
ilf,bench_workload_start_ns,78.5
ilf,cell_area_um2,21023.5
ilf,core_area_um2,66340.5
ilf,ctu_cycles_at_16_lanes,258.65
ilf,die_area_um2,67462.5
ilf,excepted_endpoints,73235
ilf,exceptions,10
ilf,hold_slack_ns,0.008162
ilf,max_delays_ns,13.452
ilf,period_ns,0.952
ilf,power_mw,258.507
ilf,setup_slack_ns,0.078453
ilf,synth_cells,88084
ilf,timed_endpoints,169375
ilf,wire_length_um,1.48037e+06
ilf_eco1,bench_ctu_cycles,258.65
ilf_eco1,bench_cycles,130941
ilf_eco1,bench_lanes,16
ilf_eco1,bench_workload_end_ns,124732
ilf_eco1,bench_workload_start_ns,78.5
ilf_eco1,cell_area_um2,21023.5
ilf_eco1,core_area_um2,66340.5
ilf_eco1,ctu_cycles_at_16_lanes,258.65
ilf_eco1,die_area_um2,67462.5
ilf_eco1,excepted_endpoints,73239
ilf_eco1,exceptions,10
ilf_eco1,hold_slack_ns,0.008162
ilf_eco1,max_delays_ns,13.452
ilf_eco1,period_ns,0.952
ilf_eco1,power_mw,258.508
ilf_eco1,setup_slack_ns,0.078453
ilf_eco1,synth_cells,88097
ilf_eco1,timed_endpoints,169379
ilf_eco1,wire_length_um,1.48101e+06
ilf_l8,bench_ctu_cycles,517.04
ilf_l8,bench_cycles,261753
ilf_l8,bench_lanes,8
ilf_l8,bench_workload_end_ns,249266
ilf_l8,bench_workload_start_ns,78.5
ilf_l8,cell_area_um2,19386.9
ilf_l8,core_area_um2,64549.7
ilf_l8,ctu_cycles_at_16_lanes,258.52
ilf_l8,die_area_um2,65656.7
ilf_l8,excepted_endpoints,71083
ilf_l8,exceptions,10
ilf_l8,hold_slack_ns,0.007427
ilf_l8,max_delays_ns,13.452
ilf_l8,period_ns,0.952
ilf_l8,power_mw,236.798
ilf_l8,setup_slack_ns,0.080767
ilf_l8,synth_cells,82666
ilf_l8,timed_endpoints,164911
ilf_l8,wire_length_um,1.35695e+06
