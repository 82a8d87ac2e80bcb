name,figure,value
parakou_rru,bench_clock_stops_min,23
parakou_rru,bench_feedback_ns,228.3
parakou_rru,bench_power_from_ns,302505
parakou_rru,bench_power_to_ns,338905
parakou_rru,bench_pulse_read_wait_cycles,106
parakou_rru,bench_readout_cycles,256
parakou_rru,bench_stopped_access_cycles,23
parakou_rru,cell_area_um2,1.22772e+06
parakou_rru,core_area_um2,5.2878e+06
parakou_rru,die_area_um2,5.34475e+06
parakou_rru,excepted_endpoints,1680
parakou_rru,exceptions,40
parakou_rru,hold_slack_ns,0.111024
parakou_rru,max_delays_ns,8.888
parakou_rru,period_ns,8.888
parakou_rru,power_mw,332.55
parakou_rru,setup_slack_ns,0.297999
parakou_rru,synth_cells,98314
parakou_rru,timed_endpoints,79481
parakou_rru,wire_length_um,6.33256e+06
