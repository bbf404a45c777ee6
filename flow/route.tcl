source flow/settings.tcl
source flow/clock_procs.tcl
set_thread_count $thread_count
set report_dir [file dirname $db(route)]/reports
file mkdir $report_dir

# READ
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $db(cts)
set ::clock_tree_built 1
read_sdc $sdc(flow)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $cts(layers)
set_dont_use $dont_use

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow.
global_route -verbose -congestion_report_file $report_dir/congestion.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_tree $report_dir/latency_global_route.rpt
close [open $report_dir/summary_global_route.txt w]
timing_summary $report_dir/summary_global_route.txt

global_route -start_incremental
repair_timing -setup -setup_margin $route(setup_margin)
set area_before_hold [standard_cell_area]
repair_timing -hold -hold_margin $route(hold_margin)
set hold_area [expr {[standard_cell_area] - $area_before_hold}]
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing

set summary $report_dir/summary.txt
set channel [open $summary w]
puts $channel [format "hold_buffer_area_um2 %.1f" $hold_area]
close $channel
timing_summary $summary

# Every setup path within 60 ps of failing, one for each endpoint, for the
# path classes and their correlation with the final extraction
report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 60 \
  -format full_clock_expanded -fields {input_pins} -digits 1 > $report_dir/paths_slow.rpt

# Detailed routing starts only from a route that nearly meets timing.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < $route(setup_floor)} {
  error [format "setup misses by %.1f ps on global routes, beyond %.1f ps" $worst $route(setup_floor)]
}
if {$hold_area > $cts(hold_area_max) * $area_before_hold} {
  error [format "hold buffers take %.1f um2, over %.0f%% of the cells" $hold_area [expr {100 * $cts(hold_area_max)}]]
}

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7.
repair_antennas

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $route(bottom_layer) \
  -top_routing_layer $route(top_layer) -droute_time_limit $route(time_limit) -verbose 1

# FILL
filler_placement $route(fillers)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $db(route)
