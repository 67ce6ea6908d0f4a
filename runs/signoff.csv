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
psi_fill,bench_cycles,21601
psi_fill,bench_line_cycles,2076
psi_fill,cell_area_um2,621860
psi_fill,core_area_um2,3.06808e+06
psi_fill,die_area_um2,3.14985e+06
psi_fill,excepted_endpoints,1476
psi_fill,exceptions,14
psi_fill,hold_slack_ns,0.077767
psi_fill,max_delays_ns,8.7
psi_fill,period_ns,8.7
psi_fill,power_mw,25.8702
psi_fill,setup_slack_ns,1.49333
psi_fill,synth_cells,32212
psi_fill,timed_endpoints,21236
psi_fill,wire_length_um,1.95061e+06
