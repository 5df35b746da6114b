name,figure,value
ppmrx_chip,bench_codeword_cycles,22448
ppmrx_chip,bench_iteration_cycles,3742
ppmrx_chip,bench_iterations,6
ppmrx_chip,cell_area_um2,1.11704e+06
ppmrx_chip,core_area_um2,3.95027e+06
ppmrx_chip,die_area_um2,7.34735e+06
ppmrx_chip,excepted_endpoints,20572
ppmrx_chip,exceptions,22
ppmrx_chip,hold_slack_ns,0.012592
ppmrx_chip,max_delays_ns,8
ppmrx_chip,period_ns,8.47
ppmrx_chip,power_mw,97.0429
ppmrx_chip,setup_slack_ns,0
ppmrx_chip,synth_cells,56743
ppmrx_chip,timed_endpoints,87826
ppmrx_chip,wire_length_um,3.7597e+06
ppmrx_chip_eco1,bench_codeword_cycles,22452
ppmrx_chip_eco1,bench_iteration_cycles,3742
ppmrx_chip_eco1,bench_iterations,6
ppmrx_chip_eco1,cell_area_um2,1.04502e+06
ppmrx_chip_eco1,core_area_um2,3.75677e+06
ppmrx_chip_eco1,die_area_um2,7.08305e+06
ppmrx_chip_eco1,excepted_endpoints,20484
ppmrx_chip_eco1,exceptions,20
ppmrx_chip_eco1,hold_slack_ns,0.004489
ppmrx_chip_eco1,max_delays_ns,8
ppmrx_chip_eco1,period_ns,8.47
ppmrx_chip_eco1,power_mw,91.6467
ppmrx_chip_eco1,setup_slack_ns,0
ppmrx_chip_eco1,synth_cells,53404
ppmrx_chip_eco1,timed_endpoints,84418
ppmrx_chip_eco1,wire_length_um,3.69713e+06
