set block [ord::get_db_block]

proc pin_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc drop_tie_net {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} { error "[$net getName] is driven by [$inst getName]" }
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
}
set flop_count [llength $flops]
set chain_count $place(scan_chains)
if {$flop_count < $chain_count} { error "only $flop_count scan flops" }

# Free every SI from the temporary tie
foreach flop $flops { [[lindex $flop 2] findITerm SI] disconnect }
drop_tie_net [$block findNet scan_tie_low]

# CHAINS BY SECTOR
# The scan pins sit together mid-south, so the die is cut into sectors of
# equal flop count around them, east to west. Chain ports are handed out in
# the same order by their place on the edge.
set origin_x 0.0
set origin_y 0.0
set port_x {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [pin_centre "scan_in\[$chain\]"] in_x in_y
  lassign [pin_centre "scan_out\[$chain\]"] out_x out_y
  set origin_x [expr {$origin_x + ($in_x + $out_x) / (2.0 * $chain_count)}]
  set origin_y [expr {$origin_y + ($in_y + $out_y) / (2.0 * $chain_count)}]
  lappend port_x $chain [expr {$in_x + $out_x}]
}
set port_order [lsort -real -decreasing -stride 2 -index 1 $port_x]

set by_angle [lsort -real -index 3 [lmap flop $flops {
  lassign $flop x y inst
  list $x $y $inst [expr {atan2($y - $origin_y, $x - $origin_x)}]
}]]

set lengths {}
for {set sector 0} {$sector < $chain_count} {incr sector} {
  set chain [lindex $port_order [expr {2 * $sector}]]
  set first [expr {$sector * $flop_count / $chain_count}]
  set last [expr {($sector + 1) * $flop_count / $chain_count - 1}]
  set left [lrange $by_angle $first $last]

  # Nearest neighbour from the chain's scan input
  lassign [pin_centre "scan_in\[$chain\]"] at_x at_y
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $left {
      set distance [expr {abs([lindex $flop 0] - $at_x) + abs([lindex $flop 1] - $at_y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] at_x at_y inst
    set left [lreplace $left $best $best]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$length"]
      $output connect $net
    }
    incr length
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  drop_tie_net $tied
  $port connect $net
  lappend lengths $length
}
puts "Stitched $flop_count scan flops into $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
