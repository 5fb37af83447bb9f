name,figure,value
spl_lane-base,bench_classify_end_ns,93058
spl_lane-base,bench_classify_start_ns,90677
spl_lane-base,bench_cycles,99866
spl_lane-base,bench_periodic_records_per_cycle,3.55
spl_lane-base,bench_records_per_cycle,4
spl_lane-base,cell_area_um2,5795.97
spl_lane-base,core_area_um2,21892.2
spl_lane-base,die_area_um2,22536
spl_lane-base,excepted_endpoints,0
spl_lane-base,exceptions,2
spl_lane-base,hold_slack_ns,0.00195
spl_lane-base,period_ns,0.952
spl_lane-base,power_mw,62.7716
spl_lane-base,setup_slack_ns,0.040794
spl_lane-base,synth_cells,30845
spl_lane-base,timed_endpoints,36376
spl_lane-base,wire_length_um,229448
spl_lane-keyx,bench_classify_end_ns,93060.9
spl_lane-keyx,bench_classify_start_ns,90679.9
spl_lane-keyx,bench_cycles,99887
spl_lane-keyx,bench_periodic_records_per_cycle,3.55
spl_lane-keyx,bench_records_per_cycle,4
spl_lane-keyx,cell_area_um2,6511.21
spl_lane-keyx,core_area_um2,21892.2
spl_lane-keyx,die_area_um2,22536
spl_lane-keyx,excepted_endpoints,0
spl_lane-keyx,exceptions,2
spl_lane-keyx,hold_slack_ns,0.005646
spl_lane-keyx,period_ns,0.952
spl_lane-keyx,power_mw,65.4515
spl_lane-keyx,setup_slack_ns,0.041245
spl_lane-keyx,synth_cells,33260
spl_lane-keyx,timed_endpoints,39308
spl_lane-keyx,wire_length_um,240236
spl_top-base,bench_classify_end_ns,93058
spl_top-base,bench_classify_start_ns,90677
spl_top-base,bench_cycles,99866
spl_top-base,bench_periodic_records_per_cycle,3.55
spl_top-base,bench_records_per_cycle,4
spl_top-base,cell_area_um2,10157.6
spl_top-base,core_area_um2,141438
spl_top-base,die_area_um2,143323
spl_top-base,excepted_endpoints,328
spl_top-base,exceptions,20
spl_top-base,hold_slack_ns,0.001431
spl_top-base,max_delays_ns,13.452
spl_top-base,period_ns,0.952
spl_top-base,power_mw,289.443
spl_top-base,setup_slack_ns,0.006318
spl_top-base,synth_cells,45535
spl_top-base,timed_endpoints,44366
spl_top-base,wire_length_um,864474
