source flow/settings.tcl
source flow/extraction.tcl
source flow/listed_figures.tcl
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "ss"}]
set corners $corner
set odb_file $build_dir/final/$design.odb
if {[info exists ::env(CHECK_ODB)]} { set odb_file $::env(CHECK_ODB) }
set out_dir [file dirname $odb_file]

# The typical corner serves only the clock pin slew
set cell_lib(tt) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib(tt) $sram_libs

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

set failed 0
if {$corner ne "tt"} { source flow/clock_figures.tcl }

# Listed figures
# Each miss that signoff/pending lists must not grow. Clock pin slew is read
# at tt over the register clock pins, against the 150 ps limit, and the
# slowest SRAM clock pin is reported beside it.
set figures {}
if {$corner eq "ss"} {
    set figures [list \
        insertion_ns "clk_core insertion delay" [expr {$latest * 1e9}] <= ns \
        skew_ns "clk_core skew" [expr {($slowest - $earliest) * 1e9}] <= ns \
        schedule_error_ns "arrival off schedule" $worst_error <= ns \
        sram_read_setup_ns "SRAM read setup slack" $worst_read >= ns \
        capacitance_pins "pins over capacitance" [sta::max_capacitance_violation_count] <= pins]
} elseif {$corner eq "tt"} {
    set clock_pins {}
    set slowest_edge 0.0
    set slowest_edge_pin ""
    set slowest_macro_edge 0.0
    set slowest_macro_pin ""
    set over 0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {[get_property $pin slew_max] * 1e3}]
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            if {$slew > $slowest_macro_edge} {
                set slowest_macro_edge $slew
                set slowest_macro_pin [get_full_name $pin]
            }
            continue
        }
        lappend clock_pins $pin
        if {$slew > 150.0} { incr over }
        if {$slew > $slowest_edge} {
            set slowest_edge $slew
            set slowest_edge_pin [get_full_name $pin]
        }
    }
    if {![llength $clock_pins]} { error "no register clock pin" }
    set figures [list \
        clock_pin_slew_ps "clock pin slew" $slowest_edge <= ps \
        clock_pins_over "clock pins over 150 ps" $over <= pins]
}
set listed {}
foreach {key name value relation unit} $figures {
    if {[dict exists $listed_figures $key]} { lappend listed $name $value $relation [dict get $listed_figures $key] $unit }
}
if {[llength $figures]} {
    set lines [list "listed figures at $corner, $wires"]
    if {![llength $listed]} { lappend lines "none of this corner's figures is listed" }
    if {$corner eq "tt"} {
        lappend lines "slowest clock edge at $slowest_edge_pin, [llength $clock_pins] register clock pins" \
            [format "slowest SRAM clock edge at %s, %.2f ps" $slowest_macro_pin $slowest_macro_edge]
    }
    foreach {name value relation limit unit} $listed {
        set verdict [expr "$value $relation $limit" ? {"PASS"} : {"FAIL"}]
        if {$verdict eq "FAIL"} { incr failed }
        set number [expr {$unit eq "pins" ? "%8d" : "%8.3f"}]
        lappend lines [format "%-24s $number %-4s listed %s $number  %s" $name $value $unit $relation $limit $verdict]
    }
    set report [open $out_dir/listed_$corner.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}
if {$failed} { exit 1 }
