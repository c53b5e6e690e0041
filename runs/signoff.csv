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
