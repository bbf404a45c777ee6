# DATABASE
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { return $iterm }
  }
  return NULL
}

proc is_tree_cell {inst} { regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName] }

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc read_file {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# CLOCK ARRIVAL
# Rising-edge arrival at a pin, early and late, in ps
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { return [list $early $late] }
  return {}
}

proc mid_arrival {pin scene} {
  lassign [rise_arrival $pin $scene] early late
  expr {($early + $late) / 2.0}
}

# BUFFERED TREE
# Nets of the tree from the root net down through buffers and inverters, not
# through clock gates. Each entry is the net and whether it is a trunk or
# branch net, one that drives tree cells alone.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set upper 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        set out [[output_iterm $inst] getNet]
        if {$out ne "NULL"} { lappend queue $out }
      } else {
        set upper 0
      }
    }
    lappend found [list $net $upper]
  }
  return $found
}

proc upper_tree_nets {root} {
  set nets {}
  foreach entry [tree_nets $root] {
    if {[lindex $entry 1]} { lappend nets [lindex $entry 0] }
  }
  return $nets
}

# Net, driver place in um and driver arrival in ps for every tree net but the
# root, which the port drives
proc tree_drivers {root scene} {
  set drivers {}
  foreach entry [tree_nets $root] {
    set net [lindex $entry 0]
    if {$net eq $root} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      lassign [iterm_centre $iterm] x y
      lappend drivers [list $net $x $y [mid_arrival [sta::db_to_sta_pin $iterm] $scene]]
    }
  }
  return $drivers
}

# Tree nets whose drivers lie within reach of a place, the nearest in
# arrival to a time first
proc tap_candidates {drivers x y time reach count} {
  set ranked {}
  foreach driver $drivers {
    lassign $driver net driver_x driver_y arrival
    if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
    lappend ranked [list [expr {abs($arrival - $time)}] $net]
  }
  lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

# CLOCK PINS BY KIND
proc sink_pins {} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lappend flops $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      set pin [sta::db_to_sta_pin $iterm]
      if {[sta::is_clock $pin]} { lappend macros $pin }
    }
  }
  list $flops $macros
}

# LATENCY REPORT
# Insertion delay at the flops and at the SRAM clock pins for each corner,
# from the midpoints of early and late arrival, with the least early and the
# largest late arrival beside them. The skew is the spread of the midpoints.
proc report_tree {file} {
  lassign [sink_pins] flops macros
  set channel [open $file w]
  puts $channel [format "%-6s %-6s %6s %8s %8s %8s %8s %8s %8s" corner pins count early min mean max late skew]
  foreach corner {slow fast} {
    set all_min Inf
    set all_max -Inf
    foreach kind {flops macros} {
      set sum 0.0
      set count 0
      lassign {Inf -Inf Inf -Inf} least most earliest latest
      foreach pin [set $kind] {
        set arrival [rise_arrival $pin $corner]
        if {![llength $arrival]} continue
        lassign $arrival early late
        set mid [expr {($early + $late) / 2.0}]
        set least [expr {min($least, $mid)}]
        set most [expr {max($most, $mid)}]
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
        set sum [expr {$sum + $mid}]
        incr count
      }
      if {!$count} continue
      set mean [expr {$sum / $count}]
      puts $channel [format "%-6s %-6s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $corner $kind $count \
        $earliest $least $mean $most $latest [expr {$most - $least}]]
      set all_min [expr {min($all_min, $least)}]
      set all_max [expr {max($all_max, $most)}]
    }
    puts $channel [format "%-6s %-6s %6s %8s %8.1f %8s %8.1f %8s %8.1f" $corner all "" "" $all_min "" $all_max "" \
      [expr {$all_max - $all_min}]]
  }
  close $channel
  report_clock_skew -digits 1 >> $file
  puts [read_file $file]
}

# TIMING SUMMARY
# Worst setup and hold slack and their TNS for each corner, added to a summary
proc timing_summary {file} {
  set channel [open $file a]
  foreach scene [sta::scenes] {
    foreach {side name} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts $channel [format "%s_wns_%s_ps %.1f" $name [$scene name] $worst]
      puts $channel [format "%s_tns_%s_ps %.1f" $name [$scene name] $total]
    }
  }
  close $channel
  puts [read_file $file]
}

# CLOCK WIRES
# Wire length of the tree by layer, trunk and branch nets apart from the nets
# at the registers
proc report_clock_wires {file root} {
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  array set length {}
  foreach entry [tree_nets $root] {
    lassign $entry net upper
    set kind [expr {$upper ? "trunk" : "leaf"}]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} continue
      set key $kind,[[$shape getTechLayer] getName]
      if {![info exists length($key)]} { set length($key) 0.0 }
      set length($key) [expr {$length($key) + [microns [$shape getLength]]}]
    }
  }
  set channel [open $file w]
  foreach key [lsort [array names length]] {
    lassign [split $key ,] kind layer
    puts $channel [format "%-6s %-4s %10.1f um" $kind $layer $length($key)]
  }
  close $channel
  puts [read_file $file]
}
