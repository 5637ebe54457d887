source flow/settings.tcl
set out_dir $build_dir/grt

read_db $build_dir/cts/$design.odb
source flow/libraries.tcl
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Routing blockages over the macros
# The SRAM LEFs leave gaps in their met3 and met4 obstructions, which the
# global router counts as capacity over the macros and then cannot assign to
# a layer. Every layer from met1 to met4 is closed over each macro, clear of
# the pins along its edges, so that wires take the channels.
set inset [expr {int($macro_route_inset * $dbu)}]
set closed 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach name {met1 met2 met3 met4} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
            [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
    incr closed
}
puts "macros closed to routing: $closed"

# Routing layers
# Clock nets keep the default width. A double-width rule on the trunks, even on
# the five top nets alone, left the global route overflowing (run r05).
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

# Global route
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set_placement_padding -global -right $cell_padding_sites
set_placement_padding -masters $tie_cell -left 1 -right 1
# Resistance-aware layer assignment. Without it the first estimate of run
# r15's tree read -6.815 ns of setup slack, led by long nets on met1 and met2
# (2.7 times the sheet resistance of met3 and met4). With it and the worst
# tenth of the nets ranked by their placement slack, the same tree read
# -1.553 ns (trial r17). Ranking alone changed nothing.
file delete -force $out_dir/congestion.rpt $out_dir/congestion_repair.rpt
estimate_parasitics -placement
global_route -congestion_iterations $global_route_iterations -congestion_report_file $out_dir/congestion.rpt \
    -critical_nets_percentage $global_route_critical_percent -resistance_aware -allow_congestion -verbose

# Congestion map
# Each pixel is one gcell, coloured by the fullest of its signal layers, from
# blue (empty) through green and yellow to red (full) and magenta (overflow).
proc png_chunk {type data} {
    set crc [zlib crc32 $type$data]
    return [binary format Ia4a*I [string length $data] $type $data $crc]
}
proc write_png {file width height rows} {
    set header [binary format IIccccc $width $height 8 2 0 0 0]
    set raw ""
    foreach row $rows { append raw \x00 $row }
    set channel [open $file wb]
    puts -nonewline $channel "\x89PNG\r\n\x1a\n"
    puts -nonewline $channel [png_chunk IHDR $header]
    puts -nonewline $channel [png_chunk IDAT [zlib compress $raw 9]]
    puts -nonewline $channel [png_chunk IEND ""]
    close $channel
}
proc heat_colour {ratio} {
    if {$ratio > 1.0} { return [binary format ccc 255 0 255] }
    set segments {
        0.0 0.5 {40 40 160} {40 170 60}
        0.5 0.8 {40 170 60} {230 220 40}
        0.8 1.0 {230 220 40} {220 30 30}
    }
    foreach {low high low_colour high_colour} $segments {
        if {$ratio <= $high} {
            set t [expr {($ratio - $low) / ($high - $low)}]
            set rgb {}
            foreach a $low_colour b $high_colour { lappend rgb [expr {int($a + $t * ($b - $a))}] }
            return [binary format ccc {*}$rgb]
        }
    }
}
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set lines [llength [$grid getGridY]]
set layers {}
foreach name {met1 met2 met3 met4} { lappend layers [$tech findLayer $name] }
set rows {}
set full_cells 0
for {set y [expr {$lines - 1}]} {$y >= 0} {incr y -1} {
    set row ""
    for {set x 0} {$x < $columns} {incr x} {
        set ratio 0.0
        foreach layer $layers {
            set capacity [$grid getCapacity $layer $x $y]
            if {$capacity > 0} { set ratio [expr {max($ratio, double([$grid getUsage $layer $x $y]) / $capacity)}] }
        }
        if {$ratio > 1.0} { incr full_cells }
        append row [heat_colour $ratio]
    }
    lappend rows $row
}
write_png $out_dir/congestion.png $columns $lines $rows
puts "congestion map: $columns x $lines gcells, $full_cells over capacity"

set overflow 0
if {[file exists $out_dir/congestion.rpt]} {
    set report [open $out_dir/congestion.rpt]
    set overflow [regexp -all {violation type:} [read $report]]
    close $report
}
if {$overflow > 0} { error "global route overflows in $overflow places, see $out_dir/congestion.rpt" }

# Repair on the global routes
# Slew, capacitance, setup and hold are repaired at both corners with the
# wires that the router has chosen, and the design is then routed again in
# full. Repair inside an incremental route stopped twice in run r07, once with
# a segmentation fault in repair_design and once with GRT-0229.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Clock nets by routed load, the first sign of a detour
set clock_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} continue
    lappend clock_loads [list [$net getName] [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e12}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $clock_loads] 0 9] {
    puts [format "clock net %-50s %.3f pF" {*}$item]
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
    > $out_dir/setup_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
    > $out_dir/hold_before_repair.rpt
set cells_before_repair [dict create]
foreach inst [$block getInsts] { dict set cells_before_repair [$inst getName] 1 }
repair_design -slew_margin $max_slew_margin -cap_margin $max_cap_margin
repair_timing -setup -setup_margin $route_setup_repair_margin -max_passes $route_setup_repair_passes \
    -repair_tns 100 -max_utilization $route_repair_utilization
repair_timing -hold -hold_margin $route_hold_repair_margin -allow_setup_violations \
    -max_buffer_percent $hold_buffer_percent -max_utilization $route_repair_utilization

# Repair buffers far from their nets
# repair_design puts its repeaters on the global routes, so a route that
# detours round a macro tier leaves them hundreds of microns from both driver
# and loads (run r19: 196 buffers more than 300 um outside that box, and the
# worst setup path ran through one). Each buffer or inverter that this stage
# added and that lies further than buffer_box_slack outside the box of its
# driver and loads is moved to the nearest point of that box, clear of the
# macros and their halos, before it is legalized.
proc terminal_center {terminal} {
    if {[string match "*dbBTerm*" $terminal]} {
        set box [$terminal getBBox]
    } else {
        set box [[$terminal getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set keepouts {}
set halo [expr {int($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

set core [$block getCoreArea]
set slack_dbu [expr {int($buffer_box_slack * $dbu)}]
set moves {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before_repair [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm isInputSignal]} { lappend input $iterm } else { lappend output $iterm }
    }
    if {[llength $input] != 1 || [llength $output] != 1} continue

    set points {}
    foreach iterm [[[lindex $input 0] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] ne $inst} { lappend points [terminal_center $iterm] }
    }
    foreach bterm [[[lindex $input 0] getNet] getBTerms] { lappend points [terminal_center $bterm] }
    foreach iterm [[[lindex $output 0] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} { lappend points [terminal_center $iterm] }
    }
    foreach bterm [[[lindex $output 0] getNet] getBTerms] { lappend points [terminal_center $bterm] }
    if {[llength $points] < 2} continue

    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x_new [expr {min(max($x, $x0), $x1)}]
    set y_new [expr {min(max($y, $y0), $y1)}]
    if {abs($x_new - $x) + abs($y_new - $y) <= $slack_dbu} continue

    # Out of any macro keep-out, to the nearest of its four sides
    foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x_new <= $bx0 || $x_new >= $bx1 || $y_new <= $by0 || $y_new >= $by1} continue
        set choices [list [list [expr {$x_new - $bx0}] [expr {$bx0 - 1}] $y_new] \
                          [list [expr {$bx1 - $x_new}] [expr {$bx1 + 1}] $y_new] \
                          [list [expr {$y_new - $by0}] $x_new [expr {$by0 - 1}]] \
                          [list [expr {$by1 - $y_new}] $x_new [expr {$by1 + 1}]]]
        set inside {}
        foreach choice $choices {
            lassign $choice distance cx cy
            if {$cx > [$core xMin] && $cx < [$core xMax] && $cy > [$core yMin] && $cy < [$core yMax]} { lappend inside $choice }
        }
        lassign [lindex [lsort -integer -index 0 $inside] 0] distance x_new y_new
    }
    lappend moves [list $inst $x_new $y_new [expr {abs($x_new - $x) + abs($y_new - $y)}]]
}

set moved_um 0.0
foreach move $moves {
    lassign $move inst x_new y_new distance
    set box [$inst getBBox]
    $inst setLocation [expr {$x_new - ([$box xMax] - [$box xMin]) / 2}] [expr {$y_new - ([$box yMax] - [$box yMin]) / 2}]
    set moved_um [expr {$moved_um + double($distance) / $dbu}]
}
puts [format "repair buffers moved into their nets' boxes: %d, %.0f um in all" [llength $moves] $moved_um]

set_placement_padding -global -right $cell_padding_sites
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -congestion_iterations $global_route_iterations -congestion_report_file $out_dir/congestion_repair.rpt \
    -critical_nets_percentage $global_route_critical_percent -resistance_aware -allow_congestion
if {[file exists $out_dir/congestion_repair.rpt] && [regexp {violation type:} [read [open $out_dir/congestion_repair.rpt]]]} {
    error "global route overflows after timing repair, see $out_dir/congestion_repair.rpt"
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Antenna repair on the global routes
# Layer hops first, then diodes on what the hops leave. In run r08 the hops
# left 1,963 violations, and diodes put in after the detailed route moved their
# neighbours, so that each round rerouted most of the block (112,476 violations
# at the start of the first round's route).
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin -jumper_only
repair_antennas $antenna_diode -iterations 5 -ratio_margin $antenna_ratio_margin -diode_only
set_placement_padding -global -right $cell_padding_sites
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Clock figures on the global routes, before any detailed routing
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set corner ss
set wires "global routes"
source flow/clock_figures.tcl

write_db $out_dir/$design.odb
write_guides $out_dir/route.guide
