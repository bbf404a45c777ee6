# DESIGN
set design ecs
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/ecs"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_list {LVT RVT SLVT}
set macro_masters {fakeram_256x64 fakeregfile_128x64}

set cell_lefs {}
set slow_libs {}
set fast_libs {}
foreach vt $vt_list {
  set tag [string map {VT {}} $vt]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                     OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                     SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
    lappend fast_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map {_SS_ _FF_} $name]
  }
}
# The memories' Liberty is in ns, so it must come after a cell library. It
# has a typical view only, which serves both corners.
foreach master $macro_masters {
  lappend cell_lefs $platform_dir/lef/$master.lef
  lappend slow_libs $platform_dir/lib/NLDM/$master.lib
  lappend fast_libs $platform_dir/lib/NLDM/$master.lib
}

# Small cells crowd the pins; repair adds no plain flops, latches or gates
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDFL* ICG*}
set slvt_share_max 0.35

# STAGE DATABASES
foreach stage {floorplan scan pdn place cts route final} {
  set db($stage) $build_dir/$stage/${design}_$stage.odb
}
set netlist(synth) $build_dir/synth/${design}_synth.v
set def(floorplan) $build_dir/floorplan/${design}_floorplan.def
set def(place) $build_dir/place/${design}_placed.def
set netlist(place) $build_dir/place/${design}_placed.v
set def(final) $build_dir/final/${design}_final.def
set netlist(final) $build_dir/final/${design}_final.v
set sdc(flow) constraints/ecs_flow.sdc
set sdc(func) constraints/ecs_func.sdc

# FLOORPLAN
# The outline was frozen with the RTL. It came from 52% utilization of the
# synthesized cells plus the macros; a new synthesis now only moves the
# utilization, which the floorplan prints and the floorplan check judges.
set floorplan(core_width) 220.32
set floorplan(core_height) 213.84
set floorplan(core_margin) 2.16               ;# die 224.64 x 218.16 um
set floorplan(utilization) 0.52
set floorplan(aspect_min) 1.0                 ;# core width over height
set floorplan(aspect_max) 1.6
set floorplan(grid) 2.16                      ;# rows, sites and M4 tracks all repeat here
set floorplan(bank_channel) 14.0              ;# between the pin edges of a bank pair
set floorplan(pair_gap) 5.04                  ;# between neighbouring bank pairs
set floorplan(centre_gap) 20.0                ;# south row, for clock, reset and scan pins
set floorplan(regfile_offset) 24.0            ;# register file edge from the centre line
set floorplan(bucket_orient) MY               ;# pins east, towards the pick
set floorplan(demand_orient) R0               ;# pins west, towards the pick
set floorplan(halo) 1.08
set floorplan(tap_cell) TAPCELL_ASAP7_75t_L
set floorplan(tap_distance) 25

# PINS
set pins(signal_layers) {M2 M3 M4 M5 M6 M7}
set pins(hor_layers) {M4 M6}
set pins(ver_layers) {M5 M7}
set pins(west) {depth_*}
set pins(east) {req0_* req1_* crd_*}
set pins(south) {clk rst_n scan_*}
set pins(clock) clk

# POWER GRID
set pdn(pin_layer) M9
set pdn(rail_width) 0.018
set pdn(m5) {0.12 0.072 5.4 0.300}            ;# width spacing pitch offset
set pdn(m6) {0.288 0.096 5.4 0.513}
set pdn(m7) {0.544 0.256 10.8 1.0}
set pdn(m8) {1.6 1.6 21.6 2.0}
set pdn(m9) {1.6 1.6 21.6 2.0}
set pdn(macro_m5) {0.12 0.072 2.16 0.5}
set pdn(cut_pitch_m6_m7) 0.078
set pdn(cut_pitch_m8_m9) 0.114

# PLACEMENT
set place(density) 0.62
set place(pad_sites) 1
set place(scan_chains) 16
set place(signal_layers) M2-M7
set place(setup_margin) 0

# CLOCK TREE
set cts(buffers) {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set cts(root_buffer) BUFx24_ASAP7_75t_SL
set cts(wire_layer) M5                        ;# clock wires are estimated at its values
set cts(layers) M5-M6
set cts(ndr_layers) M5:M6
set cts(ndr_spacing) *2
set cts(max_skew) 50                          ;# ps, registers only
set cts(macro_lead) 30                        ;# ps, SRAM clock ahead of the register mean
set cts(macro_reach) 110                      ;# um, farthest tap for an SRAM clock pin
set cts(setup_margin) 0
set cts(hold_margin) 5
set cts(hold_area_max) 0.10                   ;# of standard-cell area
set cts(tap_buffer) BUFx8_ASAP7_75t_SL
set cts(tap_buffers) $cts(tap_buffer)         ;# sizes tried for each SRAM tap
set cts(tap_delay) 50                         ;# ps, first guess for the SRAM tap buffer and its wire
set cts(tap_trials) 8                         ;# tree nets timed for each SRAM tap

# From release 1.7 a clock gate stands ahead of each SRAM clock pin and its
# tap buffer. The first layouts with one size of buffer missed the target
# by up to 18 ps, so every grade tries four sizes on twelve tree nets.
set cts(sram_clock_pins) 24                   ;# 16 banks and the read and write clocks of 4 register files
set cts(gate_tap_buffers) {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set cts(gate_tap_delay) 80                    ;# ps, first guess for the gate, its buffer and their wires
set cts(gate_tap_trials) 12

# ROUTING
set route(signal_layers) M2-M7
set route(bottom_layer) M2
set route(top_layer) M7
set route(setup_margin) 0
set route(hold_margin) 3
set route(setup_floor) -11                    ;# ps, worst setup on global routes that detailed routing may start from
set route(time_limit) 3600                    ;# s, detailed routing
set route(fillers) {}
foreach tag {L R SL} {
  lappend route(fillers) FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# EXTRACTION
# OpenROAD's extractor reads the routed layout for the final timing, with
# the platform's resistance per cut in ohms. The router's own extraction
# reads some 10% more capacitance than sign-off on this layout.
set extract(cut_ohms) {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# METAL-ONLY ECO
# Changed nets are routed below M5, so the masks above stay as they are.
set eco(signal_layers) M2-M4
set eco(bottom_layer) M2
set eco(top_layer) M4

# SPEED GRADE
# The 1.0 GHz grade (ecs_g1000) runs the same stages with these changes.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
if {$grade ni {"" g1000}} { error "unknown speed grade $grade" }

# With a skew limit of 50 ps the tree builder kept most of it back for
# routing and left the ungated leaves a level shallower than the branches
# behind the clock gates, some 40 ps apart at the flops once routed. At
# 15 ps it balances them. The SRAM read paths have over 250 ps to spare at
# 1.0 GHz while the write data is among the latest paths, so the SRAM clock
# leads by half as much, and each tap tries four sizes of buffer on up to
# twelve tree nets within the reach of release 1.4. A reach of 150 um gave
# a tap input wire that slowed the clock edge to 103 ps at SS.
if {$grade eq "g1000"} {
  set cts(max_skew) 15
  set cts(macro_lead) 15
  set cts(tap_trials) 12
  set cts(tap_buffers) {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
}
