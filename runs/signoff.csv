name,figure,value
ambriza_raw,bench_samples_per_lane_cycle,1
ambriza_raw,cell_area_um2,1.31325e+06
ambriza_raw,core_area_um2,3.03313e+06
ambriza_raw,die_area_um2,3.10302e+06
ambriza_raw,die_aspect,4.00027
ambriza_raw,excepted_endpoints,21704
ambriza_raw,exceptions,12
ambriza_raw,hold_slack_ns,0.050427
ambriza_raw,max_delays_ns,6.9
ambriza_raw,multicycles,3
ambriza_raw,period_ns,6.944
ambriza_raw,power_mw,73.4922
ambriza_raw,setup_slack_ns,0.120432
ambriza_raw,synth_cells,75951
ambriza_raw,timed_endpoints,61638
ambriza_raw,wire_length_um,3.68967e+06
ambriza_raw_dropout,bench_samples_per_lane_cycle,1
ambriza_raw_dropout,cell_area_um2,1.42717e+06
ambriza_raw_dropout,core_area_um2,3.03313e+06
ambriza_raw_dropout,die_area_um2,3.10302e+06
ambriza_raw_dropout,die_aspect,4.00027
ambriza_raw_dropout,excepted_endpoints,23492
ambriza_raw_dropout,exceptions,12
ambriza_raw_dropout,hold_slack_ns,0.050444
ambriza_raw_dropout,max_delays_ns,6.9
ambriza_raw_dropout,multicycles,3
ambriza_raw_dropout,period_ns,6.944
ambriza_raw_dropout,power_mw,79.6659
ambriza_raw_dropout,setup_slack_ns,0.20091
ambriza_raw_dropout,synth_cells,84046
ambriza_raw_dropout,timed_endpoints,65406
ambriza_raw_dropout,wire_length_um,4.17924e+06
ambriza_raw_dropout_metal,bench_samples_per_lane_cycle,1
ambriza_raw_dropout_metal,cell_area_um2,1.42185e+06
ambriza_raw_dropout_metal,core_area_um2,3.03313e+06
ambriza_raw_dropout_metal,die_area_um2,3.10302e+06
ambriza_raw_dropout_metal,die_aspect,4.00027
ambriza_raw_dropout_metal,excepted_endpoints,24800
ambriza_raw_dropout_metal,exceptions,12
ambriza_raw_dropout_metal,hold_slack_ns,0.051677
ambriza_raw_dropout_metal,max_delays_ns,6.9
ambriza_raw_dropout_metal,multicycles,3
ambriza_raw_dropout_metal,period_ns,6.944
ambriza_raw_dropout_metal,power_mw,79.9844
ambriza_raw_dropout_metal,setup_slack_ns,0.163373
ambriza_raw_dropout_metal,synth_cells,83237
ambriza_raw_dropout_metal,timed_endpoints,66657
ambriza_raw_dropout_metal,wire_length_um,4.16183e+06
ambriza_raw_metal,bench_samples_per_lane_cycle,1
ambriza_raw_metal,cell_area_um2,1.30584e+06
ambriza_raw_metal,core_area_um2,3.03313e+06
ambriza_raw_metal,die_area_um2,3.10302e+06
ambriza_raw_metal,die_aspect,4.00027
ambriza_raw_metal,excepted_endpoints,23002
ambriza_raw_metal,exceptions,12
ambriza_raw_metal,hold_slack_ns,0.046954
ambriza_raw_metal,max_delays_ns,6.9
ambriza_raw_metal,multicycles,3
ambriza_raw_metal,period_ns,6.944
ambriza_raw_metal,power_mw,73.4406
ambriza_raw_metal,setup_slack_ns,0.224448
ambriza_raw_metal,synth_cells,75224
ambriza_raw_metal,timed_endpoints,62878
ambriza_raw_metal,wire_length_um,3.73588e+06
