source flow/settings.tcl

set def_file [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : $def(final)}]
set out_dir [expr {[info exists ::env(SPARE_OUT)] ? $::env(SPARE_OUT) : "$build_dir/checks/spare"}]
set kinds {INV BUF NAND2 NOR2 AOI22 OAI22 XOR2 AO22 SDFH ICG TIEHI TIELO}
set tie_kinds {TIEHI TIELO}

proc give_up {text} {
  puts "SPARE REPORT FAIL: $text"
  exit 1
}

foreach file [concat $def_file $tech_lef $cell_lefs] {
  if {![file exists $file]} { give_up "no file $file" }
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]

# Spares that a change has taken into use, from its edit list
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  if {![file exists $::env(SPARE_USED)]} { give_up "no file $::env(SPARE_USED)" }
  set channel [open $::env(SPARE_USED)]
  foreach name [regexp -inline -all {\S+} [read $channel]] { dict set used $name 1 }
  close $channel
}
set dbu [$block getDbUnitsPerMicron]
set start [clock milliseconds]

# CELLS
# Centres are kept doubled, in DBU, so that they stay whole numbers.
set cell_area 0.0
set cells {}
set spares {}
set used_spares {}
set faults {}
set notes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set name [$inst getName]
  set spare [string match spare_* $name]
  if {![$inst isPlaced]} {
    if {$spare} { lappend faults "$name is not placed" }
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  if {[dict exists $used $name]} {
    lappend used_spares $inst
  } elseif {$spare} {
    lappend spares $inst $area $x $y
  } else {
    lappend cells $x $y $name
  }
}
if {![llength $spares]} {
  puts "FAULT: no spare cells (spare_*) in $def_file"
  puts "SPARE REPORT FAIL"
  exit 1
}

# USED SPARES
# Each must exist and have a pin off the spare tie nets; they are left out
# of the checks and distances below, which judge the free spares.
foreach name [dict keys $used] {
  if {[$block findInst $name] eq "NULL"} { lappend faults "used spare $name is not in the layout" }
}
set used_count {}
foreach inst $used_spares {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+?)xp?[0-9]+[a-z]*_ASAP7_75t_(?:R|L|SL)$} $master -> kind]} { set kind $master }
  dict incr used_count $kind
  set wired 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
        && ![string match spare_*_tie0 [$net getName]]} { set wired 1 }
  }
  if {!$wired} { lappend faults "[$inst getName] is listed as used but has every pin tied or open" }
}

# KINDS
# A kind is the master without its drive and threshold suffix.
set clusters {}
set kind_count {}
set kind_area {}
set cluster_kinds {}
foreach {inst area x y} $spares {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+?)xp?[0-9]+[a-z]*_ASAP7_75t_(?:R|L|SL)$} $master -> kind]} { set kind $master }
  set kind_of($name) $kind
  dict set kind_masters $kind $master 1
  dict incr kind_count $kind
  dict set kind_area $kind [expr {([dict exists $kind_area $kind] ? [dict get $kind_area $kind] : 0.0) + $area}]
  dict lappend kind_centres $kind $x $y $name
  if {![string match *_ASAP7_75t_R $master]} { lappend notes "$name is a $master, not an RVT cell" }
  set cluster [lindex [split $name _] 1]
  dict incr clusters $cluster
  dict incr cluster_kinds $cluster,$kind
}
foreach kind $kinds {
  if {![dict exists $kind_count $kind]} { lappend faults "no placed spare of kind $kind" }
}
set cluster_sizes [lsort -integer -unique [dict values $clusters]]

# PINS
# A net is looked at once: its drivers, its ports and whatever it reaches
# beyond the spares.
proc net_facts {net} {
  global known_nets
  set name [$net getName]
  if {[info exists known_nets($name)]} { return $known_nets($name) }
  set drivers {}
  set pins 0
  set strangers {}
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set scan 0
  foreach iterm [$net getITerms] {
    incr pins
    set inst [$iterm getInst]
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] in {OUTPUT INOUT}} { lappend drivers [list "[$inst getName]/[$mterm getName]" [$inst getName]] }
    if {[string match spare_* [$inst getName]]} continue
    lappend strangers "[$inst getName]/[$mterm getName]"
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "GCLK"} { set clock 1 }
    if {[$mterm getName] in {SI SE}} { set scan 1 }
  }
  foreach bterm [$net getBTerms] {
    incr pins
    lappend strangers "port [$bterm getName]"
    if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers [list "port [$bterm getName]" ""] }
    if {[$bterm getName] eq $::pins(clock)} { set clock 1 }
    if {[string match scan_* [$bterm getName]]} { set scan 1 }
  }
  set known_nets($name) [dict create drivers $drivers pins $pins strangers $strangers clock $clock scan $scan]
  return $known_nets($name)
}

# Faults of a net are given once, with the first of its spare pins.
set net_faults {}
proc net_fault {pin text} {
  global net_faults
  dict lappend net_faults $text $pin
}

set inputs 0
set tied 0
set outputs 0
set open 0
set shared 0
foreach {inst area x y} $spares {
  set name [$inst getName]
  set tie [expr {$kind_of($name) in $tie_kinds}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[$mterm getName]"
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set facts [net_facts $net]
      set strangers [dict get $facts strangers]
      if {[dict get $facts clock] || [llength $strangers]} {
        incr shared
        set what [expr {[dict get $facts clock] ? "clock net" : [dict get $facts scan] ? "scan net" : "net"}]
        set text "on the $what [$net getName]"
        if {[llength $strangers]} { append text ", which reaches [lindex $strangers 0]" }
        if {[llength $strangers] > 1} { append text " and [expr {[llength $strangers] - 1}] more" }
        net_fault $pin $text
      }
    }

    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
      if {$net eq "NULL"} {
        lappend faults "$pin is left floating: it has no net"
        continue
      }
      set drivers [dict get $facts drivers]
      if {![llength $drivers]} {
        net_fault $pin "left floating: net [$net getName] has no driver"
        continue
      }
      lassign [lindex $drivers 0] -> driver_inst
      if {[llength $drivers] > 1 || ![info exists kind_of($driver_inst)] || $kind_of($driver_inst) ni $tie_kinds} {
        net_fault $pin "driven by [join [lmap driver $drivers { lindex $driver 0 }] {, }], not by a spare tie cell alone"
        continue
      }
      incr tied
      continue
    }

    # Tie outputs that hold spare inputs are the tie nets' drivers.
    if {$tie && $net ne "NULL" && [dict get $facts pins] > 1} {
      if {$kind_of($name) eq "TIEHI"} { lappend notes "$pin is not open: it holds [expr {[dict get $facts pins] - 1}] pins" }
      continue
    }
    incr outputs
    if {$net eq "NULL" || [dict get $facts pins] == 1} {
      incr open
    } else {
      lappend faults "$pin drives [expr {[dict get $facts pins] - 1}] pins on net [$net getName]"
    }
  }
}
dict for {text spare_pins} $net_faults {
  if {[llength $spare_pins] > 1} {
    lappend faults "[lindex $spare_pins 0] and [expr {[llength $spare_pins] - 1}] more spare pins are $text"
  } else {
    lappend faults "[lindex $spare_pins 0] is $text"
  }
}

# CLUSTERS
set cluster_list [lsort -dictionary [dict keys $clusters]]
foreach cluster $cluster_list {
  set missing {}
  foreach kind $kinds {
    if {![dict exists $cluster_kinds $cluster,$kind]} { lappend missing $kind }
  }
  if {[llength $missing]} { lappend notes "cluster $cluster has no [join $missing {, }]" }
}

# DISTANCE
# Spares of one kind are hashed into square buckets of about one spare
# each, and a cell searches rings of buckets outwards until no bucket left
# can hold a nearer spare. Cells go in row order, and a cell that lies
# within the worst distance so far of the last spare found cannot be the
# farthest, so it is skipped without a search.
proc farthest_cell {cells centres size} {
  foreach {x y name} $centres {
    set column [expr {$x / $size}]
    set row [expr {$y / $size}]
    lappend grid($column,$row) $x $y $name
  }
  set columns [lmap key [array names grid] { lindex [split $key ,] 0 }]
  set rows [lmap key [array names grid] { lindex [split $key ,] 1 }]
  set column_low [tcl::mathfunc::min {*}$columns]
  set column_high [tcl::mathfunc::max {*}$columns]
  set row_low [tcl::mathfunc::min {*}$rows]
  set row_high [tcl::mathfunc::max {*}$rows]
  set worst -1
  set worst_cell ""
  set worst_spare ""
  set last_x 0
  set last_y 0
  foreach {x y name} $cells {
    if {$worst >= 0 && abs($last_x - $x) + abs($last_y - $y) <= $worst} continue
    set column [expr {$x / $size}]
    set row [expr {$y / $size}]
    set best -1
    set nearest ""
    for {set ring 0} {1} {incr ring} {
      set left [expr {$column - $ring}]
      set right [expr {$column + $ring}]
      set bottom [expr {$row - $ring}]
      set top [expr {$row + $ring}]
      for {set i [expr {max($left, $column_low)}]} {$i <= min($right, $column_high)} {incr i} {
        for {set j [expr {max($bottom, $row_low)}]} {$j <= min($top, $row_high)} {incr j} {
          if {$i != $left && $i != $right && $j != $bottom && $j != $top} {
            set j [expr {$top - 1}]
            continue
          }
          if {![info exists grid($i,$j)]} continue
          foreach {spare_x spare_y spare} $grid($i,$j) {
            set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
            if {$best < 0 || $distance < $best} {
              set best $distance
              set nearest $spare
              set last_x $spare_x
              set last_y $spare_y
            }
          }
        }
      }
      if {$left <= $column_low && $right >= $column_high && $bottom <= $row_low && $top >= $row_high} break
      set reach [expr {min($x - $left * $size, ($right + 1) * $size - $x, $y - $bottom * $size, ($top + 1) * $size - $y)}]
      if {$best >= 0 && $best <= $reach} break
    }
    if {$best > $worst} {
      set worst $best
      set worst_cell $name
      set worst_spare $nearest
    }
  }
  return [list $worst $worst_cell $worst_spare]
}

set core [$block getCoreArea]
set search_start [clock milliseconds]
set cells [lsort -stride 3 -integer -index 1 [lsort -stride 3 -integer -index 0 $cells]]
foreach kind [dict keys $kind_centres] {
  set centres [dict get $kind_centres $kind]
  set count [expr {[llength $centres] / 3}]
  set size [expr {max(2 * $dbu, int(2 * sqrt(double([$core dx]) * [$core dy] / $count)))}]
  set farthest($kind) [farthest_cell $cells $centres $size]
}
set search_time [expr {([clock milliseconds] - $search_start) / 1000.0}]

# REPORT
set lines {}
lappend lines "Spare cells of $design in [file tail $def_file]"
lappend lines ""
lappend lines [format "%-6s %-22s %6s %5s %10s %12s  %-s" Kind Masters Free Used "Area um2" "Farthest um" "Farthest cell, nearest free spare"]
set spare_area 0.0
set spare_count 0
foreach kind [concat $kinds [lsort [dict keys $kind_count]]] {
  if {![dict exists $kind_count $kind] || [info exists shown($kind)]} continue
  set shown($kind) 1
  set area [dict get $kind_area $kind]
  set spare_area [expr {$spare_area + $area}]
  incr spare_count [dict get $kind_count $kind]
  lassign $farthest($kind) distance cell spare
  set in_use [expr {[dict exists $used_count $kind] ? [dict get $used_count $kind] : 0}]
  lappend lines [format "%-6s %-22s %6d %5d %10.3f %12.2f  %s, %s" $kind [join [dict keys [dict get $kind_masters $kind]] ,] \
    [dict get $kind_count $kind] $in_use $area [expr {$distance / 2.0 / $dbu}] $cell $spare]
}
lappend lines [format "%-6s %-22s %6d %5d %10.3f" all "" $spare_count [llength $used_spares] $spare_area]
lappend lines ""
lappend lines [format "Free spare area %.3f um2 is %.3f%% of the standard-cell area of %.1f um2." \
  $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
lappend lines "The standard-cell area counts every placed cell but macros and fill, decap and tap cells, spares included."
lappend lines "Area is that of the free spares. Used spares are those that the change lists name, and count as logic."
lappend lines "Clusters: [llength $cluster_list], from the names spare_<cluster>_*, of [join $cluster_sizes { or }] cells."
lappend lines "Farthest is the Manhattan distance between cell centres from a placed standard cell (no spare, fill, decap,"
lappend lines "tap or macro) to the nearest spare of the kind. [expr {[llength $cells] / 3}] cells were searched in $search_time s."
lappend lines ""
lappend lines "Tied inputs: $tied of $inputs spare input pins are on a net driven only by a spare TIELO or TIEHI."
lappend lines "Open outputs: $open of $outputs spare output pins, tie outputs that hold spare inputs aside."
lappend lines "Spare pins on a clock net, or on a net that reaches a non-spare cell or a port: $shared."

file mkdir $out_dir
set channel [open $out_dir/spare_report.txt w]
foreach line $lines {
  puts $line
  puts $channel $line
}
foreach text $notes { puts "note: $text" }

# VERDICT
set verdict [expr {[llength $faults] ? "SPARE REPORT FAIL" : "SPARE REPORT PASS"}]
puts $channel ""
puts $channel "[llength $faults] faults, $verdict"
close $channel
puts "Report took [expr {([clock milliseconds] - $start) / 1000.0}] s after reading the layout, written to $out_dir/spare_report.txt"
foreach text $faults { puts "FAULT: $text" }
puts $verdict
exit [expr {[llength $faults] ? 1 : 0}]
