source flow/settings.tcl
set out_dir $build_dir/cts

# The tree builder runs a second time in a session of its own, since its
# second call in one session stops on its own characterization (CTS-0065).
read_db $out_dir/trunks.odb
source flow/libraries.tcl
read_sdc constraints/flow.sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM clock pins, still off the tree
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} { lappend sram_pins $iterm }
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}

# Groups and their trunks, by name
set core_net [[$block findBTerm clk_core] getNet]
set groups {}
set trunk_heads {}
set tap_nets {}
for {set index 0} {[$block findNet clk_core_trunk${index}_tap_net] ne "NULL"} {incr index} {
    set net [$block findNet clk_core_trunk${index}_tap_net]
    dict set groups $index [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set head [$block findInst clk_core_trunk${index}_0]
    if {$head eq "NULL"} { set head [$block findInst clk_core_trunk${index}_tap] }
    dict set trunk_heads $index $head
    lappend tap_nets [$net getName]
}

set_placement_padding -global -right $cell_padding_sites
set_placement_padding -masters $tie_cell -left 1 -right 1

# Trees below the trunks, one for each group
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tap_nets -buf_list $clock_tree_buffers -root_buf $clock_tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_tree_cluster_size \
    -sink_clustering_max_diameter $clock_tree_cluster_diameter \
    -distance_between_buffers $clock_tree_buffer_distance -dont_use_dummy_load -apply_ndr none
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree buffers, found from the clock ports through buffers
proc tree_buffers {} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach port {clk_core clk_fe pclk} { lappend nets [[$block findBTerm $port] getNet] }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
            lappend found $inst
            lappend nets [$output getNet]
        }
    }
    return $found
}

# Repeaters in the macro gaps
# Any tree wire from a buffer to a load whose straight line still crosses a
# macro gets a repeater at the end of the gap beside the first macro that it
# crosses, nearest to both ends and on the buffer's side, so that the wire that
# the tree is timed with is the one that will be routed.
set gap_boxes {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box getDY] > [$box getDX]} { lappend gap_boxes $box }
}
proc crossed_macro {x0 y0 x1 y1} {
    set first ""
    set first_entry 2.0
    foreach box $::macro_boxes {
        set low 0.0
        set high 1.0
        foreach {delta start box_low box_high} [list [expr {$x1 - $x0}] $x0 [$box xMin] [$box xMax] \
                                                     [expr {$y1 - $y0}] $y0 [$box yMin] [$box yMax]] {
            if {$delta == 0} {
                if {$start <= $box_low || $start >= $box_high} { set high -1.0 }
                continue
            }
            set t0 [expr {double($box_low - $start) / $delta}]
            set t1 [expr {double($box_high - $start) / $delta}]
            set low [expr {max($low, min($t0, $t1))}]
            set high [expr {min($high, max($t0, $t1))}]
        }
        if {$low < $high && $low < $first_entry} {
            set first $box
            set first_entry $low
        }
    }
    return $first
}
set repeaters 0
foreach inst [tree_buffers] {
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$output getAvgXY] found driver_x driver_y
    set crossings {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        set box [crossed_macro $driver_x $driver_y $x $y]
        if {$box ne ""} { dict lappend crossings $box [list $iterm $x] }
    }
    dict for {box loads} $crossings {
        set load_x [tcl::mathop::/ [tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] [llength $loads]]
        set best ""
        set best_length 1e18
        foreach gap $gap_boxes {
            if {[$gap yMin] > [$box yMin] || [$gap yMax] < [$box yMin] + 1} continue
            set gap_x [expr {([$gap xMin] + [$gap xMax]) / 2}]
            set length [expr {abs($gap_x - $driver_x) + abs($gap_x - $load_x)}]
            if {$length < $best_length} {
                set best_length $length
                set best $gap
            }
        }
        if {$best eq ""} continue
        set gap_x [expr {([$best xMin] + [$best xMax]) / 2}]
        set gap_y [expr {$driver_y > [$box yMax] ? [$best yMax] : [$best yMin]}]
        set name [$inst getName]_gap$repeaters
        set repeater [odb::dbInst_create $block [$inst getMaster] $name]
        $repeater setLocation $gap_x $gap_y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $net
        set repeater_net [odb::dbNet_create $block ${name}_net]
        $repeater_net setSigType CLOCK
        [$repeater findITerm X] connect $repeater_net
        foreach load $loads {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $repeater_net
        }
        incr repeaters
    }
}
global_connect
estimate_parasitics -placement
puts "clock repeaters in macro gaps: $repeaters"

# Tree buffers split by load
# A tree buffer that drives more than clock_buffer_cap_limit takes 0.7 to 0.9 ns
# at ss and passes a slow edge down the tree. Such a buffer gets a twin at its
# own place, and the loads are shared between the two by position, so each
# stage keeps a sharp edge without adding a level. A root is split only while
# its port drives less than clock_port_cap_limit (pF), since the twins load
# the port's own driver.
proc split_clock_buffer {inst} {
    set block [ord::get_db_block]
    set output [$inst findITerm X]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} { return 0 }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    set name [$inst getName]
    set twin [odb::dbInst_create $block [$inst getMaster] ${name}_twin$::split_round]
    lassign [$inst getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    set twin_net [odb::dbNet_create $block [$net getName]_twin$::split_round]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    return 1
}
for {set ::split_round 0} {$::split_round < 6} {incr ::split_round} {
    set split 0
    foreach inst [tree_buffers] {
        set net [[$inst findITerm X] getNet]
        set input_net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} continue
        if {[$input_net getBTerms] ne "" &&
            [[get_nets [$input_net getName]] capacitance [sta::cmd_scene] max] * 1e12 > $clock_port_cap_limit} continue
        set load [[get_nets [$net getName]] capacitance [sta::cmd_scene] max]
        if {$load * 1e12 > $clock_buffer_cap_limit} { incr split [split_clock_buffer $inst] }
    }
    global_connect
    estimate_parasitics -placement
    puts "clock buffer split round $::split_round: $split buffers"
    if {$split == 0} break
}

# Clock gates onto earlier tree nets
# The gates have a tree of their own, balanced by the tree builder against the
# register tree before the split above, which makes the register tree faster
# and leaves the gated registers late. Each gate whose registers arrive more
# than clock_gate_tolerance (ns) after the ungated mean moves to a nearby
# ungated tree net that brings them closest.
proc tree_driver_ungated {net} {
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] ni $::clock_tree_buffers} { return 0 }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
}
proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $::clock_tree_buffers} {
            lappend sinks {*}[sinks_below [[$inst findITerm X] getNet]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc pin_arrival_ss {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core ss]
}
set gates {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    if {[tree_driver_ungated [[$inst findITerm CLK] getNet]]} { lappend gates $inst }
}

# Each gate moves once, and goes back if its registers end up further off.
proc gate_lateness {gates} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
    set sink_latency {}
    dict for {pin corners} $latencies { dict set sink_latency [sta::sta_to_db_pin $pin] [dict get $corners ss] }
    set gated {}
    set gate_mean {}
    foreach gate $gates {
        set total 0.0
        set count 0
        foreach iterm [sinks_below [[$gate findITerm GCLK] getNet]] {
            if {![dict exists $sink_latency $iterm]} continue
            set total [expr {$total + [dict get $sink_latency $iterm]}]
            incr count
            dict set gated $iterm 1
        }
        if {$count} { dict set gate_mean $gate [expr {$total / $count}] }
    }
    set total 0.0
    set count 0
    dict for {iterm latency} $sink_latency {
        if {[dict exists $gated $iterm]} continue
        set total [expr {$total + $latency}]
        incr count
    }
    set ungated_mean [expr {$total / $count}]
    return [dict map {gate mean} $gate_mean { expr {$mean - $ungated_mean} }]
}

set settled {}
set last_moves {}
for {set round 0} {$round <= $clock_gate_rounds} {incr round} {
    set lateness [gate_lateness $gates]
    set reverted 0
    dict for {gate move} $last_moves {
        lassign $move old_net old_late
        if {abs([dict get $lateness $gate]) < abs($old_late)} continue
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $old_net
        incr reverted
    }
    if {$round == $clock_gate_rounds} {
        if {$reverted} { estimate_parasitics -placement }
        puts "clock gates, last check: $reverted gates back"
        break
    }

    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $clock_tree_buffers} continue
        if {![tree_driver_ungated $net]} continue
        set points {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend points $x $y
        }
        lappend nets [list $net [pin_arrival_ss $driver] $points]
    }

    set last_moves {}
    dict for {gate late} $lateness {
        if {[dict exists $settled $gate] || abs($late) * 1e9 <= $clock_gate_tolerance} continue
        set clock_pin [$gate findITerm CLK]
        set target [expr {[pin_arrival_ss $clock_pin] - $late}]
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        set best ""
        set best_error [expr {abs($late)}]
        foreach candidate $nets {
            lassign $candidate net arrival points
            if {$net eq [$clock_pin getNet]} continue
            set distance 1e12
            foreach {x y} $points { set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}] }
            set distance [expr {$distance / double($dbu)}]
            if {$distance > $clock_gate_radius} continue
            set error [expr {abs($arrival + $distance * $sram_leaf_distance_cost * 1e-9 - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
        if {$best eq ""} continue
        dict set last_moves $gate [list [$clock_pin getNet] $late]
        dict set settled $gate 1
        $clock_pin disconnect
        $clock_pin connect $best
    }
    estimate_parasitics -placement
    puts "clock gates round $round: $reverted gates back, [dict size $last_moves] moved"
}

# Tree buffers left without loads
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $clock_tree_buffers} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
    }
}
estimate_parasitics -placement

# Groups against the north band
# Every group's registers should arrive with those of the north band. A group
# that arrives early gets buffers behind the head of its trunk, and when a
# group arrives late the north band's trees get them at their roots instead.
# The target is the latest mean of the first round, and the delay of one such
# buffer is measured after each round.
proc register_latencies {} {
    set result {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
        dict set result [sta::sta_to_db_pin $pin] [dict get $corners ss]
    }
    return $result
}
proc insert_pad {iterms location name} {
    set block [ord::get_db_block]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trunk_buffer] $name]
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect [[lindex $iterms 0] getNet]
    set pad_net [odb::dbNet_create $block ${name}_net]
    $pad_net setSigType CLOCK
    [$pad findITerm X] connect $pad_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $pad_net
    }
}
# The north band's register tree and gate tree have roots of their own on
# the port, and each is balanced on its own, since the gated registers sit
# two stages further down.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [regexp {clkbuf|sdlclkp} [[$inst getMaster] getName]]} {
            lappend found {*}[registers_below [$output getNet]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}
set north_roots {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clk_core_stem* [$inst getName]] || [$iterm isOutputSignal]} continue
    dict set north_roots [$inst getName] $inst
    dict set groups [$inst getName] [registers_below [[$inst findITerm X] getNet]]
}
set pad_delay [expr {$clock_pad_delay * 1e-9}]
set pads 0
set last_means {}
set last_added {}
for {set round 0} {$round <= $clock_balance_rounds} {incr round} {
    set latencies [register_latencies]
    set means {}
    set grouped {}
    dict for {key sinks} $groups {
        set total 0.0
        set count 0
        foreach iterm $sinks {
            if {![dict exists $latencies $iterm]} continue
            set total [expr {$total + [dict get $latencies $iterm]}]
            incr count
            dict set grouped $iterm 1
        }
        if {$count} { dict set means $key [expr {$total / $count}] }
    }
    puts "clock balance round $round: [join [lmap {key mean} $means { format "%s %.3f" $key [expr {$mean * 1e9}] }] {, }] ns"

    # Measured delay of one pad
    set gain 0.0
    set padded 0
    dict for {key count} $last_added {
        set gain [expr {$gain + [dict get $means $key] - [dict get $last_means $key]}]
        incr padded $count
    }
    if {$padded} { set pad_delay [expr {max(0.05e-9, $gain / $padded)}] }
    if {$round == $clock_balance_rounds} break

    if {$round == 0} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set last_means $means
    set last_added {}
    dict for {key mean} $means {
        set count [expr {int(round(($target - $mean) / $pad_delay))}]
        if {$count <= 0} continue
        dict set last_added $key $count
        for {set index 0} {$index < $count} {incr index} {
            if {[dict exists $north_roots $key]} {
                set root [dict get $north_roots $key]
                insert_pad [list [$root findITerm A]] [$root getLocation] clk_core_pad${pads}_[$root getName]
            } else {
                set head [dict get $trunk_heads $key]
                set loads [lmap iterm [[[$head findITerm X] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
                insert_pad $loads [$head getLocation] clk_core_pad$pads
            }
            incr pads
        }
    }
    if {[dict size $last_added] == 0} break
    estimate_parasitics -placement
}
global_connect
puts "clock balance pads: $pads"

# Register leaves of clk_core and the latency of their sinks
# A leaf below a clock gate would gate the SRAM too, so only leaves that reach
# the port through buffers alone are taken.
proc ungated {net port} {
    while {[$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || ![string match *buf* [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [$input getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
}

# Leaves as {net x y latency}, with the mean register latency
proc register_leaves {} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
    set sink_latency {}
    set latency_sum 0.0
    dict for {pin corners} $latencies {
        set latency [dict get $corners ss]
        dict set sink_latency [sta::sta_to_db_pin $pin] $latency
        set latency_sum [expr {$latency_sum + $latency}]
    }
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_* [$net getName]] || ![ungated $net clk_core]} continue
        set total 0.0
        set count 0
        foreach iterm [$net getITerms] {
            if {[dict exists $sink_latency $iterm]} {
                set total [expr {$total + [dict get $sink_latency $iterm]}]
                incr count
            }
        }
        if {$count == 0} continue
        lassign [[$net getFirstOutput] getAvgXY] found x y
        lappend leaves [list $net $x $y [expr {$total / $count}]]
    }
    return [list $leaves [expr {$latency_sum / [dict size $latencies]}]]
}

lassign [register_leaves] leaves mean_latency
puts "clk_core register leaves: [llength $leaves], mean sink latency [format %.3f [expr {$mean_latency * 1e9}]] ns"

# SRAM clock pins onto register leaves
# Each pin joins the nearby leaf whose registers arrive closest to the mean,
# with distance weighed in so that a far leaf is taken only for a clear gain.
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_cost 1e9
    foreach leaf $leaves {
        lassign $leaf net x y latency
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance > $sram_leaf_radius} continue
        set cost [expr {abs($latency - $mean_latency) * 1e9 + $distance * $sram_leaf_distance_cost}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq ""} {
        foreach leaf $leaves {
            lassign $leaf net x y latency
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance < $best_cost} {
                set best_cost $distance
                set best $net
            }
        }
    }
    $iterm connect $best
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}
estimate_parasitics -placement

# SRAM pins off their schedule
# A pin's own wire and load move it away from its leaf's registers. A pin that
# lands more than sram_schedule_tolerance (ns) from the mean moves to the
# nearby leaf that would bring it closest, and the check is repeated.
for {set round 0} {$round < 3} {incr round} {
    lassign [register_leaves] leaves mean_latency
    set moved 0
    foreach iterm $sram_pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core ss]
        if {abs($arrival - $mean_latency) * 1e9 <= $sram_schedule_tolerance} continue
        set own_latency $mean_latency
        foreach leaf $leaves {
            if {[lindex $leaf 0] eq [$iterm getNet]} { set own_latency [lindex $leaf 3] }
        }
        set extra [expr {$arrival - $own_latency}]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set best [$iterm getNet]
        set best_error [expr {abs($arrival - $mean_latency)}]
        foreach leaf $leaves {
            lassign $leaf net x y latency
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            if {$distance > 2 * $sram_leaf_radius} continue
            set error [expr {abs($latency + $extra - $mean_latency)}]
            if {$error < $best_error} {
                set best_error $error
                set best $net
            }
        }
        if {$best eq [$iterm getNet]} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
        puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$best getName]"
    }
    if {$moved == 0} break
    estimate_parasitics -placement
}

write_db $out_dir/tree.odb

# Port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 3

# Timing repair at both corners
repair_timing -setup -setup_margin $setup_repair_margin -max_passes $cts_setup_repair_passes \
    -repair_tns $cts_setup_repair_tns -max_utilization $setup_repair_utilization -skip_last_gasp
repair_timing -hold -hold_margin $hold_repair_margin -allow_setup_violations \
    -max_buffer_percent $hold_buffer_percent -max_utilization $setup_repair_utilization

# Legal placement
set_placement_padding -global -right $cell_padding_sites
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_skew -setup -digits 3

write_db $out_dir/$design.odb
