source flow/settings.tcl
set_thread_count $thread_count
foreach lib $slow_libs { read_liberty $lib }
read_db $db(final)

# EXTRACTION
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ROUTER_SPEF)
