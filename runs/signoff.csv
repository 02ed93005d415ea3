name,figure,value
dbf_beam,bench_dropped_vectors,0
dbf_beam,bench_power_from_ns,23603
dbf_beam,bench_power_to_ns,119533
dbf_beam,bench_sample_cycles,12
dbf_beam,cell_area_um2,841829
dbf_beam,core_area_um2,1.20999e+06
dbf_beam,die_area_um2,1.34611e+06
dbf_beam,excepted_endpoints,0
dbf_beam,exceptions,4
dbf_beam,hold_slack_ns,0.063027
dbf_beam,period_ns,6.45
dbf_beam,power_mw,47.4958
dbf_beam,setup_slack_ns,0.332205
dbf_beam,synth_cells,46843
dbf_beam,timed_endpoints,38042
dbf_beam,wire_length_um,2.09519e+06
dbf_chip,bench_dropped_vectors,0
dbf_chip,bench_power_from_ns,23603
dbf_chip,bench_power_to_ns,119533
dbf_chip,bench_sample_cycles,12
dbf_chip,cell_area_um2,432150
dbf_chip,core_area_um2,6.93856e+06
dbf_chip,die_area_um2,1.12814e+07
dbf_chip,excepted_endpoints,11540
dbf_chip,exceptions,36
dbf_chip,hold_slack_ns,0.085763
dbf_chip,max_delays_ns,46.45
dbf_chip,multicycles,6
dbf_chip,period_ns,6.45
dbf_chip,power_mw,218.31
dbf_chip,setup_slack_ns,0.74809
dbf_chip,synth_cells,14102
dbf_chip,timed_endpoints,27506
dbf_chip,wire_length_um,1.67284e+06
