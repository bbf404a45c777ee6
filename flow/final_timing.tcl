source flow/settings.tcl
set corner $::env(FINAL_CORNER)
set report_dir [file dirname $def(final)]/reports
set spef [file rootname $def(final)].spef
set gate_lib_dir [expr {[info exists ::env(GATE_LIB_DIR)] ? $::env(GATE_LIB_DIR) : "$build_dir/views/liberty"}]
file mkdir $report_dir

# LIBRARIES OF ONE CORNER
# Sign-off times each corner in a session of its own, with the sequential
# libraries whose clock gate arcs carry no condition.
switch $corner {
  slow    { set libs $slow_libs }
  typical { set libs [string map {_SS_ _TT_} $slow_libs] }
  fast    { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  if {[string match *_SEQ_* [file tail $lib]]} { set lib $gate_lib_dir/[file tail $lib] }
  read_liberty $lib
}

# LAYOUT AND PARASITICS
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def(final)
read_spef $spef

# CONSTRAINTS
# The functional SDC runs as sign-off runs it, so the helper picks the port
# budgets' reference register for this corner alone. The SPEF is read again
# afterwards, because the helper's arrivals leave each net's reduced model
# behind, which the output loads of the SDC would not reach.
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
if {[info exists outside] && [set at [lsearch -exact $outside -reference_pin]] >= 0} {
  puts "Reference pin $corner [get_full_name [lindex $outside $at+1]]"
}

# REPORTS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $report_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $report_dir/hold_$corner.rpt
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 60 \
    -format full_clock_expanded -fields {input_pins} -digits 1 > $report_dir/paths_slow.rpt
  set data_inputs [get_ports {depth_valid depth_data[*] req0_valid req0_data[*] req1_valid req1_data[*] crd_ready}]
  report_checks -path_delay max -from $data_inputs -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins} -digits 1 > $report_dir/paths_inputs_slow.rpt
  report_checks -path_delay max -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {input_pins} -digits 1 > $report_dir/paths_outputs_slow.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits_$corner.rpt

# STOP PATH
# The stop decision and the stop flops reach the class pick in one cycle,
# which the specification names as a timing risk, so their worst paths are
# kept apart in the reports.
set stop_starts [get_cells {u_rate_adapt.decision_q* u_rate_adapt.decision_stop* u_rate_adapt.decision_valid* u_rate_adapt.stop*}]
if {[llength $stop_starts] != 312} {
  error "found [llength $stop_starts] stop path registers, expected 312"
}
report_checks -path_delay max -from $stop_starts -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {fanout} -digits 1 > $report_dir/stop_path_$corner.rpt
set stop_slack [get_property [lindex [find_timing_paths -path_delay max -from $stop_starts] 0] slack]

set channel [open $report_dir/summary_$corner.txt w]
foreach {side name} {max setup min hold} {
  puts $channel [format "%s_wns_%s_ps %.1f" $name $corner [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  puts $channel [format "%s_tns_%s_ps %.1f" $name $corner [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
puts $channel [format "stop_path_wns_%s_ps %.1f" $corner $stop_slack]
close $channel
