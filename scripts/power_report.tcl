source flow/settings.tcl
set out $::env(POWER_OUT)

proc give_up {reason} {
  puts "FAULT: $reason"
  puts "POWER REPORT FAIL"
  exit 1
}

# READ
foreach file [concat $slow_libs $::env(POWER_DEF) $::env(POWER_SPEF) $sdc(func)] {
  if {![file exists $file]} { give_up "no file $file" }
}
foreach lib $slow_libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(CLOCK_PERIOD)) > 0.01} { give_up "clk has a period of $period ps, not $::env(CLOCK_PERIOD)" }
puts "Clock period $period ps"

# MACROS
set counts [open $out/macros.txt w]
foreach master $macro_masters {
  puts $counts "$master [llength [get_cells -quiet -filter "ref_name == $master" *]]"
}
close $counts

# RUNS
# Each run's activity replaces the last on every pin that it names, so the
# annotation is reported for every run.
foreach {run saif scope} $::env(POWER_RUNS) {
  if {![file exists $saif]} { give_up "no activity $saif for the run $run" }
  read_saif -scope $scope $saif
  report_activity_annotation > $out/$run.annotation
  report_power -format json -digits 6 > $out/$run.json
  puts "RUN $run"
  report_power -digits 4
}
puts "POWER REPORT DONE"
