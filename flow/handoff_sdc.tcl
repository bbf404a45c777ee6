source flow/settings.tcl
set work_dir $build_dir/views/sdc
set gate_lib_dir [expr {[info exists ::env(GATE_LIB_DIR)] ? $::env(GATE_LIB_DIR) : "$build_dir/views/liberty"}]
set spef_names {SS slow TT typical FF fast}

proc corner_libs {corner} {
  global slow_libs fast_libs gate_lib_dir
  switch $corner {
    SS { set libs $slow_libs }
    TT { set libs [string map {_SS_ _TT_} $slow_libs] }
    FF { set libs $fast_libs }
    default { error "unknown corner $corner" }
  }
  lmap lib $libs {
    expr {[string match *_SEQ_* [file tail $lib]] ? "$gate_lib_dir/[file tail $lib]" : $lib}
  }
}

# The line of the committed SDC that asks for the reference, as {index variable clock}.
proc mean_arrival_line {lines} {
  set found [lsearch -all -regexp $lines {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$}]
  if {[llength $found] != 1} { error "[llength $found] lines call at_mean_arrival, not one" }
  regexp {set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} [lindex $lines $found] -> variable clock
  list $found $variable $clock
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

if {[info exists ::env(REFERENCE_MODE)]} {
  # ONE SET OF CORNERS
  set mode $::env(REFERENCE_MODE)
  set corners $::env(REFERENCE_CORNERS)
  if {[llength $corners] == 1} {
    foreach lib [corner_libs $corners] { read_liberty $lib }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
  }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_def $def(final)
  # The final stage asks for its reference before the hand-off views exist,
  # and names its own parasitics and pin file.
  foreach corner $corners {
    set spef $build_dir/handoff/${design}_[dict get $spef_names $corner].spef
    if {[info exists ::env(REFERENCE_SPEF)]} { set spef $::env(REFERENCE_SPEF) }
    if {[llength $corners] == 1} { read_spef $spef } else { read_spef -corner $corner $spef }
  }

  # The SDC runs in the global scope, so what is needed afterwards is set
  # aside first.
  set committed constraints/${design}_$mode.sdc
  lassign [mean_arrival_line [read_lines $committed]] index variable clock
  set pin_file $work_dir/${mode}_[join $corners _].pin
  if {[info exists ::env(REFERENCE_PIN_FILE)]} { set pin_file $::env(REFERENCE_PIN_FILE) }
  set ::session [list $committed $variable $pin_file]
  set ::clock_tree_built 1
  read_sdc $committed
  lassign $::session committed variable pin_file
  set words [set $variable]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "$committed gave '$words' with no reference pin" }
  set channel [open $pin_file w]
  puts $channel [get_full_name [lindex $words $at+1]]
  close $channel
  exit 0
}

file mkdir $work_dir
foreach corner [dict keys $spef_names] {
  foreach file [concat $build_dir/handoff/${design}_[dict get $spef_names $corner].spef [corner_libs $corner]] {
    if {![file exists $file]} { error "no file $file" }
  }
}
if {![file exists $def(final)]} { error "no file $def(final)" }

# SESSIONS
# Sign-off times each corner in a session of its own, and the rule picks
# another pin at each corner, so every set of corners gets its own session.
set modes {func shift}
set corner_sets {SS TT FF {SS FF} {SS TT FF}}

proc finish {name channel} {
  if {![catch {close $channel}]} return
  set reason [lindex [lsearch -all -inline -regexp [read_lines $::work_dir/$name.log] {^(Error|\[ERROR)}] end]
  error "the session $name failed: $reason"
}

set running {}
foreach mode $modes {
  foreach corners $corner_sets {
    set name ${mode}_[join $corners _]
    file delete $work_dir/$name.pin
    if {[llength $running] == 2 * $thread_count} {
      finish {*}[lrange $running 0 1]
      set running [lrange $running 2 end]
    }
    set ::env(REFERENCE_MODE) $mode
    set ::env(REFERENCE_CORNERS) $corners
    lappend running $name [open |[list openroad -exit -no_splash -no_init -threads 1 [info script] \
      >& $work_dir/$name.log] w]
  }
}
foreach {name channel} $running {
  finish $name $channel
}

set picks {}
foreach mode $modes {
  foreach corners $corner_sets {
    set pin [string trim [join [read_lines $work_dir/${mode}_[join $corners _].pin]]]
    if {$pin eq ""} { error "no reference pin for $mode at $corners" }
    dict set picks $mode $corners $pin
    puts [format "Reference pin %-5s %-8s %s" $mode $corners $pin]
  }
}

# STAND-ALONE SDC
# The committed SDC with its reference taken from the table of picks, so
# that no tool needs the sign-off helper. The loaded libraries tell the
# corners apart, and a set not in the table gets the pick of all three.
foreach mode $modes {
  set lines [read_lines constraints/${design}_$mode.sdc]
  lassign [mean_arrival_line $lines] index variable clock
  set table {}
  dict for {corners pin} [dict get $picks $mode] {
    set key [expr {$corners eq [lindex $corner_sets end] ? "default" : [list $corners]}]
    append table [format "  %-8s { set reference_pin {%s} }\n" $key $pin]
  }
  set block [string trimright [subst {# Reference pins picked on the final layout, nearest the mean clock arrival at the loaded corners
set loaded_corners {}
if {\[llength \[get_libs -quiet *_SS_*\]\]} { lappend loaded_corners SS }
if {\[llength \[get_libs -quiet *_TT_*\]\]} { lappend loaded_corners TT }
if {\[llength \[get_libs -quiet *_FF_*\]\]} { lappend loaded_corners FF }
switch -- \$loaded_corners {
$table}
set $variable \[list -clock $clock -reference_pin \[get_pins \$reference_pin\]\]}]]
  set lines [lreplace $lines $index $index $block]

  # The stand-alone SDC reads no environment, so the grade's period is
  # written in.
  set period_lines [lsearch -all -regexp $lines {^\s*set\s+clock_period\s}]
  if {[llength $period_lines] > 1} { error "[llength $period_lines] lines set clock_period in $mode" }
  if {[llength $period_lines]} {
    if {![info exists ::env(CLOCK_PERIOD)]} { error "CLOCK_PERIOD is not set for the $mode SDC" }
    set lines [lreplace $lines $period_lines $period_lines "set clock_period $::env(CLOCK_PERIOD)"]
  }

  set helper [lsearch -all -regexp $lines {^\s*source\s+\S*sdc\.tcl\s*$}]
  if {[llength $helper] != 1} { error "[llength $helper] lines source sdc.tcl, not one" }
  set lines [lreplace $lines $helper $helper]
  set text [join $lines \n]
  foreach word {sdc.tcl at_mean_arrival mean_clock_arrival env(} {
    if {[string first $word $text] >= 0} { error "the stand-alone SDC of $mode still names $word" }
  }

  set file $build_dir/handoff/${design}_$mode.sdc
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  puts "Wrote $file"
}
