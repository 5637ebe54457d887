source flow/settings.tcl
source flow/extraction.tcl
set corner $::env(COMPARE_CORNER)
set corners $corner
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/final/$design.odb"}]
set out_file $::env(COMPARE_OUT)

read_db $odb_file
source flow/libraries.tcl

# Parasitics extracted afresh, not read from the hand-off SPEF
extract_corner $corner
write_spef [file rootname $out_file].spef
read_spef [file rootname $out_file].spef

# Flat constraints as the model sees them
# The functional SDC without its port driver, read before the tree counts as
# built, so that every port delay is a plain one on its clock. The port
# delays drop out below, and the derates go, since the model has neither.
set sdc [open [file rootname $out_file].sdc w]
foreach line [split [read [open constraints/func.sdc]] \n] {
    if {![regexp {^\s*set_driving_cell\s} $line]} { puts $sdc $line }
}
close $sdc
read_sdc [file rootname $out_file].sdc
set_propagated_clock [all_clocks]
unset_timing_derate
set load 0.010
set_load $load [all_outputs]

set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}
set rows [open $out_file w]
puts $rows "load $load"

# Input setup and hold
# Each is the path delay from the port less the capture clock's latency, plus
# the check's own margin, worst over the endpoints.
foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port in [dict values $clock_ports]} continue
    set worst {}
    foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay min_max \
                -group_path_count 1000000 -endpoint_path_count 1] {
            set edge [$end target_clk_edge]
            if {$edge eq "NULL"} continue
            set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            if {[$end min_max] eq "max"} {
                set kind setup
                set value [expr {$delay - [$end target_clk_delay] + [$end margin]}]
            } else {
                set kind hold
                set value [expr {[$end target_clk_delay] - $delay + [$end margin]}]
            }
            set key [list $kind $port [dict get $clock_ports [get_name [$edge clock]]] [$edge transition] $rf]
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
        }
    }
    dict for {key value} $worst { puts $rows [format "%s %s %s %s %s %.5f" {*}$key [expr {$value * 1e9}]] }
}

# Clock to output, the latest arrival at the port after the launching edge
foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    set worst {}
    foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay max \
                -group_path_count 100 -endpoint_path_count 100] {
            set tag [[[$end path] start_path] tag]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} { error "$port: no launching clock in path tag $tag" }
            set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set value [expr {[$end data_arrival_time] - $launch}]
            set key [list clock_to_output $port [dict get $clock_ports $clock] $mark $rf]
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} { dict set worst $key $value }
        }
    }
    dict for {key value} $worst { puts $rows [format "%s %s %s %s %s %.5f" {*}$key [expr {$value * 1e9}]] }
}
close $rows
