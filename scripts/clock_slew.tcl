source flow/settings.tcl
set corner $::env(SLEW_CORNER)
set mode $::env(SLEW_MODE)
set limit $::env(SLEW_LIMIT)

proc give_up {reason} {
  puts "FAULT: $reason"
  puts "CLOCK SLEW FAIL"
  exit 1
}

# READ
switch $corner {
  SS      { set libs $slow_libs }
  TT      { set libs [string map {_SS_ _TT_} $slow_libs] }
  FF      { set libs $fast_libs }
  default { give_up "unknown corner $corner" }
}
foreach file [concat $libs $::env(SLEW_DEF) $::env(SLEW_SPEF) constraints/ecs_$mode.sdc] {
  if {![file exists $file]} { give_up "no file $file" }
}
foreach lib $libs { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/ecs_$mode.sdc

# TREE PINS
# Every pin on the nets of the tree, from the clock port through buffers,
# inverters and clock gates down to the flop and SRAM clock pins
set block [ord::get_db_block]
set root [$block findNet $pins(clock)]
if {$root eq "NULL"} { give_up "no clock net $pins(clock)" }
set queue [list $root]
set seen {}
set slews {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set name [$net getName]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { give_up "no slew at [get_full_name $pin]" }
    lappend slews [list $slew [get_full_name $pin]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}
set registers [llength [all_registers -clock_pins]]
if {[llength $slews] < $registers} { give_up "[llength $slews] tree pins for $registers register clock pins" }

# REPORT
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $limit} { incr over } else break
}
set channel [open $::env(SLEW_OUT) w]
foreach entry $slews {
  puts $channel [format "%.1f\t%s" {*}$entry]
}
close $channel
lassign [lindex $slews 0] worst worst_pin
puts [format "CLOCK SLEW %s %s: %d pins, worst %.1f ps at %s, %d over %.1f ps" $mode $corner [llength $slews] \
  $worst $worst_pin $over $limit]
if {$over} {
  puts "FAULT: $over clock tree pins over $limit ps in mode $mode at $corner"
  puts "CLOCK SLEW FAIL"
  exit 1
}
puts "CLOCK SLEW PASS"
