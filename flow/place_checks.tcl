source flow/settings.tcl
set_thread_count $thread_count
set report_dir [file dirname $db(place)]/reports
file mkdir $report_dir
set faults {}

foreach lib $slow_libs { read_liberty $lib }
read_db $db(place)

# CONSTRAINTS THAT MATCH NOTHING
# Each query of the SDC must find something, unless it says -quiet.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query loose_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [loose_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::faults "QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $sdc(func)
source $platform_dir/setRC.tcl
set_routing_layers -signal $place(signal_layers)
estimate_parasitics -placement

# TIMING AT SS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths.rpt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_wns
report_tns
report_worst_slack -min

# UNCONSTRAINED ENDPOINTS
# check_setup stays silent on a clean design; each warning is a fault.
check_setup -verbose > $report_dir/check_setup.rpt
set channel [open $report_dir/check_setup.rpt]
foreach line [split [read $channel] \n] {
  if {[string match Warning* $line]} { lappend faults "check_setup: $line" }
}
close $channel

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "macro $name is off the manufacturing grid" }
}
foreach first $macros {
  foreach second $macros {
    if {[string compare [lindex $first 0] [lindex $second 0]] >= 0} continue
    lassign $first a ax0 ay0 ax1 ay1
    lassign $second b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend faults "macros $a and $b overlap"
    }
  }
}

# SUPPLY PINS
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} { lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend faults "grid $net: $message" }
}

# PLACEMENT AND AREA
if {[catch {check_placement} message]} { lappend faults "placement: $message" }
report_design_area

set counts {}
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {double($slvt) / $cells}]
if {$slvt_share > $slvt_share_max} {
  lappend faults [format "SLVT cells are %.1f%% of %d, more than %.0f%%" \
    [expr {100 * $slvt_share}] $cells [expr {100 * $slvt_share_max}]]
}

# CONGESTION
global_route -verbose -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# SUMMARY
set summary [open $report_dir/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" $setup_wns]
puts $summary [format "setup_tns_ps %.1f" $setup_tns]
puts $summary [format "hold_wns_ps %.1f" $hold_wns]
puts $summary "cells $cells"
puts $summary [format "slvt_share %.3f" $slvt_share]
puts $summary "faults [llength $faults]"
close $summary

if {[llength $faults]} {
  foreach fault $faults { puts "FAULT: $fault" }
  exit 1
}
puts "Placement checks passed"
