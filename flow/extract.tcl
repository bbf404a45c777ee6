source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $::env(EXTRACT_DEF)

# CUT RESISTANCE
# The extraction rules give no cut resistance, so each cut layer takes the
# platform's figure, as sign-off does.
set tech [ord::get_db_tech]
dict for {layer ohms} $extract(cut_ohms) {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
