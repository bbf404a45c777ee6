source flow/settings.tcl
source flow/clock_procs.tcl
set_thread_count $thread_count
set report_dir [file dirname $db(final)]/reports
file mkdir $report_dir

# READ
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
# A rebuilt release gains its spare cells after routing, in a stage of its own
read_db [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : $db(route)}]

# WRITE
# Extraction drops the router's patches, so the views are written first.
write_db $db(final)
write_def $def(final)
write_verilog -remove_cells {TAPCELL* FILLER*} $netlist(final)

# ROUTING CHECKS
set wiring_faults [check_wiring]
detailed_route -check_only -output_drc $report_dir/drc.rpt -verbose 1
set violations [regexp -all -line {^\s*violation type} [read_file $report_dir/drc.rpt]]

# PARASITICS
# Extracted as sign-off extracts, so that the flow's final slack is the one
# that closure steers by. The kit has one set of rules for every corner.
set spef [file rootname $def(final)].spef
set ::env(EXTRACT_DEF) $def(final)
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_splash -no_init flow/extract.tcl >& [file dirname $def(final)]/extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# PORT BUDGET REFERENCE
# Sign-off times each corner in a session of its own and picks the port
# budgets' reference register there. The router's form of the helper picks
# another one with both corners loaded, so each corner takes the pin that
# the hand-off SDC's sessions pick in OpenROAD on this extraction.
set ::env(REFERENCE_MODE) func
set ::env(REFERENCE_SPEF) $spef
set ::env(GATE_LIB_DIR) $platform_dir/lib/NLDM
set sdc_lines [split [read_file $sdc(func)] \n]
set helper_line [lsearch -all -regexp $sdc_lines {^source \S*sdc\.tcl$}]
set reference_line [lsearch -all -regexp $sdc_lines {^set outside \[at_mean_arrival clk\]$}]
if {[llength $helper_line] != 1 || [llength $reference_line] != 1} {
  error "$sdc(func) has no single helper and reference line"
}
foreach {corner label} {slow SS fast FF} {
  set ::env(REFERENCE_CORNERS) $label
  set ::env(REFERENCE_PIN_FILE) $report_dir/reference_$label.pin
  exec openroad -exit -no_splash -no_init -threads 1 flow/handoff_sdc.tcl >& $report_dir/reference_$label.log
  set pin [string trim [read_file $report_dir/reference_$label.pin]]
  puts "Reference pin $label $pin"
  set lines [lreplace $sdc_lines $reference_line $reference_line "set_propagated_clock \[all_clocks\]" \
    "set outside \[list -clock clk -reference_pin \[get_pins {$pin}\]\]"]
  set lines [lreplace $lines $helper_line $helper_line]
  set channel [open $report_dir/func_$corner.sdc w]
  puts $channel [join $lines \n]
  close $channel
}

# REPORTS
# Each corner is timed with its own reference, so the constraints are read
# again before the fast corner's reports.
set summary $report_dir/summary.txt
file delete $summary
foreach corner {slow fast} {
  read_sdc $report_dir/func_$corner.sdc
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/hold_$corner.rpt
  if {$corner eq "slow"} {
    report_checks -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 60 \
      -format full_clock_expanded -fields {input_pins} -digits 1 > $report_dir/paths_slow.rpt
    set data_inputs [get_ports {depth_valid depth_data[*] req0_valid req0_data[*] req1_valid req1_data[*] crd_ready}]
    report_checks -path_delay max -scenes slow -from $data_inputs -group_path_count 100000 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {input_pins} -digits 1 > $report_dir/paths_inputs_slow.rpt
    report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {input_pins} -digits 1 > $report_dir/paths_outputs_slow.rpt
  }
  foreach scene [sta::scenes] {
    if {[$scene name] eq $corner} break
  }
  set channel [open $summary a]
  foreach {side name} {max setup min hold} {
    puts $channel [format "%s_wns_%s_ps %.1f" $name $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
    puts $channel [format "%s_tns_%s_ps %.1f" $name $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  close $channel
}
report_tree $report_dir/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
report_design_area
set block [ord::get_db_block]
report_clock_wires $report_dir/clock_wires.rpt [$block findNet $pins(clock)]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set channel [open $summary a]
puts $channel "router_violations $violations"
puts $channel "wiring_faults $wiring_faults"
puts $channel [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
puts $channel [format "utilization_pct %.1f" [expr {100 * $placed_area / $core_area}]]
close $channel
puts [read_file $summary]

if {$violations || $wiring_faults} {
  error "$violations router markers and $wiring_faults wiring faults in the final layout"
}
