source flow/settings.tcl
set_thread_count $thread_count

# READ
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist(synth)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# MACROS BY KIND
set banks {}
set buckets {}
set demands {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  set name [$inst getName]
  set kind [$master getName]
  if {$kind eq "fakeram_256x64" && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
    lappend banks [list $index $inst]
  } elseif {$kind eq "fakeregfile_128x64" && [string match *u_shaper* $name]} {
    lappend buckets [list $name $inst]
  } elseif {$kind eq "fakeregfile_128x64" && [regexp {g_half\\?\[(\d+)\\?\]} $name -> index]} {
    lappend demands [list $index $inst]
  } else {
    error "macro $name ($kind) has no place in the floorplan"
  }
}
set banks [lsort -integer -index 0 $banks]
set buckets [lsort -dictionary -index 0 $buckets]
set demands [lsort -integer -index 0 $demands]
if {[llength $banks] != 16 || [llength $buckets] != 2 || [llength $demands] != 2} {
  error "expected 16 banks, 2 bucket and 2 demand macros, found [llength $banks], [llength $buckets], [llength $demands]"
}
puts [format "Standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# OUTLINE
set bank_master [[lindex $banks 0 1] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set pair_width [expr {2 * $bank_width + $floorplan(bank_channel)}]
set row_width [expr {4 * $pair_width + 2 * $floorplan(pair_gap) + $floorplan(centre_gap)}]
set core_width $floorplan(core_width)
set core_height $floorplan(core_height)
if {$core_width < $row_width} {
  error "the bank rows need $row_width um, the frozen core is $core_width um wide"
}
set aspect [expr {$core_width / $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Core %.2f x %.2f um (frozen), aspect %.3f, starting utilization %.3f" \
  $core_width $core_height $aspect $utilization]
if {$aspect < $floorplan(aspect_min) || $aspect > $floorplan(aspect_max)} {
  error "core aspect $aspect is outside $floorplan(aspect_min) to $floorplan(aspect_max)"
}

set margin $floorplan(core_margin)
set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_urx + $margin}] [expr {$core_ury + $margin}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# BANK ROWS
# The outer pairs stand flush with the west and east edges, the inner ones
# beside the centre gap. In each pair the left macro is mirrored, so both pin
# edges face the channel between them.
set centre_x [expr {($core_llx + $core_urx) / 2.0}]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set half_gap [expr {$floorplan(centre_gap) / 2.0}]
set pair_x [list $core_llx \
                 [snap_down [expr {$centre_x - $half_gap - $pair_width}] $site_width] \
                 [snap_up [expr {$centre_x + $half_gap}] $site_width] \
                 [snap_down [expr {$core_urx - $pair_width}] $site_width]]
if {[lindex $pair_x 1] - [lindex $pair_x 0] - $pair_width < $floorplan(pair_gap)} {
  error "bank row needs [format %.2f $row_width] um, core is [format %.2f $core_width] um wide"
}

foreach entry $banks {
  lassign $entry index inst
  set row [expr {$index / 8}]
  set pair [expr {($index % 8) / 2}]
  set right [expr {$index % 2}]
  set x [lindex $pair_x $pair]
  if {$right} {
    set x [expr {$x + $bank_width + $floorplan(bank_channel)}]
    set orient R0
  } else {
    set orient MY
  }
  set y [expr {$row == 0 ? $core_ury - $bank_height : $core_lly}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# REGISTER FILES
# Buckets left of the centre line, demand words right of it, the north half's
# macro above the south half's, each with its pins towards the middle.
set regfile_master [[lindex $buckets 0 1] getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set band_low [expr {$core_lly + $bank_height}]
set band_high [expr {$core_ury - $bank_height}]
set spare [expr {($band_high - $band_low - 2 * $regfile_height) / 3.0}]
if {$spare < 2 * $floorplan(halo)} {
  error "the band between the bank rows is too low for two register files"
}
set track 0.048                                 ;# M4 pitch, where the pins lie
set regfile_y [list [snap_down [expr {$band_high - $spare - $regfile_height}] $track] \
                    [snap_up [expr {$band_low + $spare}] $track]]
set bucket_x [snap_down [expr {$centre_x - $floorplan(regfile_offset) - $regfile_width}] $site_width]
set demand_x [snap_up [expr {$centre_x + $floorplan(regfile_offset)}] $site_width]
foreach entry $buckets y $regfile_y {
  place_macro -macro_name [[lindex $entry 1] getName] -location [list $bucket_x $y] \
    -orientation $floorplan(bucket_orient) -exact
}
foreach entry $demands y $regfile_y {
  place_macro -macro_name [[lindex $entry 1] getName] -location [list $demand_x $y] \
    -orientation $floorplan(demand_orient) -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
}

# ROWS AND TAPS
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
  -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)

# PINS
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}
set south_pins [ports_like $pins(south)]
set south_pins [lsearch -all -inline -not -exact $south_pins $pins(clock)]
set band [format "%.3f-%.3f" [expr {$band_low + $floorplan(halo)}] [expr {$band_high - $floorplan(halo)}]]
set gap [format "%.3f-%.3f" [expr {$centre_x - $half_gap + 1}] [expr {$centre_x + $half_gap - 1}]]

# A release built again after the freeze takes the pins of release 1.0,
# since the pin placer would choose their order again from the new netlist.
if {[info exists ::env(FLOORPLAN_PINS)]} {
  read_def -floorplan_initialize $::env(FLOORPLAN_PINS)
} else {
  place_pin -pin_name $pins(clock) -layer [lindex $pins(ver_layers) 0] \
    -location [list $centre_x 0] -force_to_die_boundary
  set_io_pin_constraint -pin_names [ports_like $pins(west)] -region left:$band
  set_io_pin_constraint -pin_names [ports_like $pins(east)] -region right:$band
  set_io_pin_constraint -pin_names $south_pins -region bottom:$gap
  place_pins -hor_layers $pins(hor_layers) -ver_layers $pins(ver_layers)
}

# WRITE
file mkdir [file dirname $db(floorplan)]
write_db $db(floorplan)
write_def $def(floorplan)
