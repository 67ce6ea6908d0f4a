name,figure,value
psi,bench_cycles,21601
psi,bench_line_cycles,2076
psi,cell_area_um2,621828
psi,core_area_um2,3.06808e+06
psi,die_area_um2,3.14985e+06
psi,excepted_endpoints,1476
psi,exceptions,14
psi,hold_slack_ns,0.077767
psi,max_delays_ns,8.7
psi,period_ns,8.7
psi,power_mw,25.819
psi,setup_slack_ns,1.49333
psi,synth_cells,32212
psi,timed_endpoints,21236
psi,wire_length_um,1.95046e+06
