name,figure,value
parakou_rru,bench_clock_stops_min,23
parakou_rru,bench_feedback_ns,207.7
parakou_rru,bench_power_from_ns,249105
parakou_rru,bench_power_to_ns,285505
parakou_rru,bench_pulse_read_wait_cycles,108
parakou_rru,bench_readout_cycles,256
parakou_rru,bench_stopped_access_cycles,20
parakou_rru,cell_area_um2,1.24782e+06
parakou_rru,core_area_um2,5.2878e+06
parakou_rru,die_area_um2,5.34475e+06
parakou_rru,excepted_endpoints,1692
parakou_rru,exceptions,40
parakou_rru,hold_slack_ns,0.081211
parakou_rru,max_delays_ns,8.888
parakou_rru,period_ns,8.888
parakou_rru,power_mw,339.777
parakou_rru,setup_slack_ns,-0.136541
parakou_rru,synth_cells,97759
parakou_rru,timed_endpoints,76281
parakou_rru,wire_length_um,6.94848e+06
