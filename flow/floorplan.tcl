source flow/settings.tcl
set out_dir $build_dir/floorplan

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_verilog $build_dir/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Netlist areas
set synchronizer_flops {}
foreach line [split [read [open $build_dir/synth/synchronizers.txt]] \n] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} { lappend synchronizer_flops $name }
}

set cell_area 0.0
set scan_delta 0.0
set flop_count 0
set macro_area 0.0
set macro_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macro_insts $inst
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^sky130_fd_sc_hd__df(\w+)$} [$master getName] -> kind] && $name ni $synchronizer_flops} {
        set twin [$db findMaster sky130_fd_sc_hd__sdf$kind]
        if {$twin eq "NULL"} { error "no scan twin for [$master getName] ($name)" }
        set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
        set scan_delta [expr {$scan_delta + $twin_area - $area}]
        incr flop_count
    }
}

# Scan netlist area: A_scan = A_synth + sum over scan flops of (A_twin - A_flop),
# which is 6.256 um2 a flop for the dfxtp and dfrtp that synthesis gives.
set scan_area [expr {$cell_area + $scan_delta}]

# Tap area: one tap of area A_tap every 2 * tap_distance in each row, so
# taps = f_tap * (core - halo-blocked area), f_tap = A_tap / (2 * d * h_row).
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set tap_fraction [expr {$tap_area / (2.0 * $tap_distance * $row_height)}]
set halo_area 0.0
foreach inst $macro_insts {
    set master [$inst getMaster]
    set halo_area [expr {$halo_area + ([$master getWidth] / double($dbu) + 2 * $macro_halo) * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
}

# Core area for the target: (A_scan + A_macro + f_tap * (A_core - A_halo)) / A_core = util
set core_target [expr {($scan_area + $macro_area - $tap_fraction * $halo_area) / ($target_utilization - $tap_fraction)}]

# Die 2:1 with a margin m round the core: (W - 2m)(W/2 - 2m) = A_core
set margin $die_core_margin
set die_width [expr {3 * $margin + sqrt($margin * $margin + 2 * $core_target)}]

# Macro arrangement, west to east: ring columns, dump, cov columns
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size sky130_sram_2kbyte_1rw1r_32x512_8] wide_width wide_height
lassign [master_size sky130_sram_1kbyte_1rw1r_32x256_8] narrow_width narrow_height
set fixed_width [expr {2 * $macro_edge_gap + 3 * $wide_width + 2 * $narrow_width + $macro_min_channel}]
set macros_width [expr {$fixed_width + 3 * $macro_group_gap + 6 * $site_width}]
set macros_height [expr {2 * $macro_edge_gap + 2 * $narrow_height + $cov_tier_channel + 2 * $macro_top_pitch}]

set core_width [expr {$die_width - 2 * $margin}]
set sized_by "utilization"
if {$core_width < $macros_width} {
    set core_width $macros_width
    set die_width [expr {$core_width + 2 * $margin}]
    set sized_by "macro arrangement"
}
set die_height [expr {$die_width / 2.0}]
if {$die_height - 2 * $margin < $macros_height} {
    set die_height [expr {$macros_height + 2 * $margin}]
    set die_width [expr {2 * $die_height}]
    set sized_by "macro arrangement"
}

# Die on the site grid, core on whole sites and rows
# The outline was fixed at RTL freeze. The derivation above is only reported,
# so that a netlist change shows as utilization and never moves the die.
set derived_width [expr {ceil($die_width / (2 * $site_width)) * 2 * $site_width}]
set die_width $frozen_die_width
set die_height $frozen_die_height
set sized_by "frozen outline"
set core_llx [expr {ceil($margin / $site_width) * $site_width}]
set core_lly [expr {ceil($margin / $row_height) * $row_height}]
set core_urx [expr {$die_width - $core_llx}]
set core_ury [expr {$core_lly + floor(($die_height - 2 * $core_lly) / $row_height) * $row_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/make_tracks.tcl

# Macro columns. Width beyond the minimum widens the three 100 um gaps alike.
proc on_site {x} {
    global site_width
    return [expr {ceil($x / $site_width - 1e-9) * $site_width}]
}
set core_width [expr {$core_urx - $core_llx}]
set slack [expr {max(0.0, ($core_width - $macros_width) / 3.0)}]
set wide_gap [expr {$macro_group_gap + $slack}]
set column_x(ring,0) [on_site [expr {$core_llx + $macro_edge_gap}]]
set column_x(ring,1) [on_site [expr {$column_x(ring,0) + $wide_width + $macro_min_channel}]]
set column_x(dump,0) [on_site [expr {$column_x(ring,1) + $wide_width + $wide_gap}]]
set column_x(cov,0) [on_site [expr {$column_x(dump,0) + $wide_width + $wide_gap}]]
set column_x(cov,1) [on_site [expr {$column_x(cov,0) + $narrow_width + $wide_gap}]]

# Tiers. Each top edge sits 0.8 um above a multiple of 6.9 um, a grid on
# which the SRAM pins were seen to route.
proc top_on_grid {bottom height} {
    global macro_top_pitch macro_top_offset
    set top [expr {$bottom + $height}]
    set top [expr {ceil(($top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    return [expr {round(($top - $height) * 1000) / 1000.0}]
}
set tier_y(ring,0) [top_on_grid [expr {$core_lly + $macro_edge_gap}] $wide_height]
set tier_y(ring,1) [top_on_grid [expr {$tier_y(ring,0) + $wide_height + $ring_tier_channel}] $wide_height]
set tier_y(dump,0) $tier_y(ring,0)
set tier_y(dump,1) $tier_y(ring,1)
set tier_y(cov,0) [top_on_grid [expr {$core_lly + $macro_edge_gap}] $narrow_height]
set tier_y(cov,1) [top_on_grid [expr {$tier_y(cov,0) + $narrow_height + $cov_tier_channel}] $narrow_height]

# Macros by query: every SRAM instance must fill exactly one slot.
set placed {}
foreach {slot master group tier column orientation} $macro_slots {
    set found {}
    foreach inst $macro_insts {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [regexp "^${slot}\[./\]" $name]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "slot $slot ($master): found [llength $found] instances" }
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $column_x($group,$column) $tier_y($group,$tier)] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
}
if {[llength $placed] != [llength $macro_insts]} { error "[llength $macro_insts] SRAMs in the netlist, [llength $placed] slots" }

# Rows are cut round each macro, so the halo holds no cell.
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source $pin_file
set die_top [expr {$die_height}]
proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
proc place_row {names x0 x1 y layer size} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($x1 - $x0) / double($count - 1) : 0}]
    set i 0
    foreach name $names {
        set x [on_track [expr {$x0 + $i * $step}] 0.23 0.46]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        incr i
    }
}
proc place_column {names x y0 y1 layer size} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($y1 - $y0) / double($count - 1) : 0}]
    set i 0
    foreach name $names {
        set y [on_track [expr {$y0 + $i * $step}] 0.34 0.68]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
        incr i
    }
}
set centre [expr {$die_width / 2.0}]
set north_size {0.28 1.0}
set side_size {1.0 0.3}
set pin_step 4.6
place_row $north_west_pins [expr {$core_llx + 50}] [expr {$centre - 2 * $pin_step}] $die_top $north_pin_layer $north_size
place_row $north_centre_pins $centre [expr {$centre + $pin_step}] $die_top $north_pin_layer $north_size
place_row $north_east_pins [expr {$centre + 3 * $pin_step}] [expr {$core_urx - 50}] $die_top $north_pin_layer $north_size

# Side pins sit in the logic band above the upper macro tier.
set band_low [expr {$tier_y(cov,1) + $narrow_height + 50}]
set band_high [expr {$core_ury - 50}]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set west_span [expr {[llength $west_pins] * 10.0}]
place_column $west_pins 0 [expr {$band_middle - $west_span / 2}] [expr {$band_middle + $west_span / 2}] $side_pin_layer $side_size
set east_span [expr {[llength $east_pins] * 10.0}]
place_column $east_pins $die_width [expr {$band_middle - $east_span / 2}] [expr {$band_middle + $east_span / 2}] $side_pin_layer $side_size

# Sizing record for the check
set tap_total 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { set tap_total [expr {$tap_total + $tap_area}] }
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {($scan_area + $tap_total + $macro_area) / $core_area}]
odb::dbDoubleProperty_create $block scan_area_estimate $scan_area
odb::dbStringProperty_create $block sized_by $sized_by

set report [open $out_dir/floorplan.rpt w]
puts $report [format "die                  %.2f x %.2f um" $die_width $die_height]
puts $report [format "core                 %.2f %.2f %.2f %.2f um" $core_llx $core_lly $core_urx $core_ury]
puts $report "sized by             $sized_by"
puts $report [format "derived die width    %.2f um" $derived_width]
puts $report [format "synthesis cells      %.0f um2" $cell_area]
puts $report [format "scan flops           %d, +%.0f um2" $flop_count $scan_delta]
puts $report [format "scan netlist         %.0f um2" $scan_area]
puts $report [format "taps                 %.0f um2" $tap_total]
puts $report [format "macros               %.0f um2" $macro_area]
puts $report [format "utilization          %.2f %%" [expr {100 * $utilization}]]
close $report
puts [read [open $out_dir/floorplan.rpt]]

write_db $out_dir/$design.odb
