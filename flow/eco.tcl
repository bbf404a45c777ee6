source flow/settings.tcl
source flow/clock_procs.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set started [clock seconds]

# READ
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $sdc(flow)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts(wire_layer)
set_routing_layers -signal $route(signal_layers) -clock $cts(layers)
set_dont_use $dont_use

set block [ord::get_db_block]
set db_handle [ord::get_db]

proc find_master {name} {
  set master [$::db_handle findMaster $name]
  if {$master eq "NULL"} { error "no cell $name in the libraries" }
  return $master
}

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { error "no [string tolower $kind] $name in the layout" }
  return $object
}

proc is_fill {inst} {
  set master [$inst getMaster]
  expr {[$master isFiller] || [string match TAPCELL* [$master getName]]}
}

# START STATE
# Each net's pins, cells and places before the change. A net whose record
# differs at the end has its wires destroyed, and only such nets are routed
# again.
proc net_record {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  lsort $pins
}

set start_cells {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_record $net]
}
puts "ECO start: [dict size $start_cells] cells, [dict size $start_nets] nets"

global_route -start_incremental
remove_fillers

# EDITS
# The edit list comes from comparing this layout's netlist with the synthesis
# of the changed RTL: new cells, new nets, their pins, the register inputs
# that move to new cones, and the clock partners of new registers. Timing
# fixes taken from sign-off's paths add lines that give a cell another size.
set new_cells {}
set clock_partners {}
set channel [open $eco_dir/edits.txt]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master
      set inst [odb::dbInst_create $block [find_master $master] $name]
      lappend new_cells $inst
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - name pin net
      [[find_object Inst $name] findITerm $pin] connect [find_object Net $net]
    }
    root {
      lassign $words - name pin net
      set iterm [[find_object Inst $name] findITerm $pin]
      $iterm disconnect
      $iterm connect [find_object Net $net]
    }
    clock {
      dict set clock_partners [lindex $words 1] [lindex $words 2]
    }
    size {
      lassign $words - name master
      [find_object Inst $name] swapMaster [find_master $master]
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $channel
puts "ECO edits: [llength $new_cells] cells added"

# SWEEP
# Gates that drive nothing are removed, over and over, since each removal
# can leave its own drivers without loads. Registers, clock gates, macros,
# ties of the identification and fill stay.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach other [$net getITerms] {
      if {$other ne $iterm} { return 0 }
    }
  }
  return 1
}

set removed {}
set removable_pattern {^(SDF|DFF|ICG|TAPCELL|FILLER)}
set candidates [$block getInsts]
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[catch {$inst getName} name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $removable_pattern [$master getName]] || [string match *u_block_id* $name]} continue
    if {![drives_nothing $inst]} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getIoType] eq "INPUT"} { lappend inputs $net }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getIoType] eq "OUTPUT"} { odb::dbNet_destroy $net }
    }
    lappend removed $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { lappend next [$iterm getInst] }
      }
    }
  }
  set candidates [lsort -unique $next]
}
puts "ECO sweep: [llength $removed] cells removed"

# FIRST PLACES
# A new cell starts at the mean of the cells that it is wired to, taken over
# a few rounds so that chains of new cells settle between their ends.
proc wired_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [dict get $placed [$neighbour getName]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return {} }
  list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed [$inst getName] [$inst getLocation] }
}
set core [$block getCoreArea]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set centre [wired_centre $inst $placed]
    if {![llength $centre]} continue
    dict set placed [$inst getName] $centre
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} { error "new cell [$inst getName] is wired to no placed cell" }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN OF NEW REGISTERS
# A new register takes the clock leaf and scan enable of the nearest
# register on the same clock. It enters the chain of the nearest flop in a
# chain at the shortest length, just ahead of that flop, so the chains stay
# balanced to one flop.
proc clock_root {net} {
  while {1} {
    set driver [output_driver $net]
    if {$driver eq "NULL" || ![is_tree_cell [$driver getInst]]} { return $net }
    set net [[buffer_input [$driver getInst]] getNet]
  }
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# The scan input that a net reaches, through buffers
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
    } elseif {[is_tree_cell $inst]} {
      set found [next_in_chain [[output_iterm $inst] getNet]]
      if {$found ne "NULL"} { return $found }
    }
  }
  return NULL
}

set chain_of {}
set chain_length {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set chain [$bterm getName]
  set length 0
  set inst [next_in_chain [$bterm getNet]]
  while {$inst ne "NULL"} {
    dict set chain_of [$inst getName] $chain
    incr length
    set inst [next_in_chain [[$inst findITerm QN] getNet]]
  }
  dict set chain_length $chain $length
}

set roots {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $chain_of [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $net]} { dict set roots $net [clock_root $net] }
  dict lappend registers_on [dict get $roots $net] $inst
}

proc nearest {candidates x y} {
  set chosen NULL
  set best {}
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set chosen $candidate
    }
  }
  list $chosen $best
}

dict for {name reference} $clock_partners {
  set inst [find_object Inst $name]
  lassign [$inst getLocation] x y

  set root [clock_root [[[find_object Inst $reference] findITerm CLK] getNet]]
  lassign [nearest [dict get $registers_on $root] $x $y] partner clock_distance
  [$inst findITerm CLK] connect [[$partner findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$partner findITerm SE] getNet]

  set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
  set candidates {}
  dict for {other chain} $chain_of {
    if {[dict get $chain_length $chain] == $shortest} { lappend candidates [find_object Inst $other] }
  }
  lassign [nearest $candidates $x $y] next scan_distance
  set chain [dict get $chain_of [$next getName]]
  dict incr chain_length $chain
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  dict set chain_of $name $chain
  puts [format "ECO register %s: clock leaf of %s, %.1f um away; chain %s ahead of %s, %.1f um away" \
    $name [$partner getName] [microns $clock_distance] $chain [$next getName] [microns $scan_distance]]
}

# PLACEMENT
# Start cells are locked, so only new and resized cells look for free sites.
proc is_kept {inst} {
  set name [$inst getName]
  expr {[dict exists $::start_cells $name] && [lindex [dict get $::start_cells $name] 0] eq [[$inst getMaster] getName]}
}

foreach inst [$block getInsts] {
  if {[is_kept $inst]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![is_fill $inst]} { $inst setPlacementStatus PLACED }
}
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# REPAIR
# Only paths that the change reached can fail, so repair acts there. Start
# cells keep their size and place.
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[is_kept $inst]} {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
repair_timing -hold -hold_margin $route(hold_margin)
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 0
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
set summary $report_dir/summary_global_route.txt
close [open $summary w]
timing_summary $summary

# WIRES OF CHANGED NETS
# Only nets that gained or lost a pin, or whose cells changed, lose their
# wires; every other net keeps its detailed route.
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    incr new_nets
    continue
  }
  if {[dict get $start_nets $name] eq [net_record $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "ECO wires: $rerouted nets lose their wires, $new_nets nets are new"

# DETAILED ROUTE
detailed_route -output_drc $report_dir/drc.rpt -bottom_routing_layer $route(bottom_layer) \
  -top_routing_layer $route(top_layer) -droute_time_limit $route(time_limit) -verbose 1
repair_antennas

# FILL
filler_placement $route(fillers)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $::env(ECO_OUT)

# FIGURES OF THE CHANGE
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne $location} { incr moved }
}
set gone 0
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} { incr gone }
}
set channel [open $report_dir/eco_summary.txt w]
puts $channel "cells_added $added"
puts $channel "cells_removed $gone"
puts $channel "cells_resized $resized"
puts $channel "cells_moved $moved"
puts $channel "nets_rerouted $rerouted"
puts $channel "nets_new $new_nets"
puts $channel "run_time_s [expr {[clock seconds] - $started}]"
close $channel
timing_summary $report_dir/eco_summary.txt
