source flow/settings.tcl
set faults {}
proc fault {text} { lappend ::faults $text }

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PLACED_DEF)
if {[info exists ::env(CHECK_CASE)]} { read_def -incremental $::env(CHECK_CASE) }

set db_handle [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set tolerance 0.01

# FROZEN OUTLINE
if {abs($core_urx - $core_llx - $floorplan(core_width)) > $tolerance
    || abs($core_ury - $core_lly - $floorplan(core_height)) > $tolerance} {
  fault [format "core %.2f x %.2f um differs from the frozen %.2f x %.2f um" [expr {$core_urx - $core_llx}] \
    [expr {$core_ury - $core_lly}] $floorplan(core_width) $floorplan(core_height)]
}
set die_width [expr {[microns [$die xMax]] - [microns [$die xMin]]}]
set die_height [expr {[microns [$die yMax]] - [microns [$die yMin]]}]
if {abs($die_width - $floorplan(core_width) - 2 * $floorplan(core_margin)) > $tolerance
    || abs($die_height - $floorplan(core_height) - 2 * $floorplan(core_margin)) > $tolerance} {
  fault [format "die %.2f x %.2f um does not leave the core margin of %.2f um" $die_width $die_height $floorplan(core_margin)]
}

# UTILIZATION AT THE FLOORPLAN
# Standard cells as synthesized, taps left out, plus macros over the core.
set channel [open $::env(FLOORPLAN_DEF)]
set in_components 0
set used 0.0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} continue
  if {[string match TAPCELL* $master_name]} continue
  set master [$db_handle findMaster $master_name]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $channel
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {$used / $core_area}]
if {abs($utilization - $floorplan(utilization)) > 0.02} {
  fault [format "utilization at the floorplan is %.3f, target %.2f" $utilization $floorplan(utilization)]
}
set aspect [expr {($core_urx - $core_llx) / ($core_ury - $core_lly)}]
if {$aspect < $floorplan(aspect_min) - $tolerance || $aspect > $floorplan(aspect_max) + $tolerance} {
  fault [format "core aspect %.3f is outside %.1f to %.1f" $aspect $floorplan(aspect_min) $floorplan(aspect_max)]
}

# MACROS
set banks {}
set buckets {}
set demands {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  set entry [list $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] \
                 [microns [$box xMax]] [microns [$box yMax]]]
  if {[$master getName] eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $entry
  } elseif {[string match *u_shaper* $name]} {
    lappend buckets $entry
  } elseif {[string match *g_half* $name]} {
    lappend demands $entry
  } else {
    fault "macro $name has no place in the floorplan"
  }
}
if {[dict size $banks] != 16 || [llength $buckets] != 2 || [llength $demands] != 2} {
  fault "expected 16 banks, 2 bucket and 2 demand macros"
}

for {set index 0} {$index < 16} {incr index} {
  if {![dict exists $banks $index]} continue
  lassign [dict get $banks $index] name orient x0 y0 x1 y1
  if {$index < 8 && abs($y1 - $core_ury) > $tolerance} { fault "bank $index is not flush with the north edge" }
  if {$index >= 8 && abs($y0 - $core_lly) > $tolerance} { fault "bank $index is not flush with the south edge" }
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  if {$orient ne $wanted} { fault "bank $index is $orient, not $wanted" }
  if {$index % 2 && [dict exists $banks [expr {$index - 1}]]} {
    set left_edge [lindex [dict get $banks [expr {$index - 1}]] 4]
    if {abs($x0 - $left_edge - $floorplan(bank_channel)) > $tolerance} {
      fault [format "channel of banks %d and %d is %.3f um" [expr {$index - 1}] $index [expr {$x0 - $left_edge}]]
    }
  }
  if {$index % 8 && [dict exists $banks [expr {$index - 1}]] && $x0 <= [lindex [dict get $banks [expr {$index - 1}]] 2]} {
    fault "bank $index is not east of bank [expr {$index - 1}]"
  }
}
if {[dict exists $banks 11] && [dict exists $banks 12]} {
  set gap_west [lindex [dict get $banks 11] 4]
  set gap_east [lindex [dict get $banks 12] 2]
  if {$gap_east - $gap_west < $floorplan(centre_gap) - $tolerance || $gap_west > $centre_x || $gap_east < $centre_x} {
    fault [format "south row leaves %.2f to %.2f um free, not %.0f um at the middle" $gap_west $gap_east $floorplan(centre_gap)]
  }
}
foreach entry $buckets {
  lassign $entry name orient x0 y0 x1 y1
  if {$x1 > $centre_x} { fault "bucket macro $name is not left of the centre" }
  if {$orient ne $floorplan(bucket_orient)} { fault "bucket macro $name is $orient" }
}
foreach entry $demands {
  lassign $entry name orient x0 y0 x1 y1
  if {$x0 < $centre_x} { fault "demand macro $name is not right of the centre" }
  if {$orient ne $floorplan(demand_orient)} { fault "demand macro $name is $orient" }
}

# KEEP-OUTS
set halo [expr {$floorplan(halo) - $tolerance}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach entry [concat [dict values $banks] $buckets $demands] {
    lassign $entry name orient mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo && $mx0 - $halo < $x1 && $y0 < $my1 + $halo && $my0 - $halo < $y1} {
      incr intruders
      if {$intruders <= 5} { fault "[$inst getName] lies within the keep-out of $name" }
    }
  }
}

# PINS
proc box_side {box} {
  set sides {}
  if {[$box xMin] <= [$::die xMin]} { lappend sides west }
  if {[$box xMax] >= [$::die xMax]} { lappend sides east }
  if {[$box yMin] <= [$::die yMin]} { lappend sides south }
  if {[$box yMax] >= [$::die yMax]} { lappend sides north }
  return $sides
}
set band_low [expr {$core_lly + [lindex [dict get $banks 8] 5] - [lindex [dict get $banks 8] 3]}]
set band_high [expr {$core_ury - ([lindex [dict get $banks 0] 5] - [lindex [dict get $banks 0] 3])}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $pdn(pin_layer)} { fault "supply pin $name has a shape off $pdn(pin_layer)" }
      }
    }
    continue
  }
  set wanted ""
  foreach side {west east south} {
    foreach pattern $pins($side) { if {[string match $pattern $name]} { set wanted $side } }
  }
  if {[llength [$bterm getBPins]] == 0} { fault "pin $name is not placed"; continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set sides [box_side $box]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      if {$wanted eq "" || $sides ne [list $wanted]} { fault "pin $name is on the [join $sides /] edge, not $wanted" }
      if {$layer ni $pins(signal_layers)} { fault "pin $name is on $layer" }
      if {$wanted eq "south" && abs($x - $centre_x) > $floorplan(centre_gap) / 2.0} {
        fault [format "pin %s at x %.2f is outside the centre gap" $name $x]
      }
      if {$wanted in {west east} && ($y < $band_low || $y > $band_high)} {
        fault [format "pin %s at y %.2f is beside a bank row" $name $y]
      }
    }
  }
}

# ROUTING LAYERS
lassign [split $place(signal_layers) -] low high
set signal_range [lrange {M1 M2 M3 M4 M5 M6 M7 M8 M9} \
  [lsearch {M1 M2 M3 M4 M5 M6 M7 M8 M9} $low] [lsearch {M1 M2 M3 M4 M5 M6 M7 M8 M9} $high]]
if {$signal_range ne {M2 M3 M4 M5 M6 M7}} { fault "signals route on $place(signal_layers), not M2-M7" }
foreach layer $pins(signal_layers) {
  if {$layer ni {M2 M3 M4 M5 M6 M7}} { fault "pins may use $layer" }
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} { fault "the supply grid has no $layer" }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M1 M8 M9}} { fault "signal net [$net getName] has wire on M1, M8 or M9"; break }
    }
  }
}

# SCAN CHAINS
# A chain runs from scan_in[i] to scan_out[i] through SI and QN of its flops,
# over buffers and inverters that repair may have put in between.
proc chain_step {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set lengths {}
for {set chain 0} {$chain < $place(scan_chains)} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} { fault "no port scan_in\[$chain\]"; continue }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set next [chain_step $net]
    if {[llength $next] != 1} { fault "chain $chain forks or ends after $length flops"; break }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} { fault "chain $chain ends on $object" }
      break
    }
    set name [$object getName]
    if {[dict get $flops $name]} { fault "flop $name is in two chains"; break }
    dict set flops $name 1
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} { fault "chain $chain stops at $name"; break }
  }
  lappend lengths $length
}
set missing [llength [lsearch -all -exact [dict values $flops] 0]]
if {$missing} { fault "$missing scan flops are in no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fault "chains are not balanced: [lsort -integer -unique $lengths]"
}

# VERDICT
puts [format "Utilization at the floorplan %.3f, core %.2f x %.2f um, %d flops in chains of %s" \
  $utilization [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] [dict size $flops] \
  [lsort -integer -unique $lengths]]
if {[llength $faults]} {
  foreach text $faults { puts "FAULT: $text" }
  exit 1
}
puts "Floorplan and scan checks passed"
