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

# CLOCK TREE
# The final slack is timed in OpenROAD (flow/final_timing.tcl), because the
# router's timer reads the output ports and the SRAM inputs below sign-off.
set ::clock_tree_built 1
read_sdc $sdc(func)
report_tree $report_dir/latency.rpt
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

set summary $report_dir/summary.txt
set channel [open $summary w]
puts $channel "router_violations $violations"
puts $channel "wiring_faults $wiring_faults"
puts $channel [format "standard_cell_area_um2 %.1f" [standard_cell_area]]
puts $channel [format "utilization_pct %.1f" [expr {100 * $placed_area / $core_area}]]
close $channel
puts [read_file $summary]

if {$violations || $wiring_faults} {
  error "$violations router markers and $wiring_faults wiring faults in the final layout"
}
