source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The map is the GUI's wire density estimate (RUDY) of the routed layout's
# nets, drawn without the wires, so the GUI must run to draw it.
proc draw_map {} {
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    $::env(PICTURE_FILE)
  gui::hide
}
file delete $::env(PICTURE_FILE)
gui::show draw_map false
if {![file exists $::env(PICTURE_FILE)]} { error "no picture written to $::env(PICTURE_FILE)" }
