source flow/settings.tcl
source flow/clock_procs.tcl
set_thread_count $thread_count
set report_dir [file dirname $db(cts)]/reports
file mkdir $report_dir

# READ
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $db(place)
read_sdc $sdc(flow)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $place(signal_layers) -clock $cts(layers)
set_dont_use $dont_use

set block [ord::get_db_block]
set clock_net [$block findNet $pins(clock)]

# SRAM CLOCKS OFF THE TREE
# The tree builder would give the memories, or the clock gates in front of
# them, a tree of their own, clocked well ahead of the registers. They are
# taken off the clock net and hung on the register tree afterwards. From
# release 1.7 every SRAM clock pin has a clock gate of its own; the layouts
# of the releases before it, whose memories sit on the clock net, are still
# built by the plain taps below.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    foreach driver [$net getITerms] {
      if {[$driver getIoType] ne "OUTPUT"} continue
      set gate [$driver getInst]
      if {[string match ICG* [[$gate getMaster] getName]]} { lappend sram_gates [list $gate $iterm] }
    }
  }
}
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_clocks $iterm }
}
if {[llength $sram_gates] && [llength $macro_clocks]} { error "SRAM clock pins both on $pins(clock) and behind gates" }
if {[llength $sram_gates]} {
  if {[llength $sram_gates] != $cts(sram_clock_pins)} {
    error "found [llength $sram_gates] SRAM clock gates, expected $cts(sram_clock_pins)"
  }
  foreach entry $sram_gates {
    set clock_input [[lindex $entry 0] findITerm CLK]
    if {[$clock_input getNet] ne $clock_net} { error "[[lindex $entry 0] getName] is not on $pins(clock)" }
    $clock_input disconnect
  }
  puts "Took [llength $sram_gates] SRAM clock gates off $pins(clock)"
} else {
  foreach iterm $macro_clocks { $iterm disconnect }
  puts "Took [llength $macro_clocks] SRAM clock pins off $pins(clock)"
}

# TREE
estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) \
  -max_skew $cts(max_skew) -apply_ndr none
set ::clock_tree_built 1
report_cts -out_file $report_dir/cts.rpt

# TRUNK AND BRANCH WIRES
# The width tables of M5 and M6 allow the least width or five times it and
# nothing between, and the router tapers any other width back to the least
# one without the rule's spacing. The rule therefore doubles the spacing only.
create_ndr -name clock_double -spacing [list $cts(ndr_layers) $cts(ndr_spacing)]
set ruled 0
foreach net [upper_tree_nets $clock_net] {
  assign_ndr -ndr clock_double -net [$net getName]
  incr ruled
}
puts "Double spacing on $ruled trunk and branch nets"
estimate_parasitics -placement

# SRAM CLOCK BRANCHES
# Each memory clock pin gets its gate and a buffer beside it, so that its
# load stays off the register tree and the gate, whose drive is weak, sees
# only the buffer. The gate's clock input goes to the tree net that brings
# the pin nearest to the register mean less the lead. Levels of the tree
# lie some 30 ps apart and the wire to the gate counts as well, so the
# nets nearest in time by a first guess are each tried and timed.
set register_mean [mean_clock_arrival $pins(clock) slow]
set target [expr {$register_mean - $cts(macro_lead)}]
puts [format "Register mean %.1f ps, SRAM clock target %.1f ps" $register_mean $target]
set drivers [tree_drivers $clock_net slow]
set buffer_master [[ord::get_db] findMaster $cts(tap_buffer)]
set dbu [$block getDbUnitsPerMicron]

if {[llength $sram_gates]} {
  set taps {}
  foreach entry $sram_gates {
    lassign $entry gate iterm
    set name [string map {. _ \\ {} [ _ ] _} [[$iterm getInst] getName]]_[[$iterm getMTerm] getName]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set gated_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [output_iterm $buffer] connect $net
    [buffer_input $buffer] connect $gated_net
    lassign [iterm_centre $iterm] x y
    foreach cell [list $gate $buffer] {
      $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $cell setPlacementStatus PLACED
    }
    lappend taps [list $gate $buffer $iterm $x $y]
  }
  detailed_placement

  # The buffer's size is tried as well, since levels of the tree lie too far
  # apart in time for one size to come near.
  set tap_masters [lmap name $cts(gate_tap_buffers) { [ord::get_db] findMaster $name }]
  foreach tap $taps {
    lassign $tap gate buffer iterm x y
    set input [$gate findITerm CLK]
    set best {}
    set best_master {}
    set best_error Inf
    foreach candidate [tap_candidates $drivers $x $y [expr {$target - $cts(gate_tap_delay)}] $cts(macro_reach) $cts(gate_tap_trials)] {
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $candidate
      foreach master $tap_masters {
        $buffer swapMaster $master
        estimate_parasitics -placement
        set error [expr {abs([mid_arrival [sta::db_to_sta_pin $iterm] slow] - $target)}]
        if {$error < $best_error} {
          set best $candidate
          set best_master $master
          set best_error $error
        }
      }
    }
    if {![llength $best]} { error "no tree net within $cts(macro_reach) um of [$gate getName]" }
    $buffer swapMaster $best_master
    $input disconnect
    $input connect $best
  }
  estimate_parasitics -placement
  foreach tap $taps {
    lassign $tap gate buffer iterm
    set net [[$gate findITerm CLK] getNet]
    puts [format "%s %s on %s by %s and %s, SRAM clock %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$net getName] [$gate getName] [[$buffer getMaster] getName] [mid_arrival [sta::db_to_sta_pin $iterm] slow]]
  }
} else {
  # Plain taps: a buffer beside each memory's clock pins
  set macro_taps {}
  foreach iterm $macro_clocks {
    dict lappend macro_taps [$iterm getInst] $iterm
  }
  set taps {}
  dict for {macro iterms} $macro_taps {
    set name [string map {. _ \\ {} [ _ ] _} [$macro getName]]_clock
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
    foreach iterm $iterms { $iterm connect $net }
    lassign [iterm_centre [lindex $iterms 0]] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend taps [list $buffer [lindex $iterms 0] $x $y]
  }
  detailed_placement

  # The buffer's size is tried as well where the grade lists several, since
  # levels of the tree lie too far apart in time for one size to come near.
  set tap_masters [lmap name $cts(tap_buffers) { [ord::get_db] findMaster $name }]
  foreach tap $taps {
    lassign $tap buffer iterm x y
    set input [buffer_input $buffer]
    set best {}
    set best_master {}
    set best_error Inf
    foreach candidate [tap_candidates $drivers $x $y [expr {$target - $cts(tap_delay)}] $cts(macro_reach) $cts(tap_trials)] {
      if {[$input getNet] ne "NULL"} { $input disconnect }
      $input connect $candidate
      foreach master $tap_masters {
        if {[llength $tap_masters] > 1} { $buffer swapMaster $master }
        estimate_parasitics -placement
        set error [expr {abs([mid_arrival [sta::db_to_sta_pin $iterm] slow] - $target)}]
        if {$error < $best_error} {
          set best $candidate
          set best_master $master
          set best_error $error
        }
      }
    }
    if {![llength $best]} { error "no tree net within $cts(macro_reach) um of [$buffer getName]" }
    if {[llength $tap_masters] > 1} { $buffer swapMaster $best_master }
    $input disconnect
    $input connect $best
  }
  estimate_parasitics -placement
  foreach tap $taps {
    lassign $tap buffer iterm
    set net [[buffer_input $buffer] getNet]
    puts [format "%s on %s by %s, SRAM clock %.1f ps" [[$iterm getInst] getName] [$net getName] \
      [[$buffer getMaster] getName] [mid_arrival [sta::db_to_sta_pin $iterm] slow]]
  }
}

# PORT BUDGETS FROM THE TREE
# Read again with the tree built, the SDC sets the port delays against the
# register nearest to the mean arrival.
read_sdc $sdc(flow)
estimate_parasitics -placement
report_tree $report_dir/latency_before_repair.rpt

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $cts(setup_margin)
set area_before_hold [standard_cell_area]
repair_timing -hold -hold_margin $cts(hold_margin)
set hold_area [expr {[standard_cell_area] - $area_before_hold}]
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_tree $report_dir/latency.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $report_dir/hold_$corner.rpt
}
set summary [open $report_dir/summary.txt w]
puts $summary [format "hold_buffer_area_um2 %.1f" $hold_area]
puts $summary [format "hold_buffer_share %.4f" [expr {$hold_area / $area_before_hold}]]
close $summary
timing_summary $report_dir/summary.txt
if {$hold_area > $cts(hold_area_max) * $area_before_hold} {
  error [format "hold buffers take %.1f um2, over %.0f%% of the cells" $hold_area [expr {100 * $cts(hold_area_max)}]]
}

# WRITE
write_db $db(cts)
