name,figure,value
ambriza_raw,bench_samples_per_lane_cycle,1
ambriza_raw,cell_area_um2,1.26524e+06
ambriza_raw,core_area_um2,3.03313e+06
ambriza_raw,die_area_um2,3.10302e+06
ambriza_raw,die_aspect,4.00027
ambriza_raw,excepted_endpoints,22994
ambriza_raw,exceptions,12
ambriza_raw,hold_slack_ns,0.047328
ambriza_raw,max_delays_ns,6.9
ambriza_raw,multicycles,3
ambriza_raw,period_ns,6.944
ambriza_raw,power_mw,71.6679
ambriza_raw,setup_slack_ns,0.202152
ambriza_raw,synth_cells,75174
ambriza_raw,timed_endpoints,62874
ambriza_raw,wire_length_um,3.67398e+06
