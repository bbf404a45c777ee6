source flow/settings.tcl
set corner $::env(PATHS_CORNER)
set out_file $::env(PATHS_OUT)
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 0}]
set path_count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 100000}]

# READ
switch $corner {
  slow    { set libs $slow_libs }
  fast    { set libs $fast_libs }
  default { error "unknown corner $corner" }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PATHS_DEF)
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : $sdc(func)}]

# REPORT
# One path for each endpoint, in ps, with the clock paths expanded so that
# launch and capture latency can be told apart.
set side [expr {[info exists ::env(PATHS_HOLD)] ? "min" : "max"}]
report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -slack_max $slack_max \
  -format full_clock_expanded -fields {input_pins} -digits 1 > $out_file
puts "Wrote $out_file"
