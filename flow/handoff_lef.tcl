source flow/settings.tcl
read_db $db(final)
write_abstract_lef -bloat_occupied_layers $build_dir/handoff/ecs.lef
