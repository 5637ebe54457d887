source flow/settings.tcl
source flow/extraction.tcl
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "ss"}]
set corners $corner
set odb_file $build_dir/final/$design.odb
if {[info exists ::env(CHECK_ODB)]} { set odb_file $::env(CHECK_ODB) }
set out_dir [file dirname $odb_file]

read_db $odb_file
source flow/libraries.tcl

# Parasitics from the routed wires
extract_corner $corner
write_spef $out_dir/$design.$corner.spef
read_spef $out_dir/$design.$corner.spef
set wires "routed and extracted"

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

source flow/clock_figures.tcl
if {$failed} { exit 1 }
