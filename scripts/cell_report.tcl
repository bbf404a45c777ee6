source flow/settings.tcl

set def_file [expr {[info exists ::env(CELL_DEF)] ? $::env(CELL_DEF) : $def(final)}]
if {![file exists $def_file]} {
  puts "CELL REPORT FAIL: no layout $def_file"
  exit 1
}
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc square_microns {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# CELLS BY THRESHOLD
# Fill, decap and tap cells carry no logic, so they count for area only.
set flavours {LVT RVT SLVT other}
foreach flavour $flavours {
  set count($flavour) 0
  set area($flavour) 0.0
}
set cells 0
set cell_area 0.0
set physical 0
set physical_area 0.0
set tap_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [square_microns $master]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    set physical_area [expr {$physical_area + $size}]
    if {[$master getType] eq "CORE_WELLTAP"} { set tap_area [expr {$tap_area + $size}] }
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { set flavour SLVT }
    {_ASAP7_75t_L$}  { set flavour LVT }
    {_ASAP7_75t_R$}  { set flavour RVT }
    default          { set flavour other }
  }
  incr count($flavour)
  set area($flavour) [expr {$area($flavour) + $size}]
  incr cells
  set cell_area [expr {$cell_area + $size}]
}

set faults {}
if {!$cells} {
  puts "CELL REPORT FAIL: no standard cells in $def_file"
  exit 1
}
puts [format "%-6s %8s %7s %12s %7s" flavour cells share "area um2" share]
foreach flavour $flavours {
  if {$flavour eq "other" && !$count(other)} continue
  puts [format "%-6s %8d %6.1f%% %12.1f %6.1f%%" $flavour $count($flavour) \
    [expr {100.0 * $count($flavour) / $cells}] $area($flavour) [expr {100.0 * $area($flavour) / $cell_area}]]
}
puts [format "%-6s %8d %7s %12.1f" all $cells "" $cell_area]
puts [format "Left out: %d fill, decap and tap cells of %.1f um2" $physical $physical_area]

# SLVT SHARE
set slvt_share [expr {double($count(SLVT)) / $cells}]
puts [format "slvt_share %.1f%% of cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
if {$slvt_share > $slvt_share_max} {
  lappend faults [format "SLVT cells are %.1f%% of the cells, over %.0f%%" \
    [expr {100 * $slvt_share}] [expr {100 * $slvt_share_max}]]
}

# UTILIZATION
# Taps count as cells here, and fill and decap do not.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {$cell_area + $tap_area + $macro_area}]
puts [format "utilization %.1f%% of a %.1f um2 core: cells %.1f, taps %.1f and %d macros %.1f um2" \
  [expr {100 * $used / $core_area}] $core_area $cell_area $tap_area $macros $macro_area]

# VERDICT
if {[llength $faults]} {
  foreach text $faults { puts "FAULT: $text" }
  puts "CELL REPORT FAIL"
  exit 1
}
puts "CELL REPORT PASS"
