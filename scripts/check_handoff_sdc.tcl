source flow/settings.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_SDC_DIR)] ? $::env(HANDOFF_SDC_DIR) : "$build_dir/handoff"}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "$build_dir/checks/handoff_sdc"}]
set gate_lib_dir [expr {[info exists ::env(GATE_LIB_DIR)] ? $::env(GATE_LIB_DIR) : "$build_dir/views/liberty"}]
set spef_names {SS slow FF fast}
set modes {func shift}
set corners {SS FF}
set versions {committed handoff}
set tolerance 0.1                             ;# ps
set helper_procs {at_mean_arrival mean_clock_arrival}

proc corner_libs {corner} {
  global slow_libs fast_libs gate_lib_dir
  switch $corner {
    SS { set libs $slow_libs }
    FF { set libs $fast_libs }
    default { error "unknown corner $corner" }
  }
  lmap lib $libs {
    expr {[string match *_SEQ_* [file tail $lib]] ? "$gate_lib_dir/[file tail $lib]" : $lib}
  }
}

proc read_lines {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  return $lines
}

proc sdc_file {mode version} {
  global design handoff_dir
  expr {$version eq "committed" ? "constraints/${design}_$mode.sdc" : "$handoff_dir/${design}_$mode.sdc"}
}

if {[info exists ::env(SDC_SESSION)]} {
  # ONE SESSION
  # Read as sign-off reads it: one corner, the SDC from the project's root,
  # then every clock propagated.
  lassign $::env(SDC_SESSION) mode corner version
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_def $def(final)
  read_spef $build_dir/handoff/${design}_[dict get $spef_names $corner].spef

  # The SDC runs in the global scope and may reuse any name, so what the
  # session needs afterwards is set aside first.
  set constraints [sdc_file $mode $version]
  set report_file $out_dir/${mode}_${corner}_$version.rpt
  regexp -line {^\s*set\s+(\w+)\s+\[at_mean_arrival} [join [read_lines constraints/${design}_$mode.sdc] \n] -> variable
  set ::session [list $constraints $report_file $variable $version]
  if {$version eq "committed"} {
    set ::clock_tree_built 1
  }
  read_sdc $constraints
  lassign $::session constraints report_file variable version
  if {$version ne "committed"} {
    foreach name $helper_procs {
      if {[llength [info commands $name]]} { error "$name exists after reading $constraints" }
    }
  }
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1
  set sta_gated_clock_checks_enabled 1

  # PORT PATHS
  set channel [open $report_file w]
  set words [set $variable]
  set at [lsearch -exact $words -reference_pin]
  puts $channel "REFERENCE [expr {$at < 0 ? "none" : [get_full_name [lindex $words $at+1]]}]"
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    sta::with_output_to_variable report [list report_checks $through $port -path_delay min_max -format end -digits 4]
    puts $channel "PORT [get_full_name $port] $direction"
    puts $channel [string trim $report]
  }
  puts $channel END
  close $channel
  exit 0
}

set faults {}
proc fault {text} { lappend ::faults $text }
proc give_up {} {
  foreach text $::faults { puts "FAULT: $text" }
  puts "HANDOFF SDC CHECK FAIL"
  exit 1
}

# INPUTS
file mkdir $out_dir
foreach mode $modes {
  set file [sdc_file $mode handoff]
  if {![file exists $file]} { fault "no file $file"; continue }
  set text [join [read_lines $file] \n]
  foreach word [concat sdc.tcl $helper_procs] {
    if {[string first $word $text] >= 0} { fault "$file names $word" }
  }
}
foreach corner $corners {
  foreach file [concat $def(final) $build_dir/handoff/${design}_[dict get $spef_names $corner].spef [corner_libs $corner]] {
    if {![file exists $file]} { fault "no file $file" }
  }
}
if {[llength $faults]} give_up

# SESSIONS
# Each mode, corner and SDC is timed in a session of its own, as many at
# a time as the flow has threads.
proc finish {name channel} {
  if {![catch {close $channel}]} return
  set reason [lindex [lsearch -all -inline -regexp [read_lines $::out_dir/$name.log] {^(Error|\[ERROR)}] end]
  fault "the session $name failed: $reason"
}

set started [clock seconds]
set running {}
foreach mode $modes {
  foreach corner $corners {
    foreach version $versions {
      set name ${mode}_${corner}_$version
      file delete $out_dir/$name.rpt
      if {[llength $running] == 2 * $thread_count} {
        finish {*}[lrange $running 0 1]
        set running [lrange $running 2 end]
      }
      set ::env(SDC_SESSION) [list $mode $corner $version]
      lappend running $name [open |[list openroad -exit -no_splash -no_init -threads 1 [info script] \
        >& $out_dir/$name.log] w]
    }
  }
}
unset ::env(SDC_SESSION)
foreach {name channel} $running {
  finish $name $channel
}
if {[llength $faults]} give_up

# SLACKS
# {port {direction setup hold}} from a session's report, a slack in ps or
# "none" where no path is timed.
proc port_slacks {name} {
  set file $::out_dir/$name.rpt
  if {![file exists $file]} { fault "the session $name wrote no $file"; return {} }
  set lines [read_lines $file]
  if {[lsearch -exact $lines END] < 0} { fault "$file ends early" }
  set slacks {}
  set port ""
  foreach line [concat $lines END] {
    if {[regexp {^(PORT|END)} $line]} {
      if {$port ne ""} {
        if {!$read} { fault "$name: no report line for $port" }
        dict set slacks $port direction $direction
        foreach side {setup hold} {
          if {$headed($side) && ![llength $values($side)]} { fault "$name: no $side slack line for $port" }
          dict set slacks $port $side [expr {!$read ? "?" : [llength $values($side)] ? [tcl::mathfunc::min {*}$values($side)] : "none"}]
        }
      }
      lassign [lrange $line 1 end] port direction
      array set values {setup {} hold {}}
      array set headed {setup 0 hold 0}
      set side ""
      set read 0
      continue
    }
    if {[string trim $line] eq "No paths found."} { set read 1 }
    if {[regexp {^(max|min)_delay/} $line -> kind]} {
      set side [expr {$kind eq "max" ? "setup" : "hold"}]
      set headed($side) 1
      set read 1
    }
    if {[regexp {\s(\S+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$side eq "" || ![string is double -strict $slack]} {
        fault "$name: '[string trim $line]' for $port is no slack"
      } else {
        lappend values($side) $slack
      }
    }
  }
  return $slacks
}

proc reference {name} {
  set line [lsearch -inline -regexp [read_lines $::out_dir/$name.rpt] {^REFERENCE }]
  expr {$line eq "" ? "?" : [lindex $line 1]}
}

proc worst {values} {
  set numbers [lsearch -all -inline -not -exact $values none]
  expr {[llength $numbers] ? [format %.1f [tcl::mathfunc::min {*}$numbers]] : "none"}
}

set rows {}
foreach mode $modes {
  foreach corner $corners {
    set committed [port_slacks ${mode}_${corner}_committed]
    set handoff [port_slacks ${mode}_${corner}_handoff]
    if {![dict size $committed] || ![dict size $handoff]} {
      fault "$mode $corner: a session reported no port"
      continue
    }
    puts "$mode $corner reference pin, committed SDC: [reference ${mode}_${corner}_committed]"
    puts "$mode $corner reference pin, hand-off SDC:  [reference ${mode}_${corner}_handoff]"

    set timed 0
    set lists {}
    dict for {port entry} $committed {
      if {![dict exists $handoff $port]} { fault "$mode $corner: $port is missing from the hand-off SDC's report"; continue }
      set group [list [regsub {\[\d+\]$} $port {}] [dict get $entry direction]]
      foreach side {setup hold} {
        set ours [dict get $entry $side]
        set theirs [dict get $handoff $port $side]
        if {$ours eq "?" || $theirs eq "?"} continue
        dict lappend lists [list {*}$group $side committed] $ours
        dict lappend lists [list {*}$group $side handoff] $theirs
        if {$ours eq "none" && $theirs eq "none"} continue
        incr timed
        if {$ours eq "none" || $theirs eq "none" || abs($ours - $theirs) > $tolerance} {
          fault "$mode $corner $side of $port: $ours ps with the committed SDC, $theirs ps with the hand-off SDC"
        }
      }
    }
    dict for {port entry} $handoff {
      if {![dict exists $committed $port]} { fault "$mode $corner: $port is missing from the committed SDC's report" }
    }
    if {!$timed} { fault "$mode $corner: no port path is timed" }

    foreach group [lsort -unique [lmap key [dict keys $lists] { lrange $key 0 1 }]] {
      set row [list $mode $corner {*}$group]
      foreach side {setup hold} {
        foreach version $versions {
          set key [list {*}$group $side $version]
          lappend row [expr {[dict exists $lists $key] ? [worst [dict get $lists $key]] : "?"}]
        }
      }
      lappend rows $row
    }
  }
}

# TABLE
puts ""
puts [format "%-5s %-6s %-10s %-6s %10s %10s %10s %10s" Mode Corner Port Dir "Setup SDC" "hand-off" "Hold SDC" "hand-off"]
foreach row $rows {
  puts [format "%-5s %-6s %-10s %-6s %10s %10s %10s %10s" {*}$row]
}
puts ""
puts "Worst slack in ps over the bits of each port, committed SDC and hand-off SDC; [expr {[clock seconds] - $started}] s"

if {[llength $faults]} give_up
puts "HANDOFF SDC CHECK PASS"
