source flow/settings.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir

# READ
read_db $::env(ECO_BASE)
set block [ord::get_db_block]

proc find_object {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} { error "no [string tolower $kind] $name in the layout" }
  return $object
}

proc find_pin {name pin} {
  set iterm [[find_object Inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $name" }
  return $iterm
}

# Spare cells are dont_touch, which also bars new connections, so each
# named cell is freed for its edits and set again afterwards.
proc edit_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# START STATE
proc net_record {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_record $net]
}

# EDITS
# A connect takes a spare pin off its cluster's tie, or gives an open
# output a net; a move names the net that the pin leaves.
set made 0
set broken 0
set used {}
set renamed {}
set channel [open $::env(ECO_EDITS)]
while {[gets $channel line] >= 0} {
  set words [regexp -inline -all {\S+} [lindex [split $line "#"] 0]]
  switch [lindex $words 0] {
    {} {}
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} { error "net $name already exists" }
      odb::dbNet_create $block $name
    }
    connect {
      lassign $words - name pin net
      set iterm [find_pin $name $pin]
      set old [net_name $iterm]
      if {$old ne "" && ![regexp {^spare_c\d+_tie0$} $old]} { error "$name/$pin is on $old, not on a spare tie or open" }
      if {$old ne ""} { incr broken }
      edit_pin $iterm [find_object Net $net]
      incr made
      dict set used $name 1
    }
    move {
      lassign $words - name pin from to
      set iterm [find_pin $name $pin]
      if {[net_name $iterm] ne $from} { error "$name/$pin is on [net_name $iterm], not on $from" }
      edit_pin $iterm [find_object Net $to]
      incr broken
      incr made
    }
    rename {
      lassign $words - name new_name
      if {[$block findInst $new_name] ne "NULL"} { error "a cell named $new_name exists already" }
      [find_object Inst $name] rename $new_name
      dict set renamed $new_name $name
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $channel

# CHECKS
# Each new or changed net has one driver and a load, and no cell has come,
# gone, changed its cell or moved.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_record $net]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
  }
  set drivers [expr {$drivers + [llength [$net getBTerms]]}]
  if {$drivers != 1 || $loads < 1} { error "net $name has $drivers drivers and $loads loads after the edits" }
  lappend changed $name
}

set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $renamed $name]} { set name [dict get $renamed $name] }
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} { incr resized }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} { incr removed }
}
if {$added || $removed || $resized || $moved} {
  error "the edits added $added, removed $removed, resized $resized and moved $moved cells; a metal-only change keeps every cell"
}

# WIRES OF CHANGED NETS
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

write_def $eco_dir/rewired.def
set channel [open $eco_dir/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

set spares 0
foreach name [dict keys $used] {
  if {[dict exists $renamed $name]} { set name [dict get $renamed $name] }
  if {[string match spare_* $name]} { incr spares }
}
set channel [open $report_dir/rewire.txt w]
puts $channel "cells_added $added"
puts $channel "cells_removed $removed"
puts $channel "cells_resized $resized"
puts $channel "cells_moved $moved"
puts $channel "spares_used $spares"
puts $channel "cells_renamed [dict size $renamed]"
puts $channel "other_cells_rewired [expr {[dict size $used] - $spares}]"
puts $channel "connections_made $made"
puts $channel "connections_broken $broken"
puts $channel "nets_rerouted [llength $changed]"
close $channel
puts "ECO rewire: [dict size $used] cells given new pins, $made connections made, $broken broken, [llength $changed] nets to route"
