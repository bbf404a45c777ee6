source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $db(floorplan)

set db_handle [ord::get_db]
set block [ord::get_db_block]

proc find_master {name} {
  set master [$::db_handle findMaster $name]
  if {$master eq "NULL" || $master eq ""} { error "no cell $name in the libraries" }
  return $master
}

# TEMPORARY SCAN INPUT
# Every SI hangs on one tie-low net until the chains are stitched after
# global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no net scan_en" }
set tie [odb::dbInst_create $block [find_master TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# SWAP
# DFFHQNx<n> becomes SDFHx<n> of the same threshold, under the same name and
# on the same nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set iterm [$inst findITerm $pin]
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [find_master SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} { error "flops without a scan twin: [lrange $left 0 9]" }
puts "Swapped $swapped flops for scan flops"

write_db $db(scan)
