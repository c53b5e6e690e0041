name,figure,value
psf,bench_hold_cycles,153
psf,bench_home_cell_cycles,7362
psf,cell_area_um2,7468.85
psf,core_area_um2,23272.6
psf,die_area_um2,23950.3
psf,excepted_endpoints,316
psf,exceptions,16
psf,hold_slack_ns,0.00777
psf,max_delays_ns,0.8888
psf,period_ns,0.8888
psf,power_mw,69.8029
psf,setup_slack_ns,0.016396
psf,synth_cells,48021
psf,timed_endpoints,27400
psf,wire_length_um,447887
psf_eco,bench_hold_cycles,153
psf_eco,bench_home_cell_cycles,7362
psf_eco,cell_area_um2,7489.6
psf_eco,core_area_um2,23272.6
psf_eco,die_area_um2,23950.3
psf_eco,excepted_endpoints,316
psf_eco,exceptions,16
psf_eco,hold_slack_ns,0.00777
psf_eco,max_delays_ns,0.8888
psf_eco,period_ns,0.8888
psf_eco,power_mw,69.8434
psf_eco,setup_slack_ns,0.015909
psf_eco,synth_cells,47358
psf_eco,timed_endpoints,27464
psf_eco,wire_length_um,449890
