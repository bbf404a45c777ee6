source flow/settings.tcl
set_thread_count $thread_count
set corner $::env(HANDOFF_CORNER)
set out_dir $build_dir/handoff
set work_dir $build_dir/views
file mkdir $out_dir $work_dir

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own: with several corners
# loaded, the fast view would get the slow clock-to-output.
switch $corner {
  slow    { set libs $slow_libs }
  fast    { set libs $fast_libs }
  typical { set libs [string map {_SS_ _TT_} $slow_libs] }
  default { error "unknown corner $corner" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $db(final)

# CONSTRAINTS FOR THE VIEWS
# The timing model would count the inputs' driving cell into every arc, so
# the views are written from the functional SDC without its driver line.
set view_sdc $work_dir/ecs_view_$corner.sdc
set source_channel [open $sdc(func) r]
set view_channel [open $view_sdc w]
foreach line [split [read $source_channel] "\n"] {
  if {[string match "set_driving_cell*" $line]} continue
  puts $view_channel $line
}
close $source_channel
close $view_channel
set ::clock_tree_built 1
read_sdc $view_sdc

# PARASITICS
# The views take the final stage's extraction, which matches sign-off's. The
# kit has one set of extraction rules for every corner, so that SPEF is the
# hand-off SPEF of each corner.
set spef [file rootname $def(final)].spef
read_spef $spef
exec cp $spef $out_dir/ecs_$corner.spef

# VIEWS
write_timing_model -library_name ecs_$corner $out_dir/ecs_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/ecs.lef
}
