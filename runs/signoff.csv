name,figure,value
ecs,bench_credits_per_cycle,1
ecs,bench_credits_per_cycle_single,1
ecs,bench_credits_per_cycle_uniform,1
ecs,bench_cycles,23857
ecs,bench_requests_per_cycle_uniform,1.2896
ecs,cell_area_um2,14321.4
ecs,core_area_um2,47113.2
ecs,die_area_um2,49007.5
ecs,excepted_endpoints,0
ecs,exceptions,2
ecs,hold_slack_ns,0.006929
ecs,period_ns,1.06667
ecs,power_mw,106.873
ecs,setup_slack_ns,0.035313
ecs,synth_cells,83407
ecs,timed_endpoints,77474
ecs,wire_length_um,711972
ecs-1.1,bench_credits_per_cycle,1
ecs-1.1,bench_credits_per_cycle_single,1
ecs-1.1,bench_credits_per_cycle_uniform,1
ecs-1.1,bench_cycles,23857
ecs-1.1,bench_requests_per_cycle_uniform,1.2896
ecs-1.1,cell_area_um2,14564.6
ecs-1.1,core_area_um2,47113.2
ecs-1.1,die_area_um2,49007.5
ecs-1.1,excepted_endpoints,0
ecs-1.1,exceptions,2
ecs-1.1,hold_slack_ns,0.006909
ecs-1.1,period_ns,1.06667
ecs-1.1,power_mw,106.982
ecs-1.1,setup_slack_ns,0.035364
ecs-1.1,synth_cells,83866
ecs-1.1,timed_endpoints,77538
ecs-1.1,wire_length_um,788734
ecs-1.2,bench_credits_per_cycle,1
ecs-1.2,bench_credits_per_cycle_single,1
ecs-1.2,bench_credits_per_cycle_uniform,1
ecs-1.2,bench_cycles,23857
ecs-1.2,bench_requests_per_cycle_uniform,1.2896
ecs-1.2,cell_area_um2,14799.7
ecs-1.2,core_area_um2,47113.2
ecs-1.2,die_area_um2,49007.5
ecs-1.2,excepted_endpoints,0
ecs-1.2,exceptions,2
ecs-1.2,hold_slack_ns,0.006906
ecs-1.2,period_ns,1.06667
ecs-1.2,power_mw,106.985
ecs-1.2,setup_slack_ns,0.03534
ecs-1.2,synth_cells,83097
ecs-1.2,timed_endpoints,77538
ecs-1.2,wire_length_um,789993
ecs-1.3,bench_credits_per_cycle,1
ecs-1.3,bench_credits_per_cycle_single,1
ecs-1.3,bench_credits_per_cycle_uniform,1
ecs-1.3,bench_cycles,23857
ecs-1.3,bench_requests_per_cycle_uniform,1.2896
ecs-1.3,cell_area_um2,14799.7
ecs-1.3,core_area_um2,47113.2
ecs-1.3,die_area_um2,49007.5
ecs-1.3,excepted_endpoints,0
ecs-1.3,exceptions,2
ecs-1.3,hold_slack_ns,0.006928
ecs-1.3,period_ns,1.06667
ecs-1.3,power_mw,106.988
ecs-1.3,setup_slack_ns,0.03534
ecs-1.3,synth_cells,86618
ecs-1.3,timed_endpoints,77542
ecs-1.3,wire_length_um,790952
ecs-1.4,bench_credits_per_cycle,1
ecs-1.4,bench_credits_per_cycle_single,1
ecs-1.4,bench_credits_per_cycle_uniform,1
ecs-1.4,bench_cycles,23872
ecs-1.4,bench_requests_per_cycle_uniform,1.2551
ecs-1.4,cell_area_um2,14636.6
ecs-1.4,core_area_um2,47113.2
ecs-1.4,die_area_um2,49007.5
ecs-1.4,excepted_endpoints,0
ecs-1.4,exceptions,2
ecs-1.4,hold_slack_ns,0.009062
ecs-1.4,period_ns,1.06667
ecs-1.4,power_mw,106.609
ecs-1.4,setup_slack_ns,0.028005
ecs-1.4,synth_cells,83096
ecs-1.4,timed_endpoints,77606
ecs-1.4,wire_length_um,670305
ecs-1.6,bench_credits_per_cycle,1
ecs-1.6,bench_credits_per_cycle_single,1
ecs-1.6,bench_credits_per_cycle_uniform,1
ecs-1.6,bench_cycles,23872
ecs-1.6,bench_requests_per_cycle_uniform,1.2551
ecs-1.6,cell_area_um2,14636.6
ecs-1.6,core_area_um2,47113.2
ecs-1.6,die_area_um2,49007.5
ecs-1.6,excepted_endpoints,0
ecs-1.6,exceptions,2
ecs-1.6,hold_slack_ns,0.009062
ecs-1.6,period_ns,1.06667
ecs-1.6,power_mw,106.609
ecs-1.6,setup_slack_ns,0.028005
ecs-1.6,synth_cells,83096
ecs-1.6,timed_endpoints,77606
ecs-1.6,wire_length_um,670305
ecs-1.7,bench_credits_per_cycle,1
ecs-1.7,bench_credits_per_cycle_single,1
ecs-1.7,bench_credits_per_cycle_uniform,1
ecs-1.7,bench_cycles,23872
ecs-1.7,bench_requests_per_cycle_uniform,1.2551
ecs-1.7,cell_area_um2,14600.4
ecs-1.7,core_area_um2,47113.2
ecs-1.7,die_area_um2,49007.5
ecs-1.7,excepted_endpoints,0
ecs-1.7,exceptions,2
ecs-1.7,hold_slack_ns,0.008254
ecs-1.7,period_ns,1.06667
ecs-1.7,power_mw,61.1511
ecs-1.7,setup_slack_ns,0.070061
ecs-1.7,synth_cells,83391
ecs-1.7,timed_endpoints,77654
ecs-1.7,wire_length_um,683277
ecs-1.8,bench_credits_per_cycle,1
ecs-1.8,bench_credits_per_cycle_single,1
ecs-1.8,bench_credits_per_cycle_uniform,1
ecs-1.8,bench_cycles,23872
ecs-1.8,bench_requests_per_cycle_uniform,1.2551
ecs-1.8,cell_area_um2,14724.6
ecs-1.8,core_area_um2,47113.2
ecs-1.8,die_area_um2,49007.5
ecs-1.8,excepted_endpoints,0
ecs-1.8,exceptions,2
ecs-1.8,hold_slack_ns,0.007341
ecs-1.8,period_ns,1.06667
ecs-1.8,power_mw,60.9966
ecs-1.8,setup_slack_ns,0.063434
ecs-1.8,synth_cells,83593
ecs-1.8,timed_endpoints,77654
ecs-1.8,wire_length_um,675426
ecs_g1000,bench_credits_per_cycle,1
ecs_g1000,bench_credits_per_cycle_single,1
ecs_g1000,bench_credits_per_cycle_uniform,1
ecs_g1000,bench_cycles,23872
ecs_g1000,bench_requests_per_cycle_uniform,1.2551
ecs_g1000,cell_area_um2,14774.8
ecs_g1000,core_area_um2,47113.2
ecs_g1000,die_area_um2,49007.5
ecs_g1000,excepted_endpoints,0
ecs_g1000,exceptions,2
ecs_g1000,hold_slack_ns,0.008273
ecs_g1000,period_ns,1
ecs_g1000,power_mw,114.554
ecs_g1000,setup_slack_ns,0.027496
ecs_g1000,synth_cells,82502
ecs_g1000,timed_endpoints,77606
ecs_g1000,wire_length_um,683251
ecs_g1000-1.6,bench_credits_per_cycle,1
ecs_g1000-1.6,bench_credits_per_cycle_single,1
ecs_g1000-1.6,bench_credits_per_cycle_uniform,1
ecs_g1000-1.6,bench_cycles,23872
ecs_g1000-1.6,bench_requests_per_cycle_uniform,1.2551
ecs_g1000-1.6,cell_area_um2,14774.8
ecs_g1000-1.6,core_area_um2,47113.2
ecs_g1000-1.6,die_area_um2,49007.5
ecs_g1000-1.6,excepted_endpoints,0
ecs_g1000-1.6,exceptions,2
ecs_g1000-1.6,hold_slack_ns,0.008273
ecs_g1000-1.6,period_ns,1
ecs_g1000-1.6,power_mw,114.554
ecs_g1000-1.6,setup_slack_ns,0.027496
ecs_g1000-1.6,synth_cells,82502
ecs_g1000-1.6,timed_endpoints,77606
ecs_g1000-1.6,wire_length_um,683251
ecs_g1000-1.7,bench_credits_per_cycle,1
ecs_g1000-1.7,bench_credits_per_cycle_single,1
ecs_g1000-1.7,bench_credits_per_cycle_uniform,1
ecs_g1000-1.7,bench_cycles,23872
ecs_g1000-1.7,bench_requests_per_cycle_uniform,1.2551
ecs_g1000-1.7,cell_area_um2,14921.6
ecs_g1000-1.7,core_area_um2,47113.2
ecs_g1000-1.7,die_area_um2,49007.5
ecs_g1000-1.7,excepted_endpoints,0
ecs_g1000-1.7,exceptions,2
ecs_g1000-1.7,hold_slack_ns,0.011015
ecs_g1000-1.7,period_ns,1
ecs_g1000-1.7,power_mw,64.9873
ecs_g1000-1.7,setup_slack_ns,0.023864
ecs_g1000-1.7,synth_cells,86230
ecs_g1000-1.7,timed_endpoints,77654
ecs_g1000-1.7,wire_length_um,702798
ecs_g1000-1.8,bench_credits_per_cycle,1
ecs_g1000-1.8,bench_credits_per_cycle_single,1
ecs_g1000-1.8,bench_credits_per_cycle_uniform,1
ecs_g1000-1.8,bench_cycles,23872
ecs_g1000-1.8,bench_requests_per_cycle_uniform,1.2551
ecs_g1000-1.8,cell_area_um2,14858.9
ecs_g1000-1.8,core_area_um2,47113.2
ecs_g1000-1.8,die_area_um2,49007.5
ecs_g1000-1.8,excepted_endpoints,0
ecs_g1000-1.8,exceptions,2
ecs_g1000-1.8,hold_slack_ns,0.005858
ecs_g1000-1.8,period_ns,1
ecs_g1000-1.8,power_mw,65.3082
ecs_g1000-1.8,setup_slack_ns,0.022408
ecs_g1000-1.8,synth_cells,84088
ecs_g1000-1.8,timed_endpoints,77654
ecs_g1000-1.8,wire_length_um,684013
