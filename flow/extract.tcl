# Parasitics of a routed database, for the ECO stage
source flow/settings.tcl
read_db $::env(EXTRACT_ODB)

define_process_corner -ext_model_index 0 ss
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
