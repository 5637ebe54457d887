# SRAM read and clock path moves on the routed database, judged on the
# extraction that eco.tcl has loaded

# Geometry
proc pin_xy {iterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc centroid {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [pin_xy $iterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The centre of the pins, or the pin nearest to it where the centre lies on a macro
proc sink_centre {iterms} {
    set centre [centroid $iterms]
    if {![on_macro {*}$centre]} { return $centre }
    set best {}
    foreach iterm $iterms {
        set gap [distance $centre [pin_xy $iterm]]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap [pin_xy $iterm]] }
    }
    return [lindex $best 1]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc place_at {inst x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc inst_xy {inst} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A point just outside the macro edge that holds the pin, clear of the halo
proc beside_pin {iterm offset} {
    global macro_halo
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [pin_xy $iterm] x y
    set box [[$iterm getInst] getBBox]
    set gap [expr {$macro_halo + $offset}]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set edges [list \
        [expr {$x - $x0}] [list [expr {$x0 - $gap}] $y] \
        [expr {$x1 - $x}] [list [expr {$x1 + $gap}] $y] \
        [expr {$y - $y0}] [list $x [expr {$y0 - $gap}]] \
        [expr {$y1 - $y}] [list $x [expr {$y1 + $gap}]]]
    set best {}
    foreach {edge point} $edges {
        if {$best eq "" || $edge < [lindex $best 0]} { set best [list $edge $point] }
    }
    return [lindex $best 1]
}

proc on_macro {x y} {
    global macro_halo
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x > [$box xMin] / double($dbu) - $macro_halo && $x < [$box xMax] / double($dbu) + $macro_halo &&
            $y > [$box yMin] / double($dbu) - $macro_halo && $y < [$box yMax] / double($dbu) + $macro_halo} { return 1 }
    }
    return 0
}

# Nets and cells
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *__diode* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

proc is_clock_buffer {inst} {
    return [string match *__clkbuf_* [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock] && ![string match *clkp* [[$inst getMaster] getName]]}]
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_slew {iterm} {
    return [get_property [sta_pin $iterm] slew_max]
}

# The port or clock gate at the head of a tree net, found up through buffers
proc tree_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return [$net getName] }
        set inst [$driver getInst]
        if {![is_clock_buffer $inst]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
}

# A buffer of the same master beside the given one, driven from the same net
set eco_clock_count 0
proc clone_buffer {inst x y {kind ""}} {
    global eco_clock_count
    set block [ord::get_db_block]
    set name [expr {$kind eq "sram" ? "eco_sram_clock" : "eco_clock"}]_$eco_clock_count
    incr eco_clock_count
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm X] connect $net
    place_at $clone $x $y
    return $net
}

proc move_loads {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Clock leaves: tree buffers that drive flops and no other tree buffer
proc drives_flop {net} {
    foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]]} { return 1 }
    }
    return 0
}

proc clock_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
        set loads [net_loads $net]
        if {![llength $loads]} continue
        set leaf 1
        foreach iterm $loads {
            if {[is_clock_buffer [$iterm getInst]]} { set leaf 0; break }
        }
        if {$leaf && [drives_flop $net]} { lappend leaves [$driver getInst] }
    }
    return $leaves
}

# SRAM read registers
# Read data leaves a macro after the falling edge, so each read register and
# its load-enable mux should sit at the data pin. The placer does not hold
# them there, and can leave them hundreds of um away behind chains of
# repeaters (run r21: up to 780 um and twelve repeaters, 1.044 ns of read
# setup slack, and ten data pins over their capacitance limit). A register
# whose read path keeps less than eco_read_slack (ns) at ss moves beside its
# pin with its mux, the repeaters go, and it joins a new leaf near its new
# place. Only those move: every moved register takes its output, its scan
# chain neighbours and its mux select along as long wires, and moving all
# 254 registers that lay over 50 um away left 4,685 shorts in the channel
# mouths and the gaps beside the ring macros (run r24 attempts). A data pin
# over its capacitance limit whose register stays gets a buffer beside it.
set eco_read_reach 50.0
set eco_read_slack 2.3
set eco_read_offset 4.0
set eco_leaf_sinks 16
set eco_read_buffer sky130_fd_sc_hd__buf_4

# {pin slack} of every SRAM read data pin that has a timed path
proc read_slacks {} {
    set slacks {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            set ends [find_timing_paths -through [sta_pin $iterm] -path_delay max -group_path_count 1]
            if {[llength $ends]} { dict set slacks $iterm [expr {[[lindex $ends 0] slack] * 1e9}] }
        }
    }
    return $slacks
}

# SRAM data pins over their capacitance limit, from the checker's report
proc read_pins_over_capacitance {report} {
    report_check_types -max_capacitance -violators > $report
    set pins {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)/(dout[01]\[[0-9]+\])\s} $line -> inst pin]} {
            set macro [[ord::get_db_block] findInst $inst]
            if {$macro eq "NULL"} { error "ECO: no instance $inst in $report" }
            lappend pins [$macro findITerm $pin]
        }
    }
    close $channel
    return $pins
}

proc buffer_read_pins {pins} {
    global eco_read_buffer eco_read_offset
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $eco_read_buffer]
    set count 0
    foreach iterm $pins {
        set data [$iterm getNet]
        set loads [lmap load [$data getITerms] { if {$load eq $iterm} continue; set load }]
        set buffer [odb::dbInst_create $block $master eco_read_buffer_$count]
        set net [odb::dbNet_create $block eco_read_buffer_${count}_net]
        move_loads $loads $net
        [$buffer findITerm A] connect $data
        [$buffer findITerm X] connect $net
        place_at $buffer {*}[beside_pin $iterm $eco_read_offset]
        incr count
    }
    puts "ECO: $count SRAM data pins over their capacitance limit buffered"
}

proc read_chain {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} { return {} }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf)_} $master]} {
            lappend buffers $inst
            set net [[$inst findITerm X] getNet]
            continue
        }
        if {[is_register $inst]} { return [list $buffers $load {} $inst] }
        if {![string match *__mux2_* $master]} { return {} }
        set output [[$inst findITerm X] getNet]
        set registers [net_loads $output]
        if {[llength $registers] != 1 || ![is_register [[lindex $registers 0] getInst]]} { return {} }
        return [list $buffers $load $inst [[lindex $registers 0] getInst]]
    }
}

# The diode repair names a new diode after the count of ANTENNA_ cells in the
# block, and crashes on a name that is still taken once diodes have been
# removed. The highest numbers therefore move into the gaps.
proc remove_diode {inst} {
    global removed_diodes
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} { lappend removed_diodes $number }
    odb::dbInst_destroy $inst
}

proc close_diode_gaps {} {
    global removed_diodes
    set block [ord::get_db_block]
    set numbers [lsort -integer -decreasing [lmap inst [$block getInsts] {
        if {![regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} continue
        set number
    }]]
    foreach gap [lsort -integer $removed_diodes] {
        set highest [lindex $numbers 0]
        if {$highest eq "" || $highest < $gap} break
        [$block findInst ANTENNA_$highest] rename ANTENNA_$gap
        set numbers [lrange $numbers 1 end]
    }
    puts "ECO: [llength $removed_diodes] diodes removed"
}

set removed_diodes {}
proc move_read_registers {slacks} {
    global eco_read_reach eco_read_offset eco_leaf_sinks eco_read_slack
    set block [ord::get_db_block]
    set moved {}
    set removed 0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach iterm [$macro getITerms] {
            if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            if {![llength [net_loads [$iterm getNet]]]} continue
            if {![dict exists $slacks $iterm] || [dict get $slacks $iterm] >= $eco_read_slack} continue
            set chain [read_chain $iterm]
            if {$chain eq ""} {
                puts "ECO: [$macro getName]/[[$iterm getMTerm] getName] has no single read register, left alone"
                continue
            }
            lassign $chain buffers end mux register
            if {[distance [pin_xy $iterm] [pin_xy $end]] <= $eco_read_reach} continue

            # Repeaters out, the mux or register straight on the data net
            set data [$iterm getNet]
            if {[llength $buffers]} {
                $end disconnect
                $end connect $data
                foreach buffer $buffers {
                    set net [[$buffer findITerm X] getNet]
                    foreach load [$net getITerms] {
                        if {[string match *__diode* [[[$load getInst] getMaster] getName]]} { remove_diode [$load getInst] }
                    }
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $net
                    incr removed
                }
            }
            foreach load [$data getITerms] {
                set inst [$load getInst]
                if {[string match *__diode* [[$inst getMaster] getName]] &&
                    [distance [pin_xy $iterm] [inst_xy $inst]] > $eco_read_reach} { remove_diode $inst }
            }

            lassign [beside_pin $iterm $eco_read_offset] x y
            if {$mux ne ""} { place_at $mux $x $y }
            place_at $register $x $y
            dict lappend moved [$macro getName] $register
        }
    }

    # New leaves, each a copy of the nearest leaf on the same tree
    set leaves [clock_leaves]
    set new_leaves 0
    dict for {macro registers} $moved {
        set clock_pins [lmap register $registers { $register findITerm CLK }]
        set clock_pins [lsort -command {apply {{a b} {
            expr {[lindex [pin_xy $a] 0] < [lindex [pin_xy $b] 0] ? -1 : 1}
        }}} $clock_pins]
        set groups [expr {int(ceil([llength $clock_pins] / double($eco_leaf_sinks)))}]
        set size [expr {int(ceil([llength $clock_pins] / double($groups)))}]
        for {set first 0} {$first < [llength $clock_pins]} {incr first $size} {
            set group [lrange $clock_pins $first [expr {$first + $size - 1}]]
            set source [tree_source [[lindex $group 0] getNet]]
            set place [sink_centre $group]
            set nearest ""
            foreach leaf $leaves {
                if {[tree_source [[$leaf findITerm X] getNet]] ne $source} continue
                set gap [distance $place [inst_xy $leaf]]
                if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $leaf] }
            }
            if {$nearest eq ""} { error "ECO: no clock leaf on $source for the read registers of $macro" }
            move_loads $group [clone_buffer [lindex $nearest 1] {*}$place]
            incr new_leaves
        }
        puts "ECO: $macro: [llength $registers] read registers moved to their pins: [lmap register $registers { $register getName }]"
    }
    puts "ECO: [dict size $moved] macros, $removed read data repeaters removed, $new_leaves new clock leaves"
    return [concat {*}[dict values $moved]]
}

# Clock repeaters off their detours
# The tree puts a repeater in a macro gap wherever a tree wire would cross a
# macro, and the gap that it takes can lie far off the way to its loads (run
# r21: 330 um east and 920 um back west, the latest 243 registers at
# 4.78 ns). Such a repeater moves to the corner of the direct route that lies
# off the macros.
set eco_detour_ratio 1.5
set eco_detour_slack 100.0

proc move_detoured_repeaters {} {
    global eco_detour_ratio eco_detour_slack
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *_gap* [$inst getName]] || ![is_clock_buffer $inst]} continue
        set driver [net_driver [[$inst findITerm A] getNet]]
        set loads [net_loads [[$inst findITerm X] getNet]]
        if {$driver eq "NULL" || ![llength $loads]} continue
        set from [pin_xy $driver]
        set to [centroid $loads]
        set here [inst_xy $inst]
        set direct [distance $from $to]
        if {[distance $from $here] + [distance $here $to] <= $eco_detour_ratio * $direct + $eco_detour_slack} continue
        set corner ""
        foreach point [list [list [lindex $to 0] [lindex $from 1]] [list [lindex $from 0] [lindex $to 1]]] {
            if {![on_macro {*}$point]} { set corner $point; break }
        }
        if {$corner eq ""} {
            puts "ECO: [$inst getName] is on a detour and both corners of its route lie on macros"
            continue
        }
        place_at $inst {*}$corner
        puts "ECO: [$inst getName] moved from $here to $corner"
        incr count
    }
    puts "ECO: $count clock repeaters moved off their detours"
}

# SRAM clock pins
# A macro clock pin whose edge is slow, or whose arrival is near the edge of
# its schedule, gets a buffer of its own beside it. A pin that arrives more
# than eco_schedule_early (ns) before the nominal takes it behind its leaf,
# one stage later; any other takes a copy of its leaf on the leaf's own
# input. How far either moves a pin depends on where its nets run (on run
# r21's routes, +0.24 to +0.49 ns behind and -0.10 to +0.15 ns as a copy),
# so once routed and extracted, a pin still outside the guard is moved to
# the other kind. A copy goes beside the pin only where the driver of its
# input is within eco_sram_copy_reach (um); farther off it goes beside that
# driver, so that the long wire to the pin is the copy's own and does not
# slow the other leaves on that net (ring0 and ring2, 740 um off, came 0.2 ns
# late with the copy at the pin).
set eco_clock_slew_limit 0.20
set eco_schedule_guard 0.18
set eco_schedule_early 0.15
set eco_sram_copy_reach 300.0

# Tied clock pins of unused macro ports have no arrival and give ""
proc clock_pin_offset {iterm nominal} {
    set arrival [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise]
    if {![dict exists $arrival clk_core ss]} { return "" }
    return [expr {[dict get $arrival clk_core ss] - $nominal}]
}

# {macro pin offset slew} for each pin that needs a buffer
proc sram_clock_pins {nominal} {
    global eco_clock_slew_limit eco_schedule_guard
    set found {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach name {clk0 clk1} {
            set iterm [$macro findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set offset [clock_pin_offset $iterm $nominal]
            if {$offset eq ""} continue
            set slew [pin_slew $iterm]
            if {$slew > $eco_clock_slew_limit || abs($offset) > $eco_schedule_guard * 1e-9} { lappend found [list $iterm $offset $slew] }
        }
    }
    return $found
}

proc buffer_sram_clocks {pins} {
    global eco_clock_count clock_tree_buffers eco_read_offset eco_schedule_early eco_sram_copy_reach
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster [lindex $clock_tree_buffers end]]
    foreach entry $pins {
        lassign $entry iterm offset slew
        set leaf [[net_driver [$iterm getNet]] getInst]
        lassign [beside_pin $iterm $eco_read_offset] x y
        if {$offset < -$eco_schedule_early * 1e-9} {
            set buffer [odb::dbInst_create $block $master eco_sram_clock_$eco_clock_count]
            set net [odb::dbNet_create $block eco_sram_clock_${eco_clock_count}_net]
            incr eco_clock_count
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$iterm getNet]
            [$buffer findITerm X] connect $net
            place_at $buffer $x $y
            set how "behind"
        } else {
            set parent [net_driver [[$leaf findITerm A] getNet]]
            if {$parent ne "NULL" && [distance [pin_xy $parent] [pin_xy $iterm]] > $eco_sram_copy_reach} {
                lassign [inst_xy [$parent getInst]] x y
            }
            set net [clone_buffer $leaf $x $y sram]
            set how "beside"
        }
        move_loads [list $iterm] $net
        puts [format "ECO: %s/%s at %+.3f ns from nominal, slew %.3f ns, buffer %s %s at %.1f %.1f" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$offset * 1e9}] $slew $how [$leaf getName] $x $y]
    }
    puts "ECO: [llength $pins] SRAM clock pins on buffers of their own"
}

# Clock leaves over the slew limit
# A leaf whose sinks see a slow edge at ss is split in two along its longer
# side, each half with its own copy of the leaf buffer at its centre. The
# wrappers' registers along the macro channels stretch the tree builder's
# clusters of 20 sinks within 150 um to 300 to 820 um. 0.20 ns at ss is about
# 130 ps at tt, against the 150 ps limit.
proc slow_leaves {} {
    global eco_clock_slew_limit
    set found {}
    foreach leaf [clock_leaves] {
        foreach iterm [net_loads [[$leaf findITerm X] getNet]] {
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            if {[pin_slew $iterm] > $eco_clock_slew_limit} { lappend found $leaf; break }
        }
    }
    return $found
}

proc split_leaves {leaves} {
    set count 0
    foreach leaf $leaves {
        set net [[$leaf findITerm X] getNet]
        set sinks [lmap iterm [net_loads $net] { if {[[[$iterm getInst] getMaster] isBlock]} continue; set iterm }]
        if {[llength $sinks] < 2} continue
        set xs [lmap iterm $sinks { lindex [pin_xy $iterm] 0 }]
        set ys [lmap iterm $sinks { lindex [pin_xy $iterm] 1 }]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -real -index 0 [lmap iterm $sinks { list [lindex [pin_xy $iterm] $axis] $iterm }]]
        set half [expr {[llength $sorted] / 2}]
        set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 1 }]
        set second [lmap entry [lrange $sorted $half end] { lindex $entry 1 }]
        move_loads $second [clone_buffer $leaf {*}[sink_centre $second]]
        place_at $leaf {*}[sink_centre $first]
        incr count
    }
    puts "ECO: $count clock leaves split"
}

# Registers on tree nets that also drive tree buffers sit one stage early,
# and a slow one among them moves to the nearest leaf of its tree.
proc slow_branch_sinks {} {
    global eco_clock_slew_limit
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} continue
        set loads [net_loads $net]
        if {![llength [lmap iterm $loads { if {![is_clock_buffer [$iterm getInst]]} continue; set iterm }]]} continue
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "CLK" && [is_register [$iterm getInst]] && [pin_slew $iterm] > $eco_clock_slew_limit} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc move_to_leaves {iterms} {
    set leaves [clock_leaves]
    foreach iterm $iterms {
        set source [tree_source [$iterm getNet]]
        set nearest ""
        foreach leaf $leaves {
            if {[tree_source [[$leaf findITerm X] getNet]] ne $source} continue
            set gap [distance [pin_xy $iterm] [inst_xy $leaf]]
            if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $leaf] }
        }
        if {$nearest eq ""} { error "ECO: no clock leaf on $source for [[$iterm getInst] getName]" }
        move_loads [list $iterm] [[[lindex $nearest 1] findITerm X] getNet]
        puts "ECO: [[$iterm getInst] getName] moved onto [[lindex $nearest 1] getName]"
    }
}

# After the route: an SRAM clock pin on a buffer of its own that is still
# more than the guard off the nominal moves its buffer. A late pin behind a
# leaf goes onto the leaf's input, and an early copy onto a neighbouring
# leaf's output. A late copy beside its pin moves beside the driver of its
# input. Each change is {pin offset buffer net location}.
proc sram_clock_corrections {} {
    global eco_schedule_guard eco_sram_copy_reach
    set nominal [unscheduled_nominal]
    set changes {}
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach name {clk0 clk1} {
            set iterm [$macro findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set offset [clock_pin_offset $iterm $nominal]
            if {$offset eq "" || abs($offset) <= $eco_schedule_guard * 1e-9} continue
            set buffer [[net_driver [$iterm getNet]] getInst]
            if {![string match eco_sram_clock_* [$buffer getName]]} continue
            set input [[$buffer findITerm A] getNet]
            set upstream [[net_driver $input] getInst]
            set target ""
            set location ""
            if {$offset > 0 && [drives_flop $input]} {
                set target [[$upstream findITerm A] getNet]
            } elseif {$offset > 0 && [distance [inst_xy $buffer] [inst_xy $upstream]] > $eco_sram_copy_reach} {
                set target $input
                set location [inst_xy $upstream]
            } elseif {$offset < 0 && ![drives_flop $input]} {
                foreach load [net_loads $input] {
                    set inst [$load getInst]
                    if {$inst ne $buffer && [is_clock_buffer $inst] && [drives_flop [[$inst findITerm X] getNet]]} {
                        set target [[$inst findITerm X] getNet]
                        break
                    }
                }
            }
            if {$target ne ""} { lappend changes [list $iterm $offset $buffer $target $location] }
        }
    }
    return $changes
}

proc apply_sram_clock_corrections {changes} {
    foreach change $changes {
        lassign $change iterm offset buffer net location
        set input [$buffer findITerm A]
        set old [$input getNet]
        if {$old ne $net} {
            $input disconnect
            $input connect $net
        }
        if {$location ne ""} { place_at $buffer {*}$location }
        foreach changed [list $old $net] {
            set wire [$changed getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts [format "ECO: %s/%s at %+.3f ns from nominal, its buffer now on %s at %s" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$offset * 1e9}] [$net getName] [inst_xy $buffer]]
    }
}

proc unscheduled_nominal {} {
    set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
    set total 0.0
    dict for {pin corners} $latencies { set total [expr {$total + [dict get $corners ss]}] }
    return [expr {$total / [dict size $latencies]}]
}

# The moves, measured first, since every edit changes the timing graph
proc clock_read_moves {report_dir} {
    set nominal [unscheduled_nominal]
    set sram_pins [sram_clock_pins $nominal]
    set split [slow_leaves]
    set branch_sinks [slow_branch_sinks]
    set read_slacks [read_slacks]
    set capacitance_pins [read_pins_over_capacitance $report_dir/capacitance_clock_before.rpt]
    puts [format "ECO: nominal clk_core arrival %.3f ns, %d SRAM clock pins, %d leaves and %d branch registers to mend" \
        [expr {$nominal * 1e9}] [llength $sram_pins] [llength $split] [llength $branch_sinks]]

    move_detoured_repeaters
    buffer_sram_clocks $sram_pins
    set moved_registers [move_read_registers $read_slacks]
    buffer_read_pins [lmap iterm $capacitance_pins {
        set register [lindex [read_chain $iterm] 3]
        if {$register ne "" && $register in $moved_registers} continue
        set iterm
    }]
    close_diode_gaps
    split_leaves $split
    move_to_leaves $branch_sinks
    global_connect
}
