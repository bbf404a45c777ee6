source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# BASE CELLS
set base_def [expr {[info exists ::env(PICTURE_BASE_DEF)] ? $::env(PICTURE_BASE_DEF) : ""}]
if {$base_def ne ""} {
  set channel [open $base_def]
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} break
  }
  while {[gets $channel line] >= 0 && ![string match "END COMPONENTS*" $line]} {
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set in_base($name) 1 }
  }
  close $channel
  if {![array exists in_base]} { error "no components in $base_def" }
}

# SPARES IN USE
set in_use {}
if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
  set channel [open $::env(PICTURE_USED)]
  foreach name [regexp -inline -all {\S+} [read $channel]] { dict set in_use $name 1 }
  close $channel
}

# MARKS
# The colours are those of the GUI's highlight groups 3, 2 and 1, and the
# legend beside the picture names them. Spares in use are painted white and
# larger, since the routing already holds much cyan.
set marks {spare 3 #ff00ff used 2 #00ffff eco 1 #ffff00}
set paint {spare {#ff00ff 3} used {#ffffff 5} eco {#ffff00 3}}
set marked(spare) {}
set marked(used) {}
set marked(eco) {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $in_use $name]} {
    lappend marked(used) $name
  } elseif {[string match spare_* $name]} {
    lappend marked(spare) $name
  } elseif {$base_def ne "" && ![info exists in_base($name)]
            && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend marked(eco) $name
  }
}
set legend [open [file rootname $::env(PICTURE_FILE)].legend w]
foreach {set group colour} $marks {
  set count [llength $marked($set)]
  if {!$count} continue
  set text [dict get {spare "free spare cells" used "spare cells in use" eco "cells added by ECO after release 1.0"} $set]
  puts $legend "$colour\t[join [dict get $paint $set] \t]\t$text ($count)"
  puts "marked $count $text in $colour"
}
close $legend

# Highlights exist only in a GUI session, so the picture is drawn in one
# that runs this proc and closes. Offscreen, it frames the layout as the
# plain save_image does.
proc draw_picture {} {
  foreach {set group colour} $::marks {
    foreach name $::marked($set) { gui::highlight_inst $name $group }
  }
  # Supply wires would hide the cells
  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_FILE)

  # A marked cell is a pixel or less once the picture is scaled down, so
  # the marks are drawn again alone at the small width, and the legend step
  # paints them over the small picture.
  if {[llength $::marked(spare)] + [llength $::marked(used)] + [llength $::marked(eco)]} {
    gui::set_display_controls * visible false
    save_image -width $::env(PICTURE_MARKS_WIDTH) $::marks_file
  }
  gui::hide
}
set marks_file [file rootname $::env(PICTURE_FILE)]_marks.png
file delete $::env(PICTURE_FILE) $marks_file
gui::show draw_picture false
if {![file exists $::env(PICTURE_FILE)]} { error "no picture written to $::env(PICTURE_FILE)" }
