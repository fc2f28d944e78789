name,figure,value
anthem_wve,bench_mix_cycles_per_line,23.79
anthem_wve,bench_read_cycles_per_line,16
anthem_wve,cell_area_um2,11132.6
anthem_wve,core_area_um2,20427.6
anthem_wve,die_area_um2,21700.4
anthem_wve,excepted_endpoints,218
anthem_wve,exceptions,10
anthem_wve,hold_slack_ns,-0.002457
anthem_wve,max_delays_ns,2.5
anthem_wve,period_ns,0.833
anthem_wve,power_mw,59.9765
anthem_wve,setup_slack_ns,-0.031692
anthem_wve,synth_cells,59605
anthem_wve,timed_endpoints,76607
anthem_wve,wire_length_um,751943
