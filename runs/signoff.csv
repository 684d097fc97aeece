name,figure,value
srlr,bench_first_slice_cycles,4592
srlr,bench_first_slice_cycles_1to1,2500
srlr,bench_frame_cycles_1to1,7.88174e+06
srlr,bench_frame_cycles_2to1,7.3592e+06
srlr,bench_slice_cycles,4659
srlr,bench_slice_cycles_1to1,2496
srlr,bench_tail_cycles,823
srlr,bench_tail_cycles_1to1,822
srlr,cell_area_um2,22816.3
srlr,core_area_um2,55019.7
srlr,die_area_um2,56058.9
srlr,excepted_endpoints,1552
srlr,exceptions,12
srlr,hold_slack_ns,0.005024
srlr,max_delays_ns,0.943
srlr,period_ns,0.943
srlr,power_mw,129.232
srlr,setup_slack_ns,0.005447
srlr,synth_cells,155488
srlr,timed_endpoints,90114
srlr,wire_length_um,1.01218e+06
