source flow/settings.tcl
set out_dir $build_dir/handoff
file mkdir $out_dir

read_db $build_dir/final/$design.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Rectangles covering the boxes of keep that no box of cut touches, found
# slab by slab along x. Boxes are {x0 y0 x1 y1}.
proc subtract {keep cut} {
    set xs {}
    foreach box [concat $keep $cut] { lappend xs [lindex $box 0] [lindex $box 2] }
    set xs [lsort -integer -unique $xs]
    set slabs {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        set spans {}
        foreach box $keep {
            if {[lindex $box 0] <= $x0 && [lindex $box 2] >= $x1} { lappend spans [list [lindex $box 1] [lindex $box 3]] }
        }
        foreach box $cut {
            if {[lindex $box 0] >= $x1 || [lindex $box 2] <= $x0} continue
            set y0 [lindex $box 1]
            set y1 [lindex $box 3]
            set left {}
            foreach span $spans {
                lassign $span a b
                if {$b <= $y0 || $a >= $y1} { lappend left $span; continue }
                if {$a < $y0} { lappend left [list $a $y0] }
                if {$b > $y1} { lappend left [list $y1 $b] }
            }
            set spans $left
        }
        lappend slabs [list $x0 $x1 [lsort -index 0 -integer $spans]]
    }

    # Neighbouring slabs with the same spans become one rectangle.
    set boxes {}
    set open {}
    foreach slab $slabs {
        lassign $slab x0 x1 spans
        if {$open ne "" && [lindex $open 1] == $x0 && [lindex $open 2] eq $spans} {
            lset open 1 $x1
            continue
        }
        if {$open ne ""} { lappend boxes $open }
        set open $slab
    }
    if {$open ne ""} { lappend boxes $open }
    set rects {}
    foreach box $boxes {
        lassign $box x0 x1 spans
        foreach span $spans { lappend rects [list $x0 [lindex $span 0] $x1 [lindex $span 1]] }
    }
    return $rects
}

# Port shapes by layer, and the edge each one touches
set ports {}
set pin_file [open $out_dir/$design.pins w]
puts $pin_file "# port  direction  layer  x_um  y_um  edge"
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
    set bterm [$block findBTerm $name]
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
            } else {
                error "$name: pin at [um [$box xMin]] [um [$box yMin]] is on no die edge"
            }
            puts $pin_file [format "%-20s %-6s %-5s %10s %10s  %s" $name [string tolower [$bterm getIoType]] $layer \
                [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] $edge]
        }
    }
    if {![dict size $shapes]} { error "$name has no pin shape" }
    dict set ports $name $shapes
}
close $pin_file

foreach net_name [list $power_net $ground_net] {
    if {![dict exists $ports $net_name]} { error "$net_name has no block pin" }
}

# Obstructions
# Signal layers are closed over the whole block except a window of one
# spacing round each pin on its own layer, so that the chip's wire can reach
# the pin. Other nets' metal inside the block keeps at least that distance
# from the pin, so the window exposes none of it.
set whole [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set obstructions {}
foreach layer_name {met1 met2 met3 met4} {
    set spacing [[$tech findLayer $layer_name] getSpacing]
    set windows {}
    dict for {name shapes} $ports {
        if {![dict exists $shapes $layer_name]} continue
        foreach box [dict get $shapes $layer_name] {
            lassign $box x0 y0 x1 y1
            lappend windows [list [expr {max($x0 - $spacing, [$die xMin])}] [expr {max($y0 - $spacing, [$die yMin])}] \
                [expr {min($x1 + $spacing, [$die xMax])}] [expr {min($y1 + $spacing, [$die yMax])}]]
        }
    }
    dict set obstructions $layer_name [subtract $whole $windows]
}

# The met5 straps between the supply pins stay metal of the block, so they are
# obstructions, or the chip could route its own met5 across them.
set straps {}
set supply_pins {}
foreach net_name [list $power_net $ground_net] {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    if {[dict exists $ports $net_name met5]} { lappend supply_pins {*}[dict get $ports $net_name met5] }
}
dict set obstructions met5 [subtract $straps $supply_pins]

# Abstract
set lef [open $out_dir/$design.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design\n  CLASS BLOCK ;\n  FOREIGN $design 0 0 ;\n  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
dict for {name shapes} $ports {
    set bterm [$block findBTerm $name]
    set use [$bterm getSigType]
    if {$use ni {POWER GROUND CLOCK}} { set use SIGNAL }
    puts $lef "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE $use ;"
    puts $lef "    PORT"
    dict for {layer_name boxes} $shapes {
        puts $lef "      LAYER $layer_name ;"
        foreach box $boxes { puts $lef "        RECT [join [lmap value $box { um $value }]] ;" }
    }
    puts $lef "    END\n  END $name"
}
puts $lef "  OBS"
dict for {layer_name boxes} $obstructions {
    if {![llength $boxes]} continue
    puts $lef "    LAYER $layer_name ;"
    foreach box $boxes { puts $lef "      RECT [join [lmap value $box { um $value }]] ;" }
}
puts $lef "  END\nEND $design\n\nEND LIBRARY"
close $lef

# Netlists
# The power-aware netlist keeps every instance for LVS. The plain one leaves
# out the cells that have no logic function.
write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $out_dir/$design.v
