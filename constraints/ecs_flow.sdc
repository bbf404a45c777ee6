source constraints/ecs_func.sdc

# Free scan_en again for placement and repair, so that the shift paths and
# the scan_en tree are timed and buffered as well.
unset_case_analysis [get_ports scan_en]
