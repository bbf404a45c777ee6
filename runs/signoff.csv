name,figure,value
ecs,bench_credits_per_cycle,1
ecs,bench_credits_per_cycle_single,1
ecs,bench_cycles,23878
ecs,cell_area_um2,14256
ecs,core_area_um2,47113.2
ecs,die_area_um2,49007.5
ecs,excepted_endpoints,0
ecs,exceptions,2
ecs,hold_slack_ns,0.009105
ecs,period_ns,1.06667
ecs,power_mw,106.828
ecs,setup_slack_ns,0.053438
ecs,synth_cells,82820
ecs,timed_endpoints,77474
ecs,wire_length_um,673405
