source flow/settings.tcl
source $pin_file
if {[info exists ::env(CHECK_ODB)]} {
    set odb_file $::env(CHECK_ODB)
} else {
    set odb_file $build_dir/place/$design.odb
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set checks 0

proc result {name ok detail} {
    global failures checks
    incr checks
    if {!$ok} { incr failures }
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Utilization: scan netlist, taps and macros over the core
set tap_area 0.0
set macro_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} { set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}] }
}
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set property [odb::dbDoubleProperty_find $block scan_netlist_area]
set source "scan netlist"
if {$property eq "NULL"} {
    set property [odb::dbDoubleProperty_find $block scan_area_estimate]
    set source "scan netlist estimate"
}
if {$property eq "NULL"} {
    result utilization 0 "no scan netlist area recorded in $odb_file"
} else {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {([$property getValue] + $tap_area + $macro_area) / $core_area}]
    set ok [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}]
    result utilization $ok [format "%.2f %% (target %.0f +- %.0f); %s %.0f, taps %.0f, macros %.0f um2" \
        [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] \
        $source [$property getValue] $tap_area $macro_area]
}

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
set frozen [expr {abs([um [$die dx]] - $frozen_die_width) < 0.005 && abs([um [$die dy]] - $frozen_die_height) < 0.005}]
result outline [expr {$frozen && abs($ratio - 2.0) < 1e-3 && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "die %.2f x %.2f um (frozen %.2f x %.2f), ratio %.4f" [um [$die dx]] [um [$die dy]] \
    $frozen_die_width $frozen_die_height $ratio]

# Macros: slots, orientation, grid, spacing
set halo [expr {round($macro_halo * $dbu)}]
set slot_box {}
set problems {}
foreach {slot master group tier column orientation} $macro_slots {
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master && [regexp "^${slot}\[./\]" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        lappend problems "$slot: [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    dict set slot_box $slot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] ne $orientation} { lappend problems "$slot is [$inst getOrient], not $orientation" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$slot is [$inst getPlacementStatus]" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { lappend problems "$slot is off the manufacturing grid" }
    set top [um [$box yMax]]
    set phase [expr {fmod($top - $macro_top_offset + 1e-6, $macro_top_pitch)}]
    if {$phase > 1e-3} { lappend problems [format "%s top edge %.3f is not 0.8 um above a multiple of 6.9 um" $slot $top] }
    foreach {edge value} [list west [expr {[$box xMin] - [$core xMin]}] south [expr {[$box yMin] - [$core yMin]}] \
            east [expr {[$core xMax] - [$box xMax]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$value < round($macro_edge_gap * $dbu)} { lappend problems [format "%s is %.2f um from the core's %s edge" $slot [um $value] $edge] }
    }
}
if {[llength $macros] != [expr {[llength $macro_slots] / 6}]} { lappend problems "[llength $macros] macros for [expr {[llength $macro_slots] / 6}] slots" }
result macro_slots [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "10 SRAMs in their slots and orientations, top edges on the 6.9 um grid"}]

proc gap {first second axis} {
    global slot_box
    lassign [dict get $slot_box $first] ax0 ay0 ax1 ay1
    lassign [dict get $slot_box $second] bx0 by0 bx1 by1
    return [expr {$axis eq "x" ? $bx0 - $ax1 : $by0 - $ay1}]
}
set problems {}
if {[dict size $slot_box] == 10} {
    foreach {first second axis least} [list \
            ring0 ring1 x $macro_min_channel ring2 ring3 x $macro_min_channel \
            ring0 ring2 y $macro_min_channel ring1 ring3 y $macro_min_channel dump0 dump1 y $macro_min_channel \
            cov0 cov2 y $macro_min_channel cov1 cov3 y $macro_min_channel \
            ring1 dump0 x $macro_group_gap ring3 dump1 x $macro_group_gap \
            dump0 cov0 x $macro_group_gap dump1 cov2 x $macro_group_gap \
            cov0 cov1 x $macro_group_gap cov2 cov3 x $macro_group_gap] {
        set value [um [gap $first $second $axis]]
        if {$value < $least - 1e-6} { lappend problems [format "%s to %s %.2f um, under %.0f" $first $second $value $least] }
    }
} else {
    lappend problems "slots missing"
}
result macro_spacing [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "channels, group gaps and column gaps at or above their minimum"}]

# Halos: no row and no cell within the halo
set problems {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            lappend problems "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
    foreach cell $cells {
        if {[$cell getPlacementStatus] eq "NONE"} continue
        set c [$cell getBBox]
        if {[$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
            lappend problems "[$cell getName] lies in the halo of [$inst getName]"
            break
        }
    }
}
result halos [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : [format "%.0f um kept clear round every macro" $macro_halo]}]

# Pins: side, layer and order
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    set pins [$bterm getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $layer $box]
}
set problems {}
set north [concat $north_west_pins $north_centre_pins $north_east_pins]
set sides [list north $north west $west_pins east $east_pins]
set listed {}
foreach {side names} $sides {
    set previous ""
    foreach name $names {
        lappend listed $name
        set place [pin_place $name]
        if {![llength $place]} {
            lappend problems "$name is not placed"
            continue
        }
        lassign $place x y layer box
        switch $side {
            north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set want $north_pin_layer; set along $x }
            west { set on_edge [expr {[$box xMin] == [$die xMin]}]; set want $side_pin_layer; set along $y }
            east { set on_edge [expr {[$box xMax] == [$die xMax]}]; set want $side_pin_layer; set along $y }
        }
        if {!$on_edge} { lappend problems "$name is not on the $side edge" }
        if {$layer ne $want} { lappend problems "$name is on $layer, not $want" }
        if {$previous ne "" && $along <= $previous} { lappend problems "$name is out of order on the $side edge" }
        set previous $along
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} { lappend problems "[$bterm getName] is in no pin list" }
}
set centre [expr {[$die xMax] / 2}]
lassign [pin_place clk_core] clock_x
if {$clock_x ne "" && abs($clock_x - $centre) > round(1.0 * $dbu)} {
    lappend problems [format "clk_core is %.2f um from the centre of the north edge" [um [expr {$clock_x - $centre}]]]
}
result pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "[llength $listed] pins on their edges, layers and order, clk_core at the centre"}]

# Scan chains
set synchronizer_flops {}
foreach line [split [read [open $build_dir/synth/synchronizers.txt]] \n] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} { lappend synchronizer_flops $name }
}
proc clock_port {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} { return [clock_port $input] }
        }
    }
    return ""
}
proc flop_clock {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} { set pin [$inst findITerm CLK_N] }
    return [clock_port $pin]
}
proc through_buffers {net} {
    # Follow port and repair buffers forward to the next real load.
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__buf_* $master] || [string match *__clkbuf_* $master]} {
            set out [$inst findITerm X]
            if {[$out getNet] ne "NULL"} { lappend loads {*}[through_buffers [$out getNet]] }
        } else {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] { lappend loads [list port $bterm] }
    return $loads
}

set problems {}
set lengths {}
set in_chain {}
for {set index 0} {$index < [llength $scan_chain_clocks]} {incr index} {
    set clock [lindex $scan_chain_clocks $index]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL" && $length <= [llength $cells]} {
        set next "NULL"
        foreach item [through_buffers $net] {
            lassign $item kind load
            if {$kind eq "port"} {
                if {[$load getName] eq "scan_out\[$index\]"} { set ended 1 }
                continue
            }
            if {[[$load getMTerm] getName] ne "SCD"} continue
            set inst [$load getInst]
            incr length
            dict set in_chain [$inst getName] $index
            if {[flop_clock $inst] ne $clock} { lappend problems "chain $index holds [$inst getName] on [flop_clock $inst]" }
            if {[string map {\\ {}} [$inst getName]] in $synchronizer_flops} { lappend problems "chain $index holds synchronizer flop [$inst getName]" }
            set next [[$inst findITerm Q] getNet]
        }
        set net $next
    }
    if {$length > 0 && !$ended} { lappend problems "chain $index does not reach scan_out\[$index\]" }
    lappend lengths $length
}
set scan_flops 0
foreach inst $cells {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    incr scan_flops
    if {![dict exists $in_chain [$inst getName]]} { lappend problems "[$inst getName] is in no chain" }
}
set plain_flops 0
foreach inst $cells {
    if {[string match sky130_fd_sc_hd__df* [[$inst getMaster] getName]] && [string map {\\ {}} [$inst getName]] ni $synchronizer_flops} {
        lappend problems "[$inst getName] was not swapped for a scan flop"
    }
}
set core_lengths {}
foreach length $lengths clock $scan_chain_clocks {
    if {$clock eq "clk_core"} { lappend core_lengths $length }
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "clk_core chains are unbalanced: $core_lengths"
}
result scan_chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "lengths $lengths, $scan_flops scan flops, no synchronizer flop"}]

# Signal layers: met1 to met4
set problems {}
if {$signal_min_layer ne "met1" || $signal_max_layer ne "met4"} { lappend problems "flow routes signals on $signal_min_layer to $signal_max_layer" }
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $signal_max_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [odb::dbWire_getShapes $wire] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend problems "[$net getName] runs on [$layer getName]"
            break
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]" }
        }
    }
}
result signal_layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "signals and pins on met1 to met4"}]

puts "$failures of $checks checks failed"
if {$failures} { exit 1 }
