source flow/settings.tcl
source flow/clock_procs.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
set started [clock seconds]

# READ
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $eco_dir/spliced.def
set block [ord::get_db_block]
write_db $::env(ECO_OUT)

# TIMING AFTER ROUTING
# As in the stage of release 1.2, a path that fails on the extracted wires
# stops the stage, and its fix goes into the edit list.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $sdc(flow)}]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

proc scene_named {name} {
  foreach scene [sta::scenes] {
    if {[$scene name] eq $name} { return $scene }
  }
  error "no scene $name"
}

set failing {}
foreach {scene side name} {slow max setup fast min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [scene_named $scene] $side]]
  report_checks -path_delay $side -scenes $scene -group_path_count 10 -digits 1 > $report_dir/${name}_$scene.rpt
  puts [format "ECO timing: worst %s slack at %s %.1f ps" $name $scene $worst]
  if {$worst < 0} { lappend failing "$name at $scene ($worst ps)" }
}

# Paths through the new logic, for the run record
report_checks -path_delay max -scenes slow -to [get_pins {u_config_regs.status$_SDFFE_PP0P_/D}] -digits 1 > $report_dir/status_setup.rpt
report_checks -path_delay max -scenes slow -through [get_pins eco_cell_1/B] -digits 1 > $report_dir/read_data_setup.rpt
report_checks -path_delay min -scenes fast -to [get_pins {u_config_regs.status$_SDFFE_PP0P_/D}] -digits 1 > $report_dir/status_hold.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
if {[file size $report_dir/limits.rpt] > 0} {
  lappend failing "electrical limits"
}
if {[llength $failing]} {
  file delete $::env(ECO_OUT)
  error "ECO: [join $failing {, }] fails after routing; see $report_dir"
}

# FIGURES OF THE CHANGE
set channel [open $report_dir/eco_summary.txt w]
puts $channel [string trim [read_file $report_dir/rewire.txt]]
puts $channel [string trim [read_file $report_dir/layers.txt]]
puts $channel "load_time_s [expr {[clock seconds] - $started}]"
close $channel
timing_summary $report_dir/eco_summary.txt
