source flow/settings.tcl
lassign $::env(CORRELATION_SESSION) context corner
set out_file $::env(CORRELATION_OUT)
set work_dir [file dirname $out_file]
set spef [file rootname $def(final)].spef

# PORT GROUPS
# Inputs are judged by their setup at SS and their hold at FF, outputs by
# their clock-to-output paths at both. The typical corner has both checks.
set groups {
  depth_inputs    input  {depth_valid depth_data[*]}
  request_inputs  input  {req0_valid req0_data[*] req1_valid req1_data[*]}
  crd_ready       input  {crd_ready}
  control_inputs  input  {rst_n scan_en scan_in[*]}
  depth_ready     output {depth_ready}
  request_ready   output {req0_ready req1_ready}
  credit_outputs  output {crd_valid crd_data[*]}
  scan_out        output {scan_out[*]}
}
switch $corner {
  SS { set libs $slow_libs; set path_delays max }
  TT {
    set libs [string map {_SS_ _TT_} $slow_libs]
    set path_delays {max min}
    set spef $build_dir/handoff/${design}_typical.spef
  }
  FF { set libs $fast_libs; set path_delays min }
  default { error "unknown corner $corner" }
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc write_lines {file lines} {
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
}

proc need_files {args} {
  foreach file $args {
    if {![file exists $file]} { error "no file $file" }
  }
}

# DESIGN
# The flat context is the final layout on the final extraction. The model
# context is a wrapper that holds the block as one cell of the hand-off
# Liberty, with the ports of the final netlist.
need_files $sdc(func)
if {$context eq "flat"} {
  need_files $def(final) $spef
  foreach lib $libs { read_liberty $lib }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_def $def(final)
  read_spef $spef
} elseif {$context eq "model"} {
  set model_lib $::env(CORRELATION_MODEL)
  need_files $model_lib $netlist(final)
  read_liberty $model_lib
  set ports {}
  set declarations {}
  set channel [open $netlist(final)]
  while {[gets $channel line] >= 0} {
    if {[llength $ports] && [regexp {^\s*(wire|endmodule)\M} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
  }
  close $channel
  if {![llength $ports]} { error "no ports in $netlist(final)" }
  set wrapper $work_dir/${design}_model.v
  write_lines $wrapper [concat [list "module ${design}_model ([join $ports {, }]);"] $declarations \
    [list "  $design block ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);" endmodule]]
  read_verilog $wrapper
  link_design ${design}_model
} else {
  error "unknown context $context"
}

# CONSTRAINTS
# Both contexts get the functional SDC with its budgets taken from the clock
# port, and without a driving cell, as the model was written. The model's
# setup and hold arcs carry the derates of the data and clock paths, but its
# clock-to-output arcs carry none, and no arc carries the clock uncertainty.
# The model context therefore keeps the uncertainty and the design-wide
# derates, which change only its delay arcs. It drops the memories' derates,
# since it has no memory cells.
set lines {}
foreach line [read_lines $sdc(func)] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} continue
  if {[regexp {^\s*set_driving_cell\s} $line]} continue
  if {$context eq "model" && [regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} continue
  regsub {\[at_mean_arrival\s+(\w+)\]} $line {[list -clock \1]} line
  lappend lines $line
}
set text [join $lines \n]
foreach word {at_mean_arrival sdc.tcl set_driving_cell} {
  if {[string first $word $text] >= 0} { error "the functional SDC still names $word" }
}
set check_sdc $work_dir/${context}_$corner.sdc
write_lines $check_sdc $lines
read_sdc $check_sdc

# The model's clock is propagated as well: with an ideal clock the timer
# takes the model's clock tree latency back out of its arcs.
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# WORST SLACK OF EACH GROUP
set channel [open $out_file w]
foreach path_delay $path_delays {
  foreach {group direction names} $groups {
    set ports [get_ports $names]
    if {![llength $ports]} { error "no port of $group in the design" }
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $through $ports -path_delay $path_delay -group_path_count 1 -sort_by_slack]
    set slack none
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [format %.2f [get_property $path slack]]
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts "$corner $context $path_delay $group $slack ps, $start to $end"
    }
    puts $channel "$group\t$direction\t$path_delay\t$slack"
  }
}
close $channel
