# Parasitics of a routed database at one corner, for the ECO stage
source flow/settings.tcl
source flow/extraction.tcl
read_db $::env(EXTRACT_ODB)
extract_corner $::env(EXTRACT_CORNER)
write_spef $::env(EXTRACT_SPEF)
