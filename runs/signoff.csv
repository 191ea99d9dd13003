name,figure,value
pnc,bench_kernel_cycles,69
pnc,bench_sweep_cycles,10605
pnc,cell_area_um2,830202
pnc,core_area_um2,2.71091e+06
pnc,die_area_um2,2.85356e+06
pnc,excepted_endpoints,132
pnc,exceptions,19
pnc,hold_slack_ns,0.087191
pnc,max_delays_ns,8.7
pnc,period_ns,8.7
pnc,power_mw,44.9782
pnc,setup_slack_ns,0.92549
pnc,synth_cells,43468
pnc,timed_endpoints,31636
pnc,wire_length_um,2.80455e+06
pnc133,bench_kernel_cycles,69
pnc133,bench_sweep_cycles,10981
pnc133,cell_area_um2,821807
pnc133,core_area_um2,2.71091e+06
pnc133,die_area_um2,2.85356e+06
pnc133,excepted_endpoints,132
pnc133,exceptions,19
pnc133,hold_slack_ns,0.095852
pnc133,max_delays_ns,7.5
pnc133,period_ns,7.5
pnc133,power_mw,43.8288
pnc133,setup_slack_ns,0.38346
pnc133,synth_cells,41585
pnc133,timed_endpoints,32076
pnc133,wire_length_um,2.70405e+06
