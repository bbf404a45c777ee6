source flow/settings.tcl
source flow/clock_procs.tcl
set_thread_count $thread_count
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports

# READ
# The scratch layout is read from DEF, since the router stops on a database
# whose nets were made special in place.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $eco_dir/rewired.def
set block [ord::get_db_block]

set changed {}
foreach name [split [string trim [read_file $eco_dir/changed_nets.txt]] \n] {
  if {[$block findNet $name] eq "NULL"} { error "no net $name in the rewired layout" }
  dict set changed $name 1
}

# HELD NETS
# Every other routed net becomes special, with each wire segment, patch and
# via as a fixed special shape, so the router treats them as obstructions
# and changes none of them.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net FIXED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO hold: $held nets held as fixed shapes, [dict size $changed] nets to route"

# ROUTE
set_routing_layers -signal $eco(signal_layers) -clock $eco(signal_layers)
global_route -congestion_report_file $report_dir/congestion.rpt

# A call that leaves markers is followed by another, which goes on from its
# wires; the few tracks beside a busy spare cluster can take more than one.
for {set call 1} {$call <= 3} {incr call} {
  detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $eco(bottom_layer) \
    -top_routing_layer $eco(top_layer) -verbose 1
  set violations [regexp -all -line {^\s*violation type} [read_file $report_dir/route_drc.rpt]]
  puts "ECO route: call $call leaves $violations router markers"
  if {!$violations} break
}
if {$violations} { error "$violations router markers left on the changed nets; see $report_dir/route_drc.rpt" }
write_def $eco_dir/routed.def
