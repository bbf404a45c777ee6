set rtl_files [lassign $argv out_dir thread_count vt_list sdc_file]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set macros {fakeram_256x64 fakeregfile_128x64}

set_thread_count $thread_count

# LIBRARIES
# Slow corner only. The first library sets the units (ps, fF), so the
# memories' typical views, which are in ns, come last.
foreach vt $vt_list {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro $macros { read_liberty $lib_dir/$macro.lib }

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macros { read_lef $platform_dir/lef/$macro.lef }

# CELLS
# Only DFFHQNx1 to x3 may hold state: each has an SDFH twin with the same
# pins but SI and SE, which the layout swaps in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# DESIGN
read_rtl -top ecs $rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff $sdc_file

# A gate whose enable is always on would be dropped; keep every one.
set_dont_touch [get_cells -hierarchical *.u_icg]

# BUILD
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/ecs_synth.v
