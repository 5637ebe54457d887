source flow/settings.tcl
set out_dir $build_dir/route
set final_dir $build_dir/final

read_db $build_dir/grt/$design.odb
source flow/libraries.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set_placement_padding -global -right $cell_padding_sites
set_placement_padding -masters $tie_cell -left 1 -right 1

# Detailed route
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
write_db $out_dir/routed.odb

# Antenna repair on the detailed routes
# The global route's layer hops leave some long nets over the ratio. Each
# round puts diodes on what the routed wires still break and reroutes them.
# The diode placer ignores padding. The site beside each cell only served pin
# access for the first route and is dropped here, but the tie cells keep
# theirs, so each round legalizes before it checks (run r08 stopped with a
# diode against a tie cell, DPL-0033).
set_placement_padding -global -right 0
set_placement_padding -masters $tie_cell -left 1 -right 1
for {set round 1} {$round <= $antenna_repair_rounds} {incr round} {
    set violations [check_antennas -report_file $out_dir/antenna_$round.rpt]
    puts "antenna round $round: $violations nets"
    if {$violations == 0} break
    repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin -diode_only
    detailed_placement
    check_placement -verbose
    detailed_route -output_drc $out_dir/drc_antenna_$round.rpt -verbose 1
}
check_antennas -report_file $out_dir/antenna.rpt

# Filler cells
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
