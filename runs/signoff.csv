name,figure,value
spl_lane-base,bench_classify_end_ns,93058
spl_lane-base,bench_classify_start_ns,90677
spl_lane-base,bench_cycles,99866
spl_lane-base,bench_periodic_records_per_cycle,3.55
spl_lane-base,bench_records_per_cycle,4
spl_lane-base,cell_area_um2,6010.74
spl_lane-base,core_area_um2,21892.2
spl_lane-base,die_area_um2,22536
spl_lane-base,excepted_endpoints,0
spl_lane-base,exceptions,2
spl_lane-base,hold_slack_ns,-0.000504
spl_lane-base,period_ns,0.952
spl_lane-base,power_mw,62.7596
spl_lane-base,setup_slack_ns,0.040113
spl_lane-base,synth_cells,30845
spl_lane-base,timed_endpoints,36376
spl_lane-base,wire_length_um,229460
