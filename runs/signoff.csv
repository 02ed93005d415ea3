name,figure,value
dbf_beam,bench_dropped_vectors,0
dbf_beam,bench_power_from_ns,23603
dbf_beam,bench_power_to_ns,119533
dbf_beam,bench_sample_cycles,12
dbf_beam,cell_area_um2,867256
dbf_beam,core_area_um2,1.17217e+06
dbf_beam,die_area_um2,1.3083e+06
dbf_beam,excepted_endpoints,0
dbf_beam,exceptions,4
dbf_beam,hold_slack_ns,0.097932
dbf_beam,period_ns,6.45
dbf_beam,power_mw,48.1151
dbf_beam,setup_slack_ns,0.634828
dbf_beam,synth_cells,47066
dbf_beam,timed_endpoints,38042
dbf_beam,wire_length_um,2.15395e+06
dbf_chip,bench_dropped_vectors,0
dbf_chip,bench_power_from_ns,23603
dbf_chip,bench_power_to_ns,119533
dbf_chip,bench_sample_cycles,12
dbf_chip,cell_area_um2,479667
dbf_chip,core_area_um2,6.75857e+06
dbf_chip,die_area_um2,1.10458e+07
dbf_chip,excepted_endpoints,11490
dbf_chip,exceptions,36
dbf_chip,hold_slack_ns,0.164963
dbf_chip,max_delays_ns,46.45
dbf_chip,multicycles,6
dbf_chip,period_ns,6.45
dbf_chip,power_mw,221.828
dbf_chip,setup_slack_ns,1.12045
dbf_chip,synth_cells,14077
dbf_chip,timed_endpoints,27481
dbf_chip,wire_length_um,1.59066e+06
dbf_chip_eco,bench_dropped_vectors,0
dbf_chip_eco,bench_power_from_ns,23603
dbf_chip_eco,bench_power_to_ns,119533
dbf_chip_eco,bench_sample_cycles,12
dbf_chip_eco,cell_area_um2,470742
dbf_chip_eco,core_area_um2,6.75857e+06
dbf_chip_eco,die_area_um2,1.10458e+07
dbf_chip_eco,excepted_endpoints,11528
dbf_chip_eco,exceptions,36
dbf_chip_eco,hold_slack_ns,0.108773
dbf_chip_eco,max_delays_ns,46.45
dbf_chip_eco,multicycles,6
dbf_chip_eco,period_ns,6.45
dbf_chip_eco,power_mw,224.362
dbf_chip_eco,setup_slack_ns,0.942999
dbf_chip_eco,synth_cells,14043
dbf_chip_eco,timed_endpoints,27500
dbf_chip_eco,wire_length_um,1.76017e+06
