source flow/settings.tcl
set corner $::env(HANDOFF_CORNER)
set out_dir $build_dir/handoff
set work_dir $build_dir/views
file mkdir $out_dir $work_dir

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own, as sign-off times it.
switch $corner {
  slow    { set libs $slow_libs }
  fast    { set libs $fast_libs }
  typical { set libs [string map {_SS_ _TT_} $slow_libs] }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}

# LAYOUT AND PARASITICS
# The views take the final stage's extraction, which matches sign-off's. The
# kit has one set of extraction rules for every corner, so that SPEF is the
# hand-off SPEF of each corner.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def(final)
set spef [file rootname $def(final)].spef
read_spef $spef
exec cp $spef $out_dir/ecs_$corner.spef

# CONSTRAINTS FOR THE VIEWS
# The model leaves the port budgets out, so the views take them from the
# clock port rather than from the helper's reference register. The driver
# line goes too, or the model would count the inputs' driving cell into
# every arc.
set view_sdc $work_dir/ecs_view_$corner.sdc
set view_lines {}
set channel [open $sdc(func)]
set sdc_text [read $channel]
close $channel
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line] || [string match "set_driving_cell*" $line]} continue
  regsub {\[at_mean_arrival\s+(\w+)\]} $line {[list -clock \1]} line
  lappend view_lines $line
}
set channel [open $view_sdc w]
puts $channel [join $view_lines \n]
close $channel
set plain_sdc $work_dir/ecs_view_${corner}_plain.sdc
set channel [open $plain_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $view_lines {^\s*set_timing_derate\s}] \n]
close $channel

# PORT TIMING WITH AND WITHOUT DERATES
# write_timing_model sets the derates aside while it times the block, so its
# setup and hold arcs carry none, while the clock-to-output arcs take them
# in the context like any cell arc. Each input's check arcs are therefore
# moved by what the derates take from that input's worst slack. The model
# has late clock-to-output arcs only, so each gets an early copy, moved by
# the output's early less late arrival and marked by an sdf_cond as the
# router's models were.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] { get_full_name $port }] $pins(clock)]
set outputs [lmap port [all_outputs] { get_full_name $port }]
proc port_timing {sdc_file inputs outputs} {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set found {}
  foreach name $inputs {
    foreach {side edge property} {setup rise slack_max_rise setup fall slack_max_fall \
                                   hold rise slack_min_rise hold fall slack_min_fall} {
      set slack [get_property [get_ports $name] $property]
      if {[string is double -strict $slack] && abs($slack) < 1e6} { dict set found $name,$side,$edge $slack }
    }
  }
  foreach name $outputs {
    set pin [sta::get_port_pin_error port [get_ports $name]]
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e6} {
        dict set found $name,early,$edge [expr {$early - $late}]
      }
    }
  }
  return $found
}
set plain [port_timing $plain_sdc $inputs $outputs]
set derated [port_timing $view_sdc $inputs $outputs]

# Once arrivals have been asked for, the timer keeps each net's reduced
# model, which the output loads of a later SDC do not reach, so the
# parasitics are read again.
read_spef $spef

# VIEWS
set model $work_dir/ecs_${corner}_plain.lib
write_timing_model -library_name ecs_$corner $model

# Values of a table line moved by shift, in the model's own format
proc shift_values {line shift} {
  if {![regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} { return $line }
  set moved [lmap number [split $numbers ,] { format %.5f [expr {[string trim $number] + $shift}] }]
  return "$head[join $moved ,]$tail"
}

set channel [open $model]
set model_text [read $channel]
close $channel
set lines {}
set pin ""
set group {}
set depth 0
set checks 0
set early_arcs 0
foreach line [split $model_text \n] {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {!$depth} {
    if {![regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend lines $line
      continue
    }
    set group {}
  }
  lappend group $line
  incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
  if {$depth} continue

  # A whole timing group of $pin
  set type ""
  regexp {timing_type\s*:\s*(\w+)} [join $group \n] -> type
  if {[regexp {^(setup|hold)_rising$} $type -> side]} {
    set edge ""
    foreach line $group {
      regexp {^\s*(rise|fall)_constraint} $line -> edge
      if {[dict exists $derated $pin,$side,$edge] && [dict exists $plain $pin,$side,$edge]} {
        set moved [shift_values $line [expr {[dict get $plain $pin,$side,$edge] - [dict get $derated $pin,$side,$edge]}]]
        if {$moved ne $line} { incr checks }
        set line $moved
      }
      lappend lines $line
    }
  } elseif {$type eq "rising_edge" && [dict exists $plain $pin,early,rise] && [dict exists $plain $pin,early,fall]} {
    lappend lines {*}$group
    set edge ""
    foreach line $group {
      if {[regexp {^\s*cell_(rise|fall)} $line -> edge]} {
      } elseif {[regexp {^\s*(rise|fall)_transition} $line]} {
        set edge ""
      }
      if {$edge ne ""} { set line [shift_values $line [dict get $plain $pin,early,$edge]] }
      lappend lines $line
      if {[regexp {timing_type} $line]} { lappend lines "        sdf_cond : \"1'b1\";" }
    }
    incr early_arcs
  } else {
    lappend lines {*}$group
  }
}
if {!$checks || !$early_arcs} { error "the $corner model has $checks check values with derates and $early_arcs early arcs" }
puts "The $corner model has $checks check values with derates and $early_arcs early clock-to-output arcs"
set channel [open $out_dir/ecs_$corner.lib w]
puts $channel [join $lines \n]
close $channel
