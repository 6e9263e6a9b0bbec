name,figure,value
fleurance-base,bench_lanes,32
fleurance-base,bench_slot_cycles,30746
fleurance-base,cell_area_um2,989478
fleurance-base,core_area_um2,2.91354e+06
fleurance-base,die_area_um2,2.99017e+06
fleurance-base,excepted_endpoints,1344
fleurance-base,exceptions,8
fleurance-base,hold_slack_ns,0.056783
fleurance-base,max_delays_ns,22.6428
fleurance-base,period_ns,7.1428
fleurance-base,power_mw,133.746
fleurance-base,setup_slack_ns,0.796548
fleurance-base,slot_cycles_over_nominal,1.00085
fleurance-base,synth_cells,34550
fleurance-base,timed_endpoints,42120
fleurance-base,wire_length_um,4.16432e+06
fleurance-base-1.1,bench_lanes,32
fleurance-base-1.1,bench_slot_cycles,30746
fleurance-base-1.1,cell_area_um2,989478
fleurance-base-1.1,core_area_um2,2.91354e+06
fleurance-base-1.1,die_area_um2,2.99017e+06
fleurance-base-1.1,excepted_endpoints,1344
fleurance-base-1.1,exceptions,8
fleurance-base-1.1,hold_slack_ns,0.056822
fleurance-base-1.1,max_delays_ns,22.6428
fleurance-base-1.1,period_ns,7.1428
fleurance-base-1.1,power_mw,133.749
fleurance-base-1.1,setup_slack_ns,0.796567
fleurance-base-1.1,slot_cycles_over_nominal,1.00085
fleurance-base-1.1,synth_cells,34693
fleurance-base-1.1,timed_endpoints,42120
fleurance-base-1.1,wire_length_um,4.16514e+06
fleurance-base-160,bench_lanes,32
fleurance-base-160,bench_mbist_cycles,51244
fleurance-base-160,bench_slot_cycles,30746
fleurance-base-160,cell_area_um2,995033
fleurance-base-160,core_area_um2,2.91354e+06
fleurance-base-160,die_area_um2,2.99017e+06
fleurance-base-160,excepted_endpoints,1466
fleurance-base-160,exceptions,9
fleurance-base-160,hold_slack_ns,0.055307
fleurance-base-160,max_delays_ns,27.415
fleurance-base-160,period_ns,6.25
fleurance-base-160,power_mw,152.187
fleurance-base-160,setup_slack_ns,0.049047
fleurance-base-160,slot_cycles_over_nominal,1.00085
fleurance-base-160,synth_cells,34868
fleurance-base-160,timed_endpoints,42589
fleurance-base-160,wire_length_um,4.11499e+06
fleurance-base-2.0,bench_lanes,32
fleurance-base-2.0,bench_mbist_cycles,51244
fleurance-base-2.0,bench_slot_cycles,30746
fleurance-base-2.0,cell_area_um2,984430
fleurance-base-2.0,core_area_um2,2.91354e+06
fleurance-base-2.0,die_area_um2,2.99017e+06
fleurance-base-2.0,excepted_endpoints,1466
fleurance-base-2.0,exceptions,9
fleurance-base-2.0,hold_slack_ns,0.057255
fleurance-base-2.0,max_delays_ns,29.5728
fleurance-base-2.0,period_ns,7.1428
fleurance-base-2.0,power_mw,132.338
fleurance-base-2.0,setup_slack_ns,0.594057
fleurance-base-2.0,slot_cycles_over_nominal,1.00085
fleurance-base-2.0,synth_cells,34830
fleurance-base-2.0,timed_endpoints,42589
fleurance-base-2.0,wire_length_um,4.16695e+06
fleurance-base-2.1-160,bench_lanes,32
fleurance-base-2.1-160,bench_mbist_cycles,51244
fleurance-base-2.1-160,bench_slot_cycles,30746
fleurance-base-2.1-160,cell_area_um2,973863
fleurance-base-2.1-160,core_area_um2,2.91354e+06
fleurance-base-2.1-160,die_area_um2,2.99017e+06
fleurance-base-2.1-160,excepted_endpoints,1480
fleurance-base-2.1-160,exceptions,9
fleurance-base-2.1-160,hold_slack_ns,0.069542
fleurance-base-2.1-160,max_delays_ns,27.415
fleurance-base-2.1-160,period_ns,6.25
fleurance-base-2.1-160,power_mw,140.332
fleurance-base-2.1-160,setup_slack_ns,0.11236
fleurance-base-2.1-160,slot_cycles_over_nominal,1.00085
fleurance-base-2.1-160,synth_cells,34941
fleurance-base-2.1-160,timed_endpoints,42625
fleurance-base-2.1-160,wire_length_um,4.09676e+06
fleurance-base-2.1.1-160,bench_lanes,32
fleurance-base-2.1.1-160,bench_mbist_cycles,51244
fleurance-base-2.1.1-160,bench_slot_cycles,30746
fleurance-base-2.1.1-160,cell_area_um2,973863
fleurance-base-2.1.1-160,core_area_um2,2.91354e+06
fleurance-base-2.1.1-160,die_area_um2,2.99017e+06
fleurance-base-2.1.1-160,excepted_endpoints,1480
fleurance-base-2.1.1-160,exceptions,9
fleurance-base-2.1.1-160,hold_slack_ns,0.069542
fleurance-base-2.1.1-160,max_delays_ns,27.415
fleurance-base-2.1.1-160,period_ns,6.25
fleurance-base-2.1.1-160,power_mw,140.332
fleurance-base-2.1.1-160,setup_slack_ns,0.11236
fleurance-base-2.1.1-160,slot_cycles_over_nominal,1.00085
fleurance-base-2.1.1-160,synth_cells,34941
fleurance-base-2.1.1-160,timed_endpoints,42625
fleurance-base-2.1.1-160,wire_length_um,4.09676e+06
fleurance-base-2.2-160,bench_lanes,32
fleurance-base-2.2-160,bench_mbist_cycles,51244
fleurance-base-2.2-160,bench_slot_cycles,30746
fleurance-base-2.2-160,cell_area_um2,952917
fleurance-base-2.2-160,core_area_um2,2.84887e+06
fleurance-base-2.2-160,die_area_um2,2.92465e+06
fleurance-base-2.2-160,excepted_endpoints,1250
fleurance-base-2.2-160,exceptions,9
fleurance-base-2.2-160,hold_slack_ns,0.059961
fleurance-base-2.2-160,max_delays_ns,27.415
fleurance-base-2.2-160,period_ns,6.25
fleurance-base-2.2-160,power_mw,138.528
fleurance-base-2.2-160,setup_slack_ns,0.04585
fleurance-base-2.2-160,slot_cycles_over_nominal,1.00085
fleurance-base-2.2-160,synth_cells,34431
fleurance-base-2.2-160,timed_endpoints,40847
fleurance-base-2.2-160,wire_length_um,4.24083e+06
fleurance-shrink,bench_lanes,32
fleurance-shrink,bench_slot_cycles,30746
fleurance-shrink,cell_area_um2,992693
fleurance-shrink,core_area_um2,2.74215e+06
fleurance-shrink,die_area_um2,2.81718e+06
fleurance-shrink,excepted_endpoints,1344
fleurance-shrink,exceptions,8
fleurance-shrink,hold_slack_ns,0.05231
fleurance-shrink,max_delays_ns,22.6428
fleurance-shrink,period_ns,7.1428
fleurance-shrink,power_mw,134.854
fleurance-shrink,setup_slack_ns,0.704919
fleurance-shrink,slot_cycles_over_nominal,1.00085
fleurance-shrink,synth_cells,34550
fleurance-shrink,timed_endpoints,42120
fleurance-shrink,wire_length_um,4.19195e+06
fleurance-shrink-1.1,bench_lanes,32
fleurance-shrink-1.1,bench_slot_cycles,30746
fleurance-shrink-1.1,cell_area_um2,992693
fleurance-shrink-1.1,core_area_um2,2.74215e+06
fleurance-shrink-1.1,die_area_um2,2.81718e+06
fleurance-shrink-1.1,excepted_endpoints,1344
fleurance-shrink-1.1,exceptions,8
fleurance-shrink-1.1,hold_slack_ns,0.052283
fleurance-shrink-1.1,max_delays_ns,22.6428
fleurance-shrink-1.1,period_ns,7.1428
fleurance-shrink-1.1,power_mw,134.857
fleurance-shrink-1.1,setup_slack_ns,0.704156
fleurance-shrink-1.1,slot_cycles_over_nominal,1.00085
fleurance-shrink-1.1,synth_cells,34693
fleurance-shrink-1.1,timed_endpoints,42120
fleurance-shrink-1.1,wire_length_um,4.19324e+06
fleurance-shrink-160,bench_lanes,32
fleurance-shrink-160,bench_mbist_cycles,51244
fleurance-shrink-160,bench_slot_cycles,30746
fleurance-shrink-160,cell_area_um2,996621
fleurance-shrink-160,core_area_um2,2.74215e+06
fleurance-shrink-160,die_area_um2,2.81718e+06
fleurance-shrink-160,excepted_endpoints,1466
fleurance-shrink-160,exceptions,9
fleurance-shrink-160,hold_slack_ns,0.057948
fleurance-shrink-160,max_delays_ns,27.415
fleurance-shrink-160,period_ns,6.25
fleurance-shrink-160,power_mw,151.996
fleurance-shrink-160,setup_slack_ns,0.11334
fleurance-shrink-160,slot_cycles_over_nominal,1.00085
fleurance-shrink-160,synth_cells,34868
fleurance-shrink-160,timed_endpoints,42589
fleurance-shrink-160,wire_length_um,4.15313e+06
fleurance-shrink-2.0,bench_lanes,32
fleurance-shrink-2.0,bench_mbist_cycles,51244
fleurance-shrink-2.0,bench_slot_cycles,30746
fleurance-shrink-2.0,cell_area_um2,999858
fleurance-shrink-2.0,core_area_um2,2.74215e+06
fleurance-shrink-2.0,die_area_um2,2.81718e+06
fleurance-shrink-2.0,excepted_endpoints,1466
fleurance-shrink-2.0,exceptions,9
fleurance-shrink-2.0,hold_slack_ns,0.058554
fleurance-shrink-2.0,max_delays_ns,29.5728
fleurance-shrink-2.0,period_ns,7.1428
fleurance-shrink-2.0,power_mw,132.602
fleurance-shrink-2.0,setup_slack_ns,0.369664
fleurance-shrink-2.0,slot_cycles_over_nominal,1.00085
fleurance-shrink-2.0,synth_cells,34830
fleurance-shrink-2.0,timed_endpoints,42589
fleurance-shrink-2.0,wire_length_um,4.11299e+06
fleurance-shrink-2.1-160,bench_lanes,32
fleurance-shrink-2.1-160,bench_mbist_cycles,51244
fleurance-shrink-2.1-160,bench_slot_cycles,30746
fleurance-shrink-2.1-160,cell_area_um2,975264
fleurance-shrink-2.1-160,core_area_um2,2.74215e+06
fleurance-shrink-2.1-160,die_area_um2,2.81718e+06
fleurance-shrink-2.1-160,excepted_endpoints,1480
fleurance-shrink-2.1-160,exceptions,9
fleurance-shrink-2.1-160,hold_slack_ns,0.057558
fleurance-shrink-2.1-160,max_delays_ns,27.415
fleurance-shrink-2.1-160,period_ns,6.25
fleurance-shrink-2.1-160,power_mw,140.567
fleurance-shrink-2.1-160,setup_slack_ns,0.028598
fleurance-shrink-2.1-160,slot_cycles_over_nominal,1.00085
fleurance-shrink-2.1-160,synth_cells,34941
fleurance-shrink-2.1-160,timed_endpoints,42625
fleurance-shrink-2.1-160,wire_length_um,4.1504e+06
fleurance-shrink-2.1.1-160,bench_lanes,32
fleurance-shrink-2.1.1-160,bench_mbist_cycles,51244
fleurance-shrink-2.1.1-160,bench_slot_cycles,30746
fleurance-shrink-2.1.1-160,cell_area_um2,975264
fleurance-shrink-2.1.1-160,core_area_um2,2.74215e+06
fleurance-shrink-2.1.1-160,die_area_um2,2.81718e+06
fleurance-shrink-2.1.1-160,excepted_endpoints,1480
fleurance-shrink-2.1.1-160,exceptions,9
fleurance-shrink-2.1.1-160,hold_slack_ns,0.057558
fleurance-shrink-2.1.1-160,max_delays_ns,27.415
fleurance-shrink-2.1.1-160,period_ns,6.25
fleurance-shrink-2.1.1-160,power_mw,140.567
fleurance-shrink-2.1.1-160,setup_slack_ns,0.028598
fleurance-shrink-2.1.1-160,slot_cycles_over_nominal,1.00085
fleurance-shrink-2.1.1-160,synth_cells,34941
fleurance-shrink-2.1.1-160,timed_endpoints,42625
fleurance-shrink-2.1.1-160,wire_length_um,4.1504e+06
fleurance-shrink-2.2-160,bench_lanes,32
fleurance-shrink-2.2-160,bench_mbist_cycles,51244
fleurance-shrink-2.2-160,bench_slot_cycles,30746
fleurance-shrink-2.2-160,cell_area_um2,952787
fleurance-shrink-2.2-160,core_area_um2,2.67939e+06
fleurance-shrink-2.2-160,die_area_um2,2.75357e+06
fleurance-shrink-2.2-160,excepted_endpoints,1250
fleurance-shrink-2.2-160,exceptions,9
fleurance-shrink-2.2-160,hold_slack_ns,0.053576
fleurance-shrink-2.2-160,max_delays_ns,27.415
fleurance-shrink-2.2-160,period_ns,6.25
fleurance-shrink-2.2-160,power_mw,138.855
fleurance-shrink-2.2-160,setup_slack_ns,0.062475
fleurance-shrink-2.2-160,slot_cycles_over_nominal,1.00085
fleurance-shrink-2.2-160,synth_cells,34431
fleurance-shrink-2.2-160,timed_endpoints,40847
fleurance-shrink-2.2-160,wire_length_um,4.20388e+06
fleurance-tall-2.2.1-160,bench_lanes,32
fleurance-tall-2.2.1-160,bench_mbist_cycles,51244
fleurance-tall-2.2.1-160,bench_slot_cycles,30746
fleurance-tall-2.2.1-160,cell_area_um2,945036
fleurance-tall-2.2.1-160,core_area_um2,2.8411e+06
fleurance-tall-2.2.1-160,die_area_um2,2.91374e+06
fleurance-tall-2.2.1-160,excepted_endpoints,1250
fleurance-tall-2.2.1-160,exceptions,9
fleurance-tall-2.2.1-160,hold_slack_ns,0.065602
fleurance-tall-2.2.1-160,max_delays_ns,27.415
fleurance-tall-2.2.1-160,period_ns,6.25
fleurance-tall-2.2.1-160,power_mw,137.739
fleurance-tall-2.2.1-160,setup_slack_ns,0.101446
fleurance-tall-2.2.1-160,slot_cycles_over_nominal,1.00085
fleurance-tall-2.2.1-160,synth_cells,34431
fleurance-tall-2.2.1-160,timed_endpoints,40845
fleurance-tall-2.2.1-160,wire_length_um,4.23586e+06
