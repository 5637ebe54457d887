source flow/settings.tcl
set out_dir $build_dir/cts
file mkdir $out_dir

read_db $build_dir/place/$design.odb
source flow/libraries.tcl
read_sdc constraints/flow.sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. We take their clock pins off the net here and hang
# them on register leaves once the tree is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_net [[$inst findITerm clk0] getNet]
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $clock_net} continue
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_pins]"

# Registers between and below the macro tiers
# The tree builder times its wires straight across the macros, while the
# routes go round them, and in run r07 the global router sent its trunks to
# the channels on detours of up to 7 mm through the gaps. Registers that sit
# under an upper-tier macro are taken off clk_core here and get trees of their
# own, each fed by a trunk that we lay out along the north band and down one
# gap between the macros.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set upper_boxes {}
set lower_boxes {}
foreach box $macro_boxes {
    set below 0
    foreach other $macro_boxes {
        if {[$other yMax] <= [$box yMin] && [$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]} { set below 1 }
    }
    if {$below} { lappend upper_boxes $box } else { lappend lower_boxes $box }
}
set band_y 0
foreach box $upper_boxes { set band_y [expr {max($band_y, [$box yMax])}] }
set band_y [expr {$band_y + int($clock_trunk_margin * $dbu)}]

# Drops: the gaps between two upper-tier macros side by side and of the same
# height. The step between dump1 and cov2 is left out, because the wires from
# the north band to the MAC lanes fill its vertical tracks, and on the
# global routes of run r08 the global router sent every trunk through it the
# long way round.
set drops {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set sides {}
    foreach upper $upper_boxes {
        if {[$upper yMin] >= [$box yMax] || [$upper yMax] <= [$box yMin]} continue
        if {abs([$upper xMax] - [$box xMin]) <= $dbu || abs([$upper xMin] - [$box xMax]) <= $dbu} {
            lappend sides [list [$upper yMin] [$upper yMax]]
        }
    }
    if {[llength $sides] == 2 && [lindex $sides 0] eq [lindex $sides 1]} {
        lappend drops [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
    }
}
set drops [lsort -unique -integer -index 0 $drops]
puts "clock drops at x = [lmap drop $drops { expr {[lindex $drop 0] / $dbu} }] um"

# A register is under a tier when it lies below the bottom of one of the
# tier's macros within clock_field_reach in x. Registers under the upper tier
# join the group of the nearest drop, those under the lower tier too the
# group below it.
proc ceiling {boxes x} {
    set reach [expr {int($::clock_field_reach * $::dbu)}]
    set ceiling -1
    foreach box $boxes {
        if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach} { set ceiling [expr {max($ceiling, [$box yMin])}] }
    }
    return $ceiling
}
set core_net [[$block findBTerm clk_core] getNet]
set groups {}
foreach iterm [$core_net getITerms] {
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set upper [ceiling $upper_boxes $x]
    if {$upper < 0 || $y >= $upper} continue
    set level [expr {$y < [ceiling $lower_boxes $x] ? "south" : $upper}]
    set nearest 0
    for {set index 1} {$index < [llength $drops]} {incr index} {
        if {abs([lindex $drops $index 0] - $x) < abs([lindex $drops $nearest 0] - $x)} { set nearest $index }
    }
    dict lappend groups [list $nearest $level] $iterm
    $iterm disconnect
}

# Large groups are cut from west to east into parts of at most
# clock_group_size registers, so that each tree below a trunk stays shallow.
set parts {}
dict for {key sinks} $groups {
    set count [expr {int(ceil([llength $sinks] / double($clock_group_size)))}]
    set placed [lmap iterm $sinks { lassign [$iterm getAvgXY] found x y; list $iterm $x $y }]
    set placed [lsort -integer -index 1 $placed]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $placed] / $count}]
        set last [expr {($part + 1) * [llength $placed] / $count - 1}]
        dict set parts [list {*}$key $part] [lmap item [lrange $placed $first $last] { lindex $item 0 }]
    }
}
set groups $parts
dict for {key sinks} $groups { puts "clock group drop [lindex $key 0] level [lindex $key 1] part [lindex $key 2]: [llength $sinks] registers" }

# Trees for the north band
# No dummy loads, since the tree builder finds no physical master for them
# here (CTS-0118).
set_placement_padding -global -right $cell_padding_sites
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_tree_buffers -root_buf $clock_tree_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_tree_cluster_size \
    -sink_clustering_max_diameter $clock_tree_cluster_diameter \
    -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
    -distance_between_buffers $clock_tree_buffer_distance -dont_use_dummy_load -apply_ndr none

# Root buffers beside the clock ports
# The tree builder puts the roots near the sinks' centre, which leaves the port
# driving a millimetre of wire with the SDC's buf_4. We move them to the pin.
foreach port {clk_core clk_fe pclk} {
    set bterm [$block findBTerm $port]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set margin [expr {int(4 * $row_height * $dbu)}]
    set x [expr {max([$core xMin] + $margin, min(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMax] - 10 * $margin))}]
    set y [expr {max([$core yMin] + $margin, min(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMax] - $margin))}]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        $inst setLocation $x $y
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMax] - int(8 * $row_height * $dbu)}]

# Trunks
# Each drop has one stem, which runs from below the port down to the band
# above the upper tier, along it to the drop and down the gap into the
# channel, so that one clock wire passes each gap. Each group's branch goes on
# from the stem's end to its own height and along the channel to its tap,
# whose net gets the group's tree.
proc trunk_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_trunk_buffer] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}
proc box_holds_macro {x0 y0 x1 y1} {
    set halo [expr {int($::macro_halo * $::dbu)}]
    foreach box $::macro_boxes {
        if {min($x0, $x1) < [$box xMax] + $halo && max($x0, $x1) > [$box xMin] - $halo &&
            min($y0, $y1) < [$box yMax] + $halo && max($y0, $y1) > [$box yMin] - $halo} { return 1 }
    }
    return 0
}
proc path_point {vertices distance} {
    foreach vertex [lrange $vertices 0 end-1] next [lrange $vertices 1 end] {
        lassign $vertex d0 x0 y0
        lassign $next d1 x1 y1
        if {$distance <= $d1} {
            set t [expr {$d1 > $d0 ? ($distance - $d0) / ($d1 - $d0) : 0.0}]
            return [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
        }
    }
    return [lrange [lindex $vertices end] 1 2]
}

# Buffers along a path of x y pairs, each as far from the last as the
# spacing allows while the box between the two holds no macro, so that
# neither way round a corner crosses one. The path's first point already has
# its driver, and its last point gets a buffer too.
proc lay_trunk {path name net} {
    set spacing [expr {$::clock_trunk_spacing * $::dbu}]
    set vertices {}
    set travelled 0.0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        if {$x1 eq ""} break
        lappend vertices [list $travelled $x0 $y0]
        set travelled [expr {$travelled + hypot($x1 - $x0, $y1 - $y0)}]
    }
    lappend vertices [list $travelled {*}[lrange $path end-1 end]]
    set points [list [lindex $vertices 0]]
    while {[lindex $points end 0] < $travelled} {
        lassign [lindex $points end] reached x0 y0
        set reach [expr {$reached + $spacing}]
        set candidates {}
        foreach vertex $vertices {
            if {[lindex $vertex 0] > $reached && [lindex $vertex 0] <= $reach} { lappend candidates $vertex }
        }
        if {$reach < $travelled} { lappend candidates [list $reach {*}[path_point $vertices $reach]] }
        foreach candidate [lsort -real -decreasing -index 0 $candidates] {
            if {![box_holds_macro $x0 $y0 {*}[lrange $candidate 1 2]]} break
        }
        lappend points $candidate
    }
    set insts {}
    foreach point [lrange $points 1 end] {
        lassign $point distance x y
        set inst [trunk_buffer ${name}_[llength $insts] $x $y $net]
        set net [[$inst findITerm X] getNet]
        lappend insts $inst
    }
    return $insts
}

# Group centres. The tap goes to the register nearest the centre, since the
# centre itself can lie on a macro.
set taps {}
dict for {key sinks} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $sinks]}]
    set centre_y [expr {$sum_y / [llength $sinks]}]
    set nearest 1e18
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            dict set taps $key [list $x $y]
        }
    }
}

# The stem of each drop ends at the highest of its groups' taps. Its first
# buffer sits below the port.
set trunk_heads {}
set tap_nets {}
set group_index 0
for {set drop 0} {$drop < [llength $drops]} {incr drop} {
    lassign [lindex $drops $drop] drop_x drop_top
    set keys [lmap key [dict keys $groups] { if {[lindex $key 0] != $drop} continue; set key }]
    if {[llength $keys] == 0} continue
    set stem_y [tcl::mathfunc::max {*}[lmap key $keys { lindex [dict get $taps $key] 1 }]]
    set stem [trunk_buffer clk_core_stem${drop}_head $root_x $root_y $core_net]
    set stem [concat [list $stem] [lay_trunk [list $root_x $root_y $root_x $band_y $drop_x $band_y $drop_x $stem_y] \
        clk_core_stem$drop [[$stem findITerm X] getNet]]]
    puts "clock stem $drop: [llength $stem] buffers to x [expr {$drop_x / $dbu}] um"
    set stem_net [[[lindex $stem end] findITerm X] getNet]

    foreach key $keys {
        lassign [dict get $taps $key] tap_x tap_y
        set name clk_core_trunk$group_index
        set branch [lay_trunk [list $drop_x $stem_y $drop_x $tap_y $tap_x $tap_y] $name $stem_net]
        if {[llength $branch] == 0} {
            set branch [list [trunk_buffer ${name}_0 $drop_x $stem_y $stem_net]]
        }
        set tap [lindex $branch end]
        $tap rename ${name}_tap
        set net [[$tap findITerm X] getNet]
        $net rename ${name}_tap_net
        foreach iterm [dict get $groups $key] { $iterm connect $net }
        lappend tap_nets [$net getName]
        dict set trunk_heads $key [lindex $branch 0]
        puts "clock branch $group_index: [llength $branch] buffers to [llength [dict get $groups $key]] registers"
        incr group_index
    }
}

write_db $out_dir/trunks.odb
