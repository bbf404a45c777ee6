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
read_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : $sdc(flow)}]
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

# SPARE COVER
# Each spare kind must lie within the cover distance of every placed
# standard cell, counting free spares only. The distance is that of
# scripts/spare_report.tcl: Manhattan, between cell centres, which are kept
# doubled in DBU. Used spares count neither as cells nor as spares.
proc spare_kind {master} {
  if {[regexp {^(.+?)xp?[0-9]+[a-z]*_ASAP7_75t_(?:R|L|SL)$} $master -> kind]} { return $kind }
  return $master
}

# The farthest cell from the spares of one kind. A square of cells whose
# farthest corner lies nearer to a spare than the worst cell found so far
# is not searched cell by cell.
proc farthest_cell {squares spares} {
  set order {}
  dict for {key square} $squares {
    lassign [dict get $square box] x0 y0 x1 y1
    set upper -1
    foreach {sx sy -} $spares {
      set distance [expr {max(abs($sx - $x0), abs($sx - $x1)) + max(abs($sy - $y0), abs($sy - $y1))}]
      if {$upper < 0 || $distance < $upper} { set upper $distance }
    }
    lappend order [list $key $upper]
  }
  lassign {-1 {} {}} worst worst_cell worst_spare
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    lassign $entry key upper
    if {$upper <= $worst} break
    lassign [dict get $squares $key box] x0 y0 x1 y1
    set near {}
    foreach {sx sy spare} $spares {
      if {max(0, $x0 - $sx, $sx - $x1) + max(0, $y0 - $sy, $sy - $y1) <= $upper} { lappend near $sx $sy $spare }
    }
    foreach {x y name} [dict get $squares $key cells] {
      set best -1
      foreach {sx sy spare} $near {
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set nearest $spare
        }
      }
      if {$best > $worst} {
        set worst $best
        set worst_cell [list $name $x $y]
        set worst_spare $nearest
      }
    }
  }
  list $worst $worst_cell $worst_spare
}

# Farthest distance of each kind: kind, then distance, cell and spare
proc spare_cover {used} {
  set size [expr {10 * [$::block getDbUnitsPerMicron]}]
  set squares {}
  set spares {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || ![$inst isPlaced]} continue
    set name [$inst getName]
    if {[dict exists $used $name]} continue
    set box [$inst getBBox]
    set x [expr {[$box xMin] + [$box xMax]}]
    set y [expr {[$box yMin] + [$box yMax]}]
    if {[string match spare_* $name]} {
      dict lappend spares [spare_kind [$master getName]] $x $y $name
      continue
    }
    set key [expr {$x / $size}],[expr {$y / $size}]
    if {[dict exists $squares $key]} {
      lassign [dict get $squares $key box] x0 y0 x1 y1
      dict set squares $key box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
      dict with squares $key { lappend cells $x $y $name }
    } else {
      dict set squares $key [dict create box [list $x $y $x $y] cells [list $x $y $name]]
    }
  }
  set result {}
  foreach kind [lsort [dict keys $spares]] {
    dict set result $kind [farthest_cell $squares [dict get $spares $kind]]
  }
  return $result
}

proc cover_microns {distance} { format %.2f [expr {$distance / 2.0 / [$::block getDbUnitsPerMicron]}] }

set spare_plan [expr {[info exists ::env(ECO_SPARE_PLAN)] ? $::env(ECO_SPARE_PLAN) : ""}]
if {$spare_plan ne ""} {
  set plan_kinds {}
  set channel [open $spare_plan]
  while {[gets $channel line] >= 0} {
    set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
    switch [lindex $words 0] {
      cell { lappend plan_kinds [lrange $words 1 3] }
      cover { set cover_limit [expr {round(2 * [lindex $words 1] * [$block getDbUnitsPerMicron])}] }
    }
  }
  close $channel
  set used_spares {}
  set channel [open $::env(ECO_SPARES_USED)]
  foreach name [regexp -inline -all {\S+} [read $channel]] { dict set used_spares $name 1 }
  close $channel
  foreach name [dict keys $used_spares] { find_object Inst $name }
  set cover_before [spare_cover $used_spares]
  dict for {kind entry} $cover_before {
    puts "ECO cover before: $kind [cover_microns [lindex $entry 0]] um, [lindex $entry 1 0] to [lindex $entry 2]"
  }
}

global_route -start_incremental
remove_fillers

# EDITS
# The edit list comes from comparing this layout's netlist with the synthesis
# of the changed RTL: new cells, new nets, their pins, the register inputs
# that move to new cones, and the clock partners of new registers. Timing
# fixes taken from sign-off's paths add lines that give a cell another size.
set new_cells {}
set clock_partners {}
set tie_edits {}
set channel [open $eco_dir/edits.txt]
while {[gets $channel line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master
      set inst [odb::dbInst_create $block [find_master $master] $name]
      if {$inst eq "NULL"} { error "a cell named $name exists already" }
      lappend new_cells $inst
    }
    net {
      set net [odb::dbNet_create $block [lindex $words 1]]
      if {$net eq "NULL"} { error "a net named [lindex $words 1] exists already" }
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
    tie {
      lassign $words - name pin value
      lappend tie_edits [list $name $pin $value]
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $channel
puts "ECO edits: [llength $new_cells] cells added"

# TIE REWIRING
# A gate input changes value by moving to the nearest laid-out tie cell of
# the other value. The tie that it leaves keeps its place, and its net goes
# once nothing else is on it.
proc tie_value {inst} {
  set master [[$inst getMaster] getName]
  if {[string match TIEHI* $master]} { return 1 }
  if {[string match TIELO* $master]} { return 0 }
  return {}
}

foreach edit $tie_edits {
  lassign $edit name pin value
  set iterm [[find_object Inst $name] findITerm $pin]
  lassign [[$iterm getInst] getLocation] x y
  lassign {NULL {}} tie best
  foreach inst [$block getInsts] {
    if {[tie_value $inst] ne $value || [string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set tie $inst
    }
  }
  if {$tie eq "NULL"} { error "no tie cell of value $value for $name/$pin" }
  set old_net [$iterm getNet]
  set tie_net [[lindex [$tie getITerms] [lsearch -exact [lmap item [$tie getITerms] {$item getIoType}] OUTPUT]] getNet]
  if {$tie_net eq "NULL"} { error "tie cell [$tie getName] drives no net" }
  $iterm disconnect
  $iterm connect $tie_net
  if {[llength [$old_net getITerms]] == 1} { odb::dbNet_destroy $old_net }
  puts [format "ECO tie: %s/%s to %s of %s, %.1f um away" $name $pin $value [$tie getName] [microns $best]]
}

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
set removable_pattern {^(SDF|DFF|ICG|TAPCELL|FILLER|TIE)}
set candidates [$block getInsts]
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[catch {$inst getName} name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $removable_pattern [$master getName]] || [string match *u_block_id* $name]
        || [string match spare_* $name]} continue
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

# SPARE CELLS
# Clusters of spare gates, a flop and a clock gate go on a grid over the
# rows, and more beside the logic named in the plan. Every input is tied
# low by the cluster's own tie cell and every output is left open. The
# flop's clock is tied too, so no sink joins the tree and no chain grows.
set spares {}
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
  set kinds {}
  set dense {}
  set channel [open $::env(ECO_SPARES)]
  while {[gets $channel line] >= 0} {
    set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
    switch [lindex $words 0] {
      {} {}
      cell { lappend kinds [lrange $words 1 3] }
      grid { set pitch [expr {round([lindex $words 1] * [$block getDbUnitsPerMicron])}] }
      dense { lappend dense [lrange $words 1 3] }
      cover { set cover [expr {round([lindex $words 1] * [$block getDbUnitsPerMicron])}] }
      default { error "unknown spare plan line: $line" }
    }
  }
  close $channel

  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(2 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  proc in_macro {x y} {
    foreach box $::macros {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
  }

  # Grid over the core
  set sites {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      if {![in_macro $x $y]} { lappend sites [list $x $y] }
    }
  }
  set grid_sites [llength $sites]

  # Denser beside the logic most likely to change
  foreach entry $dense {
    lassign $entry prefix fine minimum
    set fine [expr {round($fine * $dbu)}]
    array unset bucket
    foreach inst [$block getInsts] {
      if {![string match $prefix* [$inst getName]] || [is_fill $inst]} continue
      lassign [$inst getLocation] x y
      lappend bucket([expr {$x / $fine}],[expr {$y / $fine}]) [list $x $y]
    }
    foreach key [lsort [array names bucket]] {
      if {[llength $bucket($key)] < $minimum} continue
      set xs [lmap point $bucket($key) {lindex $point 0}]
      set ys [lmap point $bucket($key) {lindex $point 1}]
      lappend sites [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }

  # Cover the cells that the grid leaves far away, such as those in the
  # channels between macros: the farthest square of cells takes a cluster
  # until every square lies within the cover distance of one.
  set square [expr {round(5 * $dbu)}]
  array unset cells_in
  foreach inst [$block getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set key [expr {$x / $square}],[expr {$y / $square}]
    if {![info exists cells_in($key)]} { set cells_in($key) {0 0 0} }
    lassign $cells_in($key) count sum_x sum_y
    set cells_in($key) [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
  }
  proc nearest_site {x y} {
    set best {}
    foreach site $::sites {
      set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
      if {$best eq {} || $distance < $best} { set best $distance }
    }
    return $best
  }
  array unset reach
  foreach key [array names cells_in] {
    lassign $cells_in($key) count sum_x sum_y
    set centre($key) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set reach($key) [nearest_site {*}$centre($key)]
  }
  set covered_sites 0
  while 1 {
    set farthest {}
    foreach key [lsort [array names reach]] {
      if {$farthest eq {} || $reach($key) > $reach($farthest)} { set farthest $key }
    }
    if {$reach($farthest) <= $cover - $square} break
    lappend sites $centre($farthest)
    incr covered_sites
    lassign $centre($farthest) sx sy
    foreach key [array names reach] {
      lassign $centre($key) x y
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $reach($key)} { set reach($key) $distance }
    }
  }

  set index 0
  foreach site $sites {
    lassign $site x y
    set cluster [format spare_c%03d $index]
    incr index
    set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_R] ${cluster}_tielo]
    set tie_net [odb::dbNet_create $block ${cluster}_tie0]
    [$tie findITerm L] connect $tie_net
    set members [list $tie]
    foreach kind $kinds {
      lassign $kind label master count
      for {set copy 1} {$copy <= $count} {incr copy} {
        set inst [odb::dbInst_create $block [find_master $master] ${cluster}_${label}_$copy]
        foreach iterm [$inst getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm connect $tie_net
          }
        }
        lappend members $inst
      }
    }
    set offset 0
    foreach inst $members {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      incr offset [[$inst getMaster] getWidth]
      lappend spares $inst
    }
  }
  puts "ECO spares: [llength $sites] clusters ($grid_sites on the grid, $covered_sites for cover), [llength $spares] cells"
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

# New clusters for cover
# A cluster goes at the farthest cell of each kind beyond the cover distance,
# unless one placed in the same round lies within it. Placement may move its
# cells, so the cover is measured again after each round.
proc add_cluster {cluster x y kinds} {
  set tie [odb::dbInst_create $::block [find_master TIELOx1_ASAP7_75t_R] ${cluster}_tielo]
  set tie_net [odb::dbNet_create $::block ${cluster}_tie0]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach kind $kinds {
    lassign $kind label master count
    for {set copy 1} {$copy <= $count} {incr copy} {
      set inst [odb::dbInst_create $::block [find_master $master] ${cluster}_${label}_$copy]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  set width 0
  foreach inst $members { incr width [[$inst getMaster] getWidth] }
  set offset [expr {$x - $width / 2}]
  foreach inst $members {
    $inst setLocation $offset [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  return $members
}

if {$spare_plan ne ""} {
  set next_cluster 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_c(\d+)_} [$inst getName] -> number]} {
      set next_cluster [expr {max($next_cluster, [scan $number %d] + 1)}]
    }
  }
  for {set round 1} {1} {incr round} {
    set cover_after [spare_cover $used_spares]
    set beyond {}
    dict for {kind entry} $cover_after {
      if {[lindex $entry 0] > $cover_limit} { lappend beyond [concat $kind $entry] }
    }
    if {![llength $beyond]} break
    if {$round > 4} { error "spare cover beyond [cover_microns $cover_limit] um after 4 rounds: $beyond" }
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && ![is_fill $inst]} { $inst setPlacementStatus LOCKED }
    }
    set sites {}
    foreach entry [lsort -integer -decreasing -index 1 $beyond] {
      lassign $entry kind distance cell
      lassign $cell name x y
      set taken 0
      foreach site $sites {
        if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) <= $cover_limit} { set taken 1 }
      }
      if {$taken} continue
      lappend sites [list $x $y]
      set cluster [format spare_c%03d $next_cluster]
      incr next_cluster
      lappend spares {*}[add_cluster $cluster [expr {$x / 2}] [expr {$y / 2}] $plan_kinds]
      puts "ECO cover: $cluster at $name for $kind, [cover_microns $distance] um from the nearest free one"
    }
    detailed_placement
  }
  dict for {kind entry} $cover_after {
    puts "ECO cover after: $kind [cover_microns [lindex $entry 0]] um, [lindex $entry 1 0] to [lindex $entry 2]"
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![is_fill $inst]} { $inst setPlacementStatus PLACED }
}
foreach inst $spares {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# REPAIR
# Release 1.1 was repaired on global-route parasitics, where only paths that
# the change reached can fail; start cells kept their size and place. Later
# changes are routed first and measured on extracted parasitics, below.
set repair_mode $::env(ECO_REPAIR)
set cells_before_repair [llength [$block getInsts]]
if {$repair_mode eq "global-route"} {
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
} elseif {$repair_mode ne "failing"} {
  error "unknown repair mode $repair_mode"
}
set repair_cells [expr {[llength [$block getInsts]] - $cells_before_repair}]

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

# TIMING AFTER ROUTING
# Without repair, a path that fails on the extracted wires stops the stage.
# Its fix goes into the change's fixes.txt, taken from these reports or
# from sign-off's paths. Extraction comes after the database is written,
# since it drops the router's patches.
if {$repair_mode eq "failing"} {
  proc scene_named {name} {
    foreach scene [sta::scenes] {
      if {[$scene name] eq $name} { return $scene }
    }
    error "no scene $name"
  }
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set failing {}
  foreach {scene side name} {slow max setup fast min hold} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene [scene_named $scene] $side]]
    report_checks -path_delay $side -scenes $scene -group_path_count 10 -digits 1 > $report_dir/${name}_$scene.rpt
    puts [format "ECO timing: worst %s slack at %s %.1f ps" $name $scene $worst]
    if {$worst < 0} { lappend failing "$name at $scene ($worst ps)" }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
  if {[file size $report_dir/limits.rpt] > 0} {
    lappend failing "electrical limits"
  }
  if {[llength $failing]} {
    file delete $::env(ECO_OUT)
    error "ECO: [join $failing {, }] fails after routing; see $report_dir"
  }
}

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
puts $channel "repair_cells $repair_cells"
puts $channel "spare_cells [llength $spares]"
if {$spare_plan ne ""} {
  dict for {kind entry} $cover_after {
    set before [expr {[dict exists $cover_before $kind] ? [cover_microns [lindex [dict get $cover_before $kind] 0]] : "none"}]
    puts $channel "spare_cover $kind $before [cover_microns [lindex $entry 0]]"
  }
}
puts $channel "run_time_s [expr {[clock seconds] - $started}]"
close $channel
timing_summary $report_dir/eco_summary.txt
