source flow/settings.tcl
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $db(pdn)
read_sdc $sdc(flow)
source $platform_dir/setRC.tcl
set_routing_layers -signal $place(signal_layers)
set_dont_use $dont_use

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place(density) \
  -pad_left $place(pad_sites) -pad_right $place(pad_sites)

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS AND DESIGN RULES
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
check_placement

# WRITE
write_db $db(place)
write_def $def(place)
write_verilog -remove_cells {TAPCELL*} $netlist(place)
