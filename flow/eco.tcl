source flow/settings.tcl
set out_dir $build_dir/eco
set final_dir $build_dir/final

# The stage runs as a chain of sessions. A session that must not go on
# writes its database and the step to take up into eco/resume and ends, and
# make starts this script again, which reads that file. A detailed route that
# stops with an error leaves the router unusable in its session (run r14:
# the retry began with the failed attempt's 13,247 violations, and the full
# route after it stalled at 17,000). The incremental global route after a
# diode repair in the same session can stop with GRT-0183, heap underflow
# in 3D maze routing (run r24's attempts, a fault of this OpenROAD
# version), so diode repairs and incremental global routes never share a
# session.
set resume_file $out_dir/resume
set resume_at ""
set named_tried ""
if {[file exists $resume_file]} {
    set channel [open $resume_file]
    lassign [string trim [read $channel]] resume_at named_tried
    close $channel
    file delete $resume_file
}
set stage_log $out_dir/eco.log

proc next_session {tag {tried ""}} {
    global out_dir resume_file
    write_db $out_dir/resume_$tag.odb
    set channel [open $resume_file w]
    puts $channel "$tag $tried"
    close $channel
    puts "ECO: the session ends here, and the next takes up at $tag"
    exit 0
}

# The cell snapshot of a repair round, kept over a session break
proc save_snapshot {snapshot tag} {
    global out_dir
    set channel [open $out_dir/snapshot_$tag.tcl w]
    puts $channel $snapshot
    close $channel
}

proc load_snapshot {tag} {
    global out_dir
    set channel [open $out_dir/snapshot_$tag.tcl]
    set snapshot [string trim [read $channel]]
    close $channel
    return $snapshot
}

if {$resume_at eq ""} {
    read_db $build_dir/route/$design.odb
} else {
    read_db $out_dir/resume_$resume_at.odb
}
source flow/libraries.tcl
set block [ord::get_db_block]
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer

# Extraction of the routed wires into every corner
# extract_parasitics drops the router's patch wires from the database that it
# works on, which left 2,841 met3 minimum-area misses in run r11's final
# database. It therefore runs on a copy, in a session of its own for each
# corner, and this session keeps every wire. Each corner's SPEF is named
# after the given one (vdfll.spef gives vdfll_ss.spef and vdfll_ff.spef).
proc extract_routes {spef} {
    global corners
    set base [file rootname $spef]
    set copy $base.odb
    write_db $copy
    set threads [expr {max(1, [thread_count] / [llength $corners])}]
    set jobs ""
    foreach corner $corners {
        append jobs "EXTRACT_ODB=$copy EXTRACT_CORNER=$corner EXTRACT_SPEF=${base}_$corner.spef " \
            "openroad -threads $threads -no_init -no_splash -exit flow/extract.tcl > ${base}_$corner.log 2>&1 & "
    }
    exec bash -c "$jobs status=0; for job in \$(jobs -p); do wait \$job || status=1; done; exit \$status"
    file delete $copy
    foreach corner $corners { read_spef -corner $corner ${base}_$corner.spef }
}

# Master, location and signal pin nets of every cell
# The pin nets matter because the repair also swaps pins and removes buffers,
# which moves loads to other nets without touching their cells. Supply pins
# are left out, since the cells that the global route stage added have them
# unconnected until a global_connect.
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

proc cell_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [cell_state $inst]
    }
    return $cells
}

proc cell_unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]}]
}

# Nets whose stored wire has a diagonal step. The detailed router stops on
# them with DRT-1010, so their wires are removed too.
proc diagonal_nets {} {
    set found {}
    set decoder [odb::dbWireDecoder]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $decoder begin $wire
        set last {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                            $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last {}
            } elseif {$op == $odb::dbWireDecoder_POINT} {
                set point [$decoder getPoint]
                if {[llength $last] && [lindex $last 0] != [lindex $point 0] && [lindex $last 1] != [lindex $point 1]} {
                    lappend found $net
                    break
                }
                set last $point
            }
        }
    }
    return $found
}

# Slew, capacitance, setup and hold repair, then legal places for what it
# changed.
# No gain buffering here: with it, repair_design rebuffered 26,235 nets of the
# r08 database for 425 slew and 42 capacitance misses.
# Up to run r16 the extraction here used the platform's nominal rules while
# sign-off extracts with maximum RC at ss (run r13: 617 slew pins in the flow,
# 1,470 in sign-off, 948 of those between 1.0 and 1.1 ns). Wider margins were
# no cure: 25% and 20% changed 9,540 cells in run r15, and the incremental
# global route of the 12,262 nets on them had not ended after 50 minutes. The
# extraction now takes the kit's corner rules, so the margins stay at 10%.
set eco_slew_margin 10
set eco_cap_margin 10

proc repair_routed {before spef} {
    global corners eco_slew_margin eco_cap_margin eco_setup_repair_margin eco_setup_repair_passes
    global eco_setup_repair_tns route_repair_utilization eco_hold_repair_margin hold_buffer_percent
    set block [ord::get_db_block]

    # The resizer needs an estimate for the nets that it changes. With the
    # SPEF alone it fell back to wire load models (EST-0027), and in run r21
    # every rebuffering move of the setup repair failed with RSZ-0075, so it
    # inserted no buffer. Placement estimates are set first and the SPEF then
    # replaces them on every routed net. This comes after the diodes, since
    # estimates made before them stop the repair with EST-0104.
    estimate_parasitics -placement
    set base [file rootname $spef]
    foreach corner $corners { read_spef -corner $corner ${base}_$corner.spef }

    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_repair_margin -max_passes $eco_setup_repair_passes \
        -repair_tns $eco_setup_repair_tns -max_utilization $route_repair_utilization
    repair_timing -hold -hold_margin $eco_hold_repair_margin -allow_setup_violations \
        -max_buffer_percent $hold_buffer_percent -max_utilization $route_repair_utilization

    place_changed $before
}

# Legal places for the new, moved and resized cells only: every cell left
# alone is locked while the detailed placer runs. The wires of every net on a
# changed cell are removed, so that the incremental route takes them again.
proc place_changed {before} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[cell_unchanged $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set changed 0
    set touched {}
    foreach inst [$block getInsts] {
        if {[cell_unchanged $before $inst]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [diagonal_nets] {
        if {![dict exists $touched [$net getName]]} { puts "ECO: diagonal wire left on [$net getName]" }
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: $changed cells new or changed, [dict size $touched] nets to route again"
}


# Diodes on the nets that the detailed routes leave over the antenna ratio,
# each round followed by a detailed route
proc antenna_rounds {out_dir tag rounds} {
    global antenna_diode antenna_ratio_margin
    for {set round 1} {$round <= $rounds} {incr round} {
        set violations [check_antennas -report_file $out_dir/antenna_${tag}_$round.rpt]
        puts "antenna round $tag $round: $violations nets"
        if {$violations == 0} break
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin -diode_only
        detailed_placement
        check_placement -verbose
        route_changed antenna $out_dir/drc_antenna_${tag}_$round.rpt
    }
}

# The detailed router can still stop on nets that no check above flags: with
# DRT-1010, a non-orthogonal wire (run r12, 138 errors on 116 nets), or with
# DRT-1231, a pin without an access point on a cell that the repair did not
# touch (run r14). Both name the net or pin in the log, so those nets lose
# their wires and the route is tried once more in a fresh session. If that
# fails too, a third session routes every signal net again from its guides.
# The repair routes and those of the clock and read register moves resume so
# in a new session. The small routes of the antenna rounds retry in their own
# session.
proc nets_in_route_errors {log_file offset} {
    set block [ord::get_db_block]
    set nets {}
    if {[catch {open $log_file} channel]} { return $nets }
    seek $channel $offset
    foreach line [split [read $channel] \n] {
        if {[regexp {DRT-1010\].* on net (\S+)$} $line -> name]} {
            set net [$block findNet $name]
            if {$net ne "NULL"} { dict set nets $name $net }
        } elseif {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            set iterm [$block findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
        }
    }
    close $channel
    return [dict values $nets]
}

# The moves ahead of the repair must leave a clean route, since every later
# round builds on it
proc route_clean {report} {
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$count} { error "detailed route left $count violations ($report)" }
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} { lappend nets $net }
    }
    return $nets
}

proc route_changed {tag report} {
    global out_dir resume_at stage_log named_tried
    set every 0
    if {$resume_at eq $tag} {
        set resume_at ""
        set channel [open $out_dir/resume_$tag.nets]
        set names [string trim [read $channel]]
        close $channel
        if {$names eq "*"} {
            set every 1
            destroy_wires [signal_nets]
        } else {
            set nets {}
            foreach name $names {
                set net [[ord::get_db_block] findNet $name]
                if {$net ne "NULL"} { lappend nets $net }
            }
            destroy_wires $nets
        }
        puts "ECO: resumed at route $tag, [expr {$every ? {every signal net} : "[llength $names] nets"}] routed again"
    }
    set offset [expr {[file exists $stage_log] ? [file size $stage_log] : 0}]
    if {![catch {detailed_route -output_drc $report -verbose 1} message]} return
    if {$every} { error "detailed route $tag failed with every signal net routed again ($message)" }
    set named [nets_in_route_errors $stage_log $offset]
    puts "incremental detailed route $tag failed ($message), [llength $named] nets named in its errors"

    if {$tag in {first second third clock schedule}} {
        set retried [expr {$named_tried eq $tag}]
        set channel [open $out_dir/resume_$tag.nets w]
        puts $channel [expr {[llength $named] && !$retried ? [lmap net $named { $net getName }] : "*"}]
        close $channel
        next_session $tag $tag
    }

    destroy_wires $named
    if {[llength $named] && ![catch {detailed_route -output_drc $report -verbose 1} message]} return
    puts "routing every signal net from its guides ($message)"
    destroy_wires [signal_nets]
    detailed_route -output_drc $report -verbose 1
}

# Session setup
# The diode placer ignores padding, and the detailed placer gives each diode's
# neighbours their sites back.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_placement_padding -global -right 0
set_placement_padding -masters $tie_cell -left 1 -right 1
foreach {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/eco_clock_reads.tcl

if {$resume_at eq ""} {
    # Parasitics of the routed wires
    extract_routes $out_dir/$design.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_before.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} -digits 3 \
        > $out_dir/setup_before.rpt

    # SRAM read registers and clock leaves, routed and extracted again
    set before [cell_snapshot]
    global_route -start_incremental
    clock_read_moves $out_dir
    place_changed $before
    global_route -end_incremental -congestion_report_file $out_dir/congestion_clock.rpt -critical_nets_percentage $global_route_critical_percent -resistance_aware
}

set schedule_changed 0
if {$resume_at in {"" clock}} {
    route_changed clock $out_dir/drc_clock.rpt
    route_clean $out_dir/drc_clock.rpt
    extract_routes $out_dir/${design}_clock.spef

    # SRAM clock pins still off their schedule
    set changes [sram_clock_corrections]
    if {[llength $changes]} {
        set before [cell_snapshot]
        global_route -start_incremental
        apply_sram_clock_corrections $changes
        place_changed $before
        global_route -end_incremental -critical_nets_percentage $global_route_critical_percent -resistance_aware
        set schedule_changed 1
    }
}

if {$resume_at in {"" schedule}} {
    if {$schedule_changed || $resume_at eq "schedule"} {
        route_changed schedule $out_dir/drc_schedule.rpt
        route_clean $out_dir/drc_schedule.rpt
        extract_routes $out_dir/${design}_clock.spef
    }
    write_db $out_dir/clock.odb
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_clock.rpt
    save_snapshot [cell_snapshot] first

    # Diodes on the nets that the detailed routes leave over the antenna ratio
    set violations [check_antennas -report_file $out_dir/antenna_before.rpt]
    puts "antenna nets before the ECO: $violations"
    if {$violations > 0} {
        repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin -diode_only
    }
    next_session repair_first
}

if {$resume_at eq "repair_first"} {
    set resume_at ""
    set before [load_snapshot first]

    # Repair on the extracted wires
    # The incremental routes assign layers as the global route stage does. In
    # run r18 they did not, and the first repair route of 5,886 nets took the
    # worst setup slack from -1.516 ns after repair to -3.428 ns.
    global_route -start_incremental
    repair_routed $before $out_dir/${design}_clock.spef
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt -critical_nets_percentage $global_route_critical_percent -resistance_aware
}

if {$resume_at in {"" first}} {
    route_changed first $out_dir/drc.rpt
    write_db $out_dir/routed.odb

    # Antennas left on the rerouted nets
    antenna_rounds $out_dir first $antenna_repair_rounds
    next_session repair_second
}

if {$resume_at eq "repair_second"} {
    set resume_at ""

    # Second repair on the final routes
    # The full route from the guides and the diodes of the antenna rounds change
    # the wires that the first repair was judged on (run r09: 980 diodes after the
    # repair, up to 20 on one slow net). A fresh extraction is repaired once more,
    # and the changed nets are routed incrementally in this session, where the
    # router reads its own wires without DRT-1010.
    extract_routes $out_dir/${design}_second.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_second.rpt
    set before [cell_snapshot]
    global_route -start_incremental
    repair_routed $before $out_dir/${design}_second.spef
    global_route -end_incremental -congestion_report_file $out_dir/congestion_second.rpt -critical_nets_percentage $global_route_critical_percent -resistance_aware
}
if {$resume_at in {"" second}} {
    route_changed second $out_dir/drc_second.rpt

    # Each round's route can leave new long wires without a diode (run r10: one
    # round left 4 nets, two of them with none), so this pass takes up to three
    # rounds and stops at the first clean check.
    antenna_rounds $out_dir second 3
    next_session repair_third
}

if {$resume_at eq "repair_third"} {
    set resume_at ""

    # Third repair on the final routes
    # In run r22 the second repair reached +0.052 ns on its own estimates, and
    # its route and diodes left -0.246 ns on 6 endpoints. The last routes are
    # extracted and repaired once more in the same way.
    extract_routes $out_dir/${design}_third.spef
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_third.rpt
    set before [cell_snapshot]
    global_route -start_incremental
    repair_routed $before $out_dir/${design}_third.spef
    global_route -end_incremental -congestion_report_file $out_dir/congestion_third.rpt -critical_nets_percentage $global_route_critical_percent -resistance_aware
}
if {$resume_at in {"" third}} {
    route_changed third $out_dir/drc_third.rpt
    antenna_rounds $out_dir third 3
    if {[check_antennas -report_file $out_dir/antenna_repeaters_before.rpt] > 0} { next_session repeaters }
}

# Repeaters on what the diode rounds leave
# A sink that already has every diode that fits (GRT-0243, runs r11 to r13:
# one SRAM input) gets a buffer beside it. The long wire then ends on the
# buffer's input, where a diode round can still add diodes, and the sink's
# own wire is a few microns long.
set antenna_repeater_cell sky130_fd_sc_hd__buf_4
set antenna_repeater_offset 15.0

proc antenna_sinks {report} {
    set sinks {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^Net: (\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> inst term]} { dict set sinks "$inst/$term" [list $net $inst $term] }
    }
    close $channel
    return [dict values $sinks]
}

# Just outside the macro edge that holds the pin, or on a standard cell's pin
proc repeater_location {iterm} {
    global antenna_repeater_offset macro_halo
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} { return [list $x $y] }
    set box [$inst getBBox]
    set gap [expr {$macro_halo + $antenna_repeater_offset}]
    set edges [list \
        [expr {$x - [$box xMin] / double($dbu)}] [list [expr {[$box xMin] / double($dbu) - $gap}] $y] \
        [expr {[$box xMax] / double($dbu) - $x}] [list [expr {[$box xMax] / double($dbu) + $gap}] $y] \
        [expr {$y - [$box yMin] / double($dbu)}] [list $x [expr {[$box yMin] / double($dbu) - $gap}]] \
        [expr {[$box yMax] / double($dbu) - $y}] [list $x [expr {[$box yMax] / double($dbu) + $gap}]]]
    set best {}
    foreach {distance point} $edges {
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $point] }
    }
    return [lindex $best 1]
}

proc antenna_repeaters {out_dir} {
    global antenna_repeater_cell global_route_critical_percent
    set block [ord::get_db_block]
    set sinks [antenna_sinks $out_dir/antenna_repeaters_before.rpt]
    if {![llength $sinks]} return
    global_route -start_incremental
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $antenna_repeater_cell]
    set count 0
    set touched {}
    foreach sink $sinks {
        lassign $sink net_name inst_name term_name
        set iterm [$block findITerm $inst_name/$term_name]
        if {$iterm eq "NULL"} { error "antenna repeater: no pin $inst_name/$term_name on $net_name" }
        set net [$iterm getNet]
        lassign [repeater_location $iterm] x y
        set buffer [odb::dbInst_create $block $master antenna_repeater_$count]
        set sink_net [odb::dbNet_create $block antenna_repeater_net_$count]
        $iterm disconnect
        $iterm connect $sink_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $sink_net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend touched $net $sink_net
        puts "ECO: antenna repeater $count at $x $y for $inst_name/$term_name on $net_name"
        incr count
    }
    global_connect
    set locked {}
    foreach inst [$block getInsts] {
        if {[string match antenna_repeater_* [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -critical_nets_percentage $global_route_critical_percent -resistance_aware
    route_changed repeaters $out_dir/drc_repeaters.rpt
}

if {$resume_at eq "repeaters"} {
    set resume_at ""
    antenna_repeaters $out_dir
    antenna_rounds $out_dir repeaters 2
}
check_antennas -report_file $out_dir/antenna.rpt

# Figures after the ECO
extract_routes $out_dir/${design}_after.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical_after.rpt

# Filler cells
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $final_dir/$design.odb
write_def $final_dir/$design.def
