name,figure,value
anthem_wve,bench_mix_cycles_per_line,23.78
anthem_wve,bench_read_cycles_per_line,16
anthem_wve,cell_area_um2,12252
anthem_wve,core_area_um2,20427.6
anthem_wve,die_area_um2,21700.4
anthem_wve,excepted_endpoints,218
anthem_wve,exceptions,10
anthem_wve,hold_slack_ns,0.003339
anthem_wve,max_delays_ns,2.5
anthem_wve,period_ns,0.833
anthem_wve,power_mw,60.3659
anthem_wve,setup_slack_ns,0.0097
anthem_wve,synth_cells,68006
anthem_wve,timed_endpoints,81413
anthem_wve,wire_length_um,807124
