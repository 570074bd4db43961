name,figure,value
demod_chip,bench_eq_cycles_per_chip,16
demod_chip,cell_area_um2,954797
demod_chip,core_area_um2,2.3785e+06
demod_chip,core_power_mw,35.1784
demod_chip,die_area_um2,5.14382e+06
demod_chip,excepted_endpoints,27616
demod_chip,exceptions,21
demod_chip,hold_slack_ns,0.100193
demod_chip,max_delays_ns,8
demod_chip,multicycles,9
demod_chip,period_ns,8.333
demod_chip,power_mw,55.3794
demod_chip,setup_slack_ns,0.104906
demod_chip,synth_cells,47112
demod_chip,timed_endpoints,86652
demod_chip,wire_length_um,3.78483e+06
