name,figure,value
psi,bench_cycles,21601
psi,bench_line_cycles,2076
psi,cell_area_um2,640868
psi,core_area_um2,3.06808e+06
psi,die_area_um2,3.14985e+06
psi,excepted_endpoints,1492
psi,exceptions,14
psi,hold_slack_ns,0.059877
psi,max_delays_ns,8.7
psi,period_ns,8.7
psi,power_mw,36.9064
psi,setup_slack_ns,1.10483
psi,synth_cells,32748
psi,timed_endpoints,21544
psi,wire_length_um,2.03053e+06
psi140,bench_cycles,21713
psi140,bench_line_cycles,2076
psi140,cell_area_um2,642049
psi140,core_area_um2,3.06808e+06
psi140,die_area_um2,3.14985e+06
psi140,excepted_endpoints,1492
psi140,exceptions,14
psi140,hold_slack_ns,0.05104
psi140,max_delays_ns,7.14
psi140,period_ns,7.14
psi140,power_mw,44.8955
psi140,setup_slack_ns,0.023563
psi140,synth_cells,32745
psi140,timed_endpoints,21544
psi140,wire_length_um,1.9811e+06
psi140_eco1,bench_cycles,21713
psi140_eco1,bench_line_cycles,2076
psi140_eco1,cell_area_um2,634966
psi140_eco1,core_area_um2,3.06808e+06
psi140_eco1,die_area_um2,3.14985e+06
psi140_eco1,excepted_endpoints,1492
psi140_eco1,exceptions,14
psi140_eco1,hold_slack_ns,0.063318
psi140_eco1,max_delays_ns,7.14
psi140_eco1,period_ns,7.14
psi140_eco1,power_mw,31.7203
psi140_eco1,setup_slack_ns,0.131156
psi140_eco1,synth_cells,32510
psi140_eco1,timed_endpoints,21246
psi140_eco1,wire_length_um,2.02214e+06
psi140_eco1_fill,bench_cycles,21713
psi140_eco1_fill,bench_line_cycles,2076
psi140_eco1_fill,cell_area_um2,634993
psi140_eco1_fill,core_area_um2,3.06808e+06
psi140_eco1_fill,die_area_um2,3.14985e+06
psi140_eco1_fill,excepted_endpoints,1492
psi140_eco1_fill,exceptions,14
psi140_eco1_fill,hold_slack_ns,0.06208
psi140_eco1_fill,max_delays_ns,7.14
psi140_eco1_fill,period_ns,7.14
psi140_eco1_fill,power_mw,31.7703
psi140_eco1_fill,setup_slack_ns,0.131156
psi140_eco1_fill,synth_cells,32510
psi140_eco1_fill,timed_endpoints,21246
psi140_eco1_fill,wire_length_um,2.02218e+06
psi140_eco2,bench_cycles,21713
psi140_eco2,bench_line_cycles,2076
psi140_eco2,cell_area_um2,634966
psi140_eco2,core_area_um2,3.06808e+06
psi140_eco2,die_area_um2,3.14985e+06
psi140_eco2,excepted_endpoints,1492
psi140_eco2,exceptions,14
psi140_eco2,hold_slack_ns,0.062469
psi140_eco2,max_delays_ns,7.14
psi140_eco2,period_ns,7.14
psi140_eco2,power_mw,45.3532
psi140_eco2,setup_slack_ns,0.131115
psi140_eco2,synth_cells,32406
psi140_eco2,timed_endpoints,21252
psi140_eco2,wire_length_um,2.0246e+06
psi140_eco2_fill,bench_cycles,21713
psi140_eco2_fill,bench_line_cycles,2076
psi140_eco2_fill,cell_area_um2,634993
psi140_eco2_fill,core_area_um2,3.06808e+06
psi140_eco2_fill,die_area_um2,3.14985e+06
psi140_eco2_fill,excepted_endpoints,1492
psi140_eco2_fill,exceptions,14
psi140_eco2_fill,hold_slack_ns,0.06208
psi140_eco2_fill,max_delays_ns,7.14
psi140_eco2_fill,period_ns,7.14
psi140_eco2_fill,power_mw,45.4028
psi140_eco2_fill,setup_slack_ns,0.131115
psi140_eco2_fill,synth_cells,32406
psi140_eco2_fill,timed_endpoints,21252
psi140_eco2_fill,wire_length_um,2.02465e+06
psi140_fill,bench_cycles,21713
psi140_fill,bench_line_cycles,2076
psi140_fill,cell_area_um2,642071
psi140_fill,core_area_um2,3.06808e+06
psi140_fill,die_area_um2,3.14985e+06
psi140_fill,excepted_endpoints,1492
psi140_fill,exceptions,14
psi140_fill,hold_slack_ns,0.05104
psi140_fill,max_delays_ns,7.14
psi140_fill,period_ns,7.14
psi140_fill,power_mw,44.9453
psi140_fill,setup_slack_ns,0.023563
psi140_fill,synth_cells,32745
psi140_fill,timed_endpoints,21544
psi140_fill,wire_length_um,1.98113e+06
psi_eco1,bench_cycles,21601
psi_eco1,bench_line_cycles,2076
psi_eco1,cell_area_um2,635421
psi_eco1,core_area_um2,3.06808e+06
psi_eco1,die_area_um2,3.14985e+06
psi_eco1,excepted_endpoints,1492
psi_eco1,exceptions,14
psi_eco1,hold_slack_ns,0.075418
psi_eco1,max_delays_ns,8.7
psi_eco1,period_ns,8.7
psi_eco1,power_mw,25.8313
psi_eco1,setup_slack_ns,1.49331
psi_eco1,synth_cells,32244
psi_eco1,timed_endpoints,21246
psi_eco1,wire_length_um,1.98386e+06
psi_eco1_fill,bench_cycles,21601
psi_eco1_fill,bench_line_cycles,2076
psi_eco1_fill,cell_area_um2,635454
psi_eco1_fill,core_area_um2,3.06808e+06
psi_eco1_fill,die_area_um2,3.14985e+06
psi_eco1_fill,excepted_endpoints,1492
psi_eco1_fill,exceptions,14
psi_eco1_fill,hold_slack_ns,0.075418
psi_eco1_fill,max_delays_ns,8.7
psi_eco1_fill,period_ns,8.7
psi_eco1_fill,power_mw,25.8815
psi_eco1_fill,setup_slack_ns,1.49331
psi_eco1_fill,synth_cells,32244
psi_eco1_fill,timed_endpoints,21246
psi_eco1_fill,wire_length_um,1.98401e+06
psi_eco2,bench_cycles,21601
psi_eco2,bench_line_cycles,2076
psi_eco2,cell_area_um2,635421
psi_eco2,core_area_um2,3.06808e+06
psi_eco2,die_area_um2,3.14985e+06
psi_eco2,excepted_endpoints,1492
psi_eco2,exceptions,14
psi_eco2,hold_slack_ns,0.075402
psi_eco2,max_delays_ns,8.7
psi_eco2,period_ns,8.7
psi_eco2,power_mw,36.8311
psi_eco2,setup_slack_ns,1.49331
psi_eco2,synth_cells,32338
psi_eco2,timed_endpoints,21252
psi_eco2,wire_length_um,1.98627e+06
psi_eco2_fill,bench_cycles,21601
psi_eco2_fill,bench_line_cycles,2076
psi_eco2_fill,cell_area_um2,635454
psi_eco2_fill,core_area_um2,3.06808e+06
psi_eco2_fill,die_area_um2,3.14985e+06
psi_eco2_fill,excepted_endpoints,1492
psi_eco2_fill,exceptions,14
psi_eco2_fill,hold_slack_ns,0.075402
psi_eco2_fill,max_delays_ns,8.7
psi_eco2_fill,period_ns,8.7
psi_eco2_fill,power_mw,36.8811
psi_eco2_fill,setup_slack_ns,1.49331
psi_eco2_fill,synth_cells,32338
psi_eco2_fill,timed_endpoints,21252
psi_eco2_fill,wire_length_um,1.98642e+06
psi_fill,bench_cycles,21601
psi_fill,bench_line_cycles,2076
psi_fill,cell_area_um2,640895
psi_fill,core_area_um2,3.06808e+06
psi_fill,die_area_um2,3.14985e+06
psi_fill,excepted_endpoints,1494
psi_fill,exceptions,14
psi_fill,hold_slack_ns,0.059877
psi_fill,max_delays_ns,8.7
psi_fill,period_ns,8.7
psi_fill,power_mw,36.9567
psi_fill,setup_slack_ns,1.10483
psi_fill,synth_cells,32748
psi_fill,timed_endpoints,21545
psi_fill,wire_length_um,2.03057e+06
