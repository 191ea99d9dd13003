name,figure,value
pnc,bench_kernel_cycles,69
pnc,bench_sweep_cycles,10605
pnc,cell_area_um2,830489
pnc,core_area_um2,2.71091e+06
pnc,die_area_um2,2.85356e+06
pnc,excepted_endpoints,140
pnc,exceptions,19
pnc,hold_slack_ns,0.098549
pnc,max_delays_ns,8.7
pnc,period_ns,8.7
pnc,power_mw,44.9917
pnc,setup_slack_ns,0.925491
pnc,synth_cells,43582
pnc,timed_endpoints,31656
pnc,wire_length_um,2.80466e+06
pnc133,bench_kernel_cycles,69
pnc133,bench_sweep_cycles,10981
pnc133,cell_area_um2,822105
pnc133,core_area_um2,2.71091e+06
pnc133,die_area_um2,2.85356e+06
pnc133,excepted_endpoints,140
pnc133,exceptions,19
pnc133,hold_slack_ns,0.09855
pnc133,max_delays_ns,7.5
pnc133,period_ns,7.5
pnc133,power_mw,43.8389
pnc133,setup_slack_ns,0.38346
pnc133,synth_cells,41642
pnc133,timed_endpoints,32096
pnc133,wire_length_um,2.70433e+06
