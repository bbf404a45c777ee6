source flow/settings.tcl

set def_file [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : $def(final)}]
set out_dir [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "$build_dir/checks/clock"}]
set corners {SS TT FF}
set latency_max 350.0                         ;# ps, every sink at SS
set skew_max 80.0                             ;# ps, macros included, at SS
set hold_share_max 0.10                       ;# of standard-cell area

proc give_up {text} {
  puts "CLOCK REPORT FAIL: $text"
  exit 1
}

proc corner_libs {corner} {
  global vt_list platform_dir macro_masters
  set files {}
  foreach vt $vt_list {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_$name
    }
  }
  # The memories have a typical view only, which stands in at every corner.
  foreach master $macro_masters { lappend files $platform_dir/lib/NLDM/$master.lib }
  return $files
}

foreach file [concat $def_file $tech_lef $cell_lefs] {
  if {![file exists $file]} { give_up "no file $file" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]

if {[info exists ::env(CLOCK_CORNER)]} {
  # ONE CORNER
  # Each corner runs in a session of its own, so that no corner's Liberty
  # leaks into another's arrivals.
  set corner $::env(CLOCK_CORNER)
  foreach lib [corner_libs $corner] { read_liberty $lib }
  read_sdc $sdc(func)
  # Latency is the late rising arrival without the SDC's derates, which are
  # margins of the timing checks and no part of the tree.
  unset_timing_derate
  if {![llength [all_clocks]]} { error "$sdc(func) defines no clock" }
  set_propagated_clock [all_clocks]
  set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
  if {$::env(CLOCK_PARASITICS) eq "placement"} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  } else {
    read_spef $::env(CLOCK_PARASITICS)

    # A clock net that the SPEF misses would be timed as a bare pin and
    # read early, so every driver in the clock network must be annotated.
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    foreach name [lrange [split [string trim $report] \n] 1 end] {
      set name [string trim $name]
      set pin [sta::find_pin $name]
      if {$name in $clock_ports || ($pin ni {NULL ""} && [sta::is_clock $pin])} {
        error "clock net at $name has no parasitics in $::env(CLOCK_PARASITICS)"
      }
    }
  }

  # SINKS
  set latency {}
  set data [open $out_dir/$corner.tsv w]
  set sinks {}
  set macro_cells {}
  foreach master $macro_masters { lappend macro_cells {*}[get_cells -filter "ref_name == $master" *] }
  set macro_count 0
  foreach inst [$block getInsts] { incr macro_count [[$inst getMaster] isBlock] }
  if {[llength $macro_cells] != $macro_count} { error "[llength $macro_cells] of $macro_count macros have a timing view" }
  # Spare flops have their clock pin tied until a fix takes them into use,
  # and then they are sinks like any other
  set spare_flops 0
  foreach pin [all_registers -clock_pins] {
    if {[get_cells -of_objects $pin] in $macro_cells} continue
    if {[string match spare_* [get_full_name [get_cells -of_objects $pin]]]
        && [string match spare_*_tie0 [get_full_name [get_nets -of_objects $pin]]]} {
      incr spare_flops
      continue
    }
    lappend sinks flop $pin
  }
  if {$spare_flops} { puts "$corner: $spare_flops spare flops left out, their clock pins tied" }
  foreach pin [get_pins -of_objects $macro_cells] {
    if {[get_property $pin is_clock]} { lappend sinks sram $pin }
  }
  foreach {kind pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    dict lappend latency [get_full_name [get_cells -of_objects $pin]] $arrival
    puts $data "$kind\t[get_full_name $pin]\t$arrival"
  }

  # PORT REGISTERS
  # The first registers behind each input and ahead of each output, traced
  # through every arc so that the mode's case analysis cuts no cone. Bits of
  # a bus are taken together.
  set skipped $clock_ports
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { lappend skipped [$bterm getName] }
  }
  set buses {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $skipped} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells -flat -trace_arcs all]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells -flat -trace_arcs all]
    }
    set bus [regsub {\[\d+\]$} $name {}]
    if {![dict exists $buses $bus]} {
      dict set buses $bus [dict create direction $direction bits 0 registers {}]
    }
    dict with buses $bus {
      incr bits
      foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {[dict exists $latency $cell_name]} { dict set registers $cell_name 1 }
      }
    }
  }
  dict for {bus entry} $buses {
    set values {}
    foreach register [dict keys [dict get $entry registers]] {
      lappend values {*}[dict get $latency $register]
    }
    set low [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
    set high [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : "none"}]
    puts $data [join [list port $bus [dict get $entry direction] [dict get $entry bits] \
      [dict size [dict get $entry registers]] $low $high] \t]
  }
  close $data
  exit 0
}

file mkdir $out_dir

# HOLD BUFFERS
# Hold repair names every buffer it adds hold<N>, and setup repair and the
# tree builder use other names. A name of that form on anything but a
# buffer means the names can no longer be trusted.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  if {![regexp {^(BUF|HB)} [$master getName]]} { give_up "[$inst getName] is a [$master getName], not a buffer" }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
}
if {$cell_area == 0} { give_up "no standard cells in $def_file" }
set hold_share [expr {$hold_area / $cell_area}]
set faults {}
set verdict [expr {$hold_share < $hold_share_max ? "ok" : "MISS"}]
puts [format "hold buffers: %d cells, %.1f of %.1f um2, %.2f%% of standard-cell area, limit %.0f%%, %s" \
  $hold_count $hold_area $cell_area [expr {100 * $hold_share}] [expr {100 * $hold_share_max}] $verdict]
if {$verdict ne "ok"} { lappend faults "hold buffers take [format %.2f [expr {100 * $hold_share}]]% of the cell area" }

# CLOCK TREE
# Arrivals through an unbuffered clock net say nothing of the tree, and an
# 18,000-pin net takes many minutes to time.
set clock_port [$block findBTerm $pins(clock)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} { give_up "no clock port $pins(clock)" }
set direct 0
foreach iterm [[$clock_port getNet] getITerms] {
  if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { incr direct }
}
if {$direct} { give_up "no clock tree: $pins(clock) drives $direct pins other than buffers directly" }

# PARASITICS
# The final layout is extracted with the kit's rules. A placement without
# wires gets estimates.
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} { give_up "no file $::env(CLOCK_SPEF)" }
  set parasitics $::env(CLOCK_SPEF)
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
  }
  if {$routed} {
    set rules $platform_dir/rcx_patterns.rules
    if {![file exists $rules]} { give_up "no file $rules" }
    extract_parasitics -ext_model_file $rules
    set parasitics $out_dir/[file rootname [file tail $def_file]].spef
    write_spef $parasitics
  } else {
    puts "note: $def_file has no wires, so the parasitics are estimated from the placement"
    set parasitics placement
  }
}

# CORNERS
set sessions {}
foreach corner $corners {
  file delete $out_dir/$corner.tsv
  set ::env(CLOCK_CORNER) $corner
  set ::env(CLOCK_PARASITICS) $parasitics
  set ::env(CLOCK_OUT) $out_dir
  set ::env(CLOCK_DEF) $def_file
  lappend sessions $corner [open |[list openroad -exit -no_splash -no_init -threads 1 [info script] \
    >& $out_dir/$corner.log] w]
}
unset ::env(CLOCK_CORNER)
# Closing a session's pipe waits for it to end.
foreach {corner channel} $sessions {
  if {![catch {close $channel}]} continue
  set log [open $out_dir/$corner.log]
  set reason [lindex [lsearch -all -inline -regexp [split [read $log] \n] {^(Error|\[ERROR)}] end]
  close $log
  give_up "the $corner session failed: $reason"
}

# FIGURES
proc figure {corner group name value {limit ""}} {
  set text [format "%-2s %-6s %-5s %7.1f ps" $corner $group $name $value]
  if {$limit ne ""} {
    set verdict [expr {$value <= $limit ? "ok" : "MISS"}]
    append text [format ", limit %.0f ps, %s" $limit $verdict]
    if {$verdict ne "ok"} { lappend ::faults "$corner $group $name is [format %.1f $value] ps, over [format %.0f $limit] ps" }
  }
  puts $text
}

set sink_counts {}
set arrivals {}
set ports {}
set port_latency {}
foreach corner $corners {
  set file $out_dir/$corner.tsv
  if {![file exists $file]} { give_up "the $corner session wrote no $file" }
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set values(flops) {}
  set values(srams) {}
  foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      flop - sram {
        lassign $fields kind pin arrival
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          give_up "no clock reaches $pin at $corner"
        }
        set group [expr {$kind eq "flop" ? "flops" : "srams"}]
        lappend values($group) $arrival
        dict set arrivals $group $pin $corner $arrival
      }
      port {
        lassign $fields kind bus direction bits registers low high
        dict set ports $bus [list $direction $bits $registers]
        dict set port_latency $bus $corner [list $low $high]
      }
    }
  }
  foreach group {flops srams} {
    set count [llength $values($group)]
    if {!$count} { give_up "no $group clock pins found at $corner" }
    dict lappend sink_counts $group $count
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values($group)]] / $count}]
    puts [format "%-2s %-6s count %7d" $corner $group $count]
    figure $corner $group min [tcl::mathfunc::min {*}$values($group)]
    figure $corner $group mean $mean
    figure $corner $group max [tcl::mathfunc::max {*}$values($group)] [expr {$corner eq "SS" ? $latency_max : ""}]
  }
  set all [concat $values(flops) $values(srams)]
  figure $corner all skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [expr {$corner eq "SS" ? $skew_max : ""}]
  figure $corner flops skew [expr {[tcl::mathfunc::max {*}$values(flops)] - [tcl::mathfunc::min {*}$values(flops)]}]
}
dict for {group counts} $sink_counts {
  if {[llength [lsort -unique $counts]] != 1} { give_up "the corners found different $group: $counts" }
}

# LATENCY REPORT
# A plain-text file for chip integration: every sink at the three corners,
# the SRAM pins apart, then the extremes, the skews and the hold buffers.
proc sink_table {channel title rows} {
  set width [tcl::mathfunc::max 3 {*}[lmap row $rows { string length [lindex $row 0] }]]
  puts $channel $title
  puts $channel ""
  puts $channel [format "%-*s  %8s  %8s  %8s" $width Pin "SS (ps)" "TT (ps)" "FF (ps)"]
  foreach row $rows {
    puts $channel [format "%-*s  %8.1f  %8.1f  %8.1f" $width {*}$row]
  }
  puts $channel ""
}

set report_file $out_dir/latency_report.txt
set channel [open $report_file w]
puts $channel "Clock latency of $design at every sink"
puts $channel ""
puts $channel "Layout: [file tail $def_file], parasitics: [expr {$parasitics eq "placement" ? "estimated from the placement" : [file tail $parasitics]}]"
puts $channel "Arrival of the rising edge of $pins(clock) at each clock pin, late, without the derates of the timing checks."
puts $channel "Corners SS (0.63 V, 100 C), TT and FF. The SRAMs have a typical view only, which serves every corner, so"
puts $channel "their figures are estimates."
puts $channel ""
foreach group {flops srams} {
  set sink_rows($group) {}
  dict for {pin by_corner} [dict get $arrivals $group] {
    foreach corner $corners {
      if {![dict exists $by_corner $corner]} { give_up "$pin has no arrival at $corner" }
    }
    lappend sink_rows($group) [list $pin {*}[lmap corner $corners { dict get $by_corner $corner }]]
  }
  set sink_rows($group) [lsort -index 0 -dictionary $sink_rows($group)]
}
sink_table $channel "Flop clock pins ([llength $sink_rows(flops)])" $sink_rows(flops)
sink_table $channel "SRAM clock pins ([llength $sink_rows(srams)])" $sink_rows(srams)
puts $channel "Summary"
puts $channel ""
foreach corner $corners column {1 2 3} {
  set all [concat $sink_rows(flops) $sink_rows(srams)]
  set latest [lindex [lsort -real -decreasing -index $column $all] 0]
  set earliest [lindex [lsort -real -increasing -index $column $all] 0]
  set flop_values [lmap row $sink_rows(flops) { lindex $row $column }]
  set flop_skew [expr {[tcl::mathfunc::max {*}$flop_values] - [tcl::mathfunc::min {*}$flop_values]}]
  puts $channel [format "%s latest sink    %7.1f ps  %s" $corner [lindex $latest $column] [lindex $latest 0]]
  puts $channel [format "%s earliest sink  %7.1f ps  %s" $corner [lindex $earliest $column] [lindex $earliest 0]]
  puts $channel [format "%s skew           %7.1f ps with the SRAMs, %.1f ps flops only" $corner \
    [expr {[lindex $latest $column] - [lindex $earliest $column]}] $flop_skew]
}
puts $channel ""
puts $channel [format "Hold buffers: %d cells, %.1f of %.1f um2, %.2f%% of the standard-cell area" \
  $hold_count $hold_area $cell_area [expr {100 * $hold_share}]]
close $channel
puts "Latency report written to $report_file"

# PORT REGISTER TABLE
set rst_file $out_dir/port_registers.rst
set rows {}
dict for {bus entry} $ports {
  lassign $entry direction bits registers
  set name [expr {$bits > 1 ? "``$bus\[[expr {$bits - 1}]:0\]``" : "``$bus``"}]
  set row [list $name [expr {$direction eq "input" ? "in" : "out"}] $registers]
  foreach corner $corners {
    lassign [dict get $port_latency $bus $corner] low high
    lappend row [expr {$low eq "none" ? "none" : [format "%.0f to %.0f" $low $high]}]
  }
  lappend rows $row
}
set heading [concat Port Direction Registers [lmap corner $corners { string cat $corner " (ps)" }]]
set widths {}
for {set column 0} {$column < [llength $heading]} {incr column} {
  set width [string length [lindex $heading $column]]
  foreach row $rows { set width [expr {max($width, [string length [lindex $row $column]])}] }
  lappend widths $width
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
set channel [open $rst_file w]
puts $channel ".. Generated by scripts/clock_report.tcl from [file tail $def_file]. Do not edit by hand."
puts $channel ""
puts $channel $rule
puts $channel [string trimright [join [lmap text $heading width $widths { format "%-*s" $width $text }] "  "]]
puts $channel $rule
foreach row [lsort -index 0 $rows] {
  puts $channel [string trimright [join [lmap text $row width $widths { format "%-*s" $width $text }] "  "]]
}
puts $channel $rule
close $channel
puts "Port register latency written to $rst_file"

# VERDICT
if {[llength $faults]} {
  foreach text $faults { puts "FAULT: $text" }
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
