source flow/settings.tcl
source flow/extraction.tcl
set corner $::env(HANDOFF_CORNER)
set corners $corner
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
if {![info exists ::env(HANDOFF_RUN)]} { error "HANDOFF_RUN must name the run that made the database" }
set run $::env(HANDOFF_RUN)
set out_dir $build_dir/handoff
set work_dir $out_dir/work
file mkdir $work_dir

read_db $build_dir/final/$design.odb
source flow/libraries.tcl

# Parasitics of this corner
# The functional session extracts, the shift session reads its SPEF.
set spef $out_dir/${design}_$corner.spef
if {$mode eq "func"} {
    extract_corner $corner
    write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Stand-alone SDC
# The mode's SDC with each budget written as a number, counted from the
# register that at_mean_arrival picks. A -max delay counts from its late
# arrival and a -min delay from its early one, as OpenSTA reads a reference pin.
set edges {}
set lines {}
foreach line [split [string trimright [read [open constraints/$mode.sdc]]] \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend lines "# The clock tree is built, and the budgets below count from the rising arrival at" \
            "# the register nearest each clock's mean arrival, in the routed database of run $run" \
            "# at $corner (ns):"
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            set pin [lindex [at_mean_arrival $clock] end]
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            dict set edges $clock [list $early $late]
            lappend lines [format "#   %-9s early %6.3f  late %6.3f  %s" $clock $early $late [get_full_name $pin]]
        }
        lappend lines "set_propagated_clock \[all_clocks\]"
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        set reference($variable) $clock
        continue
    }
    if {[regexp {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(min|max)\s+(\S+)\s+(.*)$} $line \
            -> indent command variable side value rest]} {
        set clock $reference($variable)
        set arrival [lindex [dict get $edges $clock] [expr {$side eq "max"}]]
        set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        lappend lines [format "%s%s -clock %s -%s %.3f %s" $indent $command $clock $side $value $rest]
        continue
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|sdc\.tcl|\{\*\}} $line]} {
        error "constraints/$mode.sdc: no stand-alone form for: $line"
    }
    lappend lines $line
}
set lines [linsert $lines 1 "# Hand-off copy for $corner, which needs no sign-off install (run $run)"]
set sdc [open $out_dir/${design}_${mode}_$corner.sdc w]
puts $sdc [join $lines \n]
close $sdc

if {$mode ne "func"} { exit }

# Skew schedule at this corner
# Offsets count from the nominal arrival, the mean of the unscheduled clk_core
# registers (every one but the SRAMs), as the final clock report takes it.
# The groups are the clock tree stage's.
set schedule {
    sram 0.0 {*.macro/clk0 *.macro/clk1}
    "Each SRAM sits on the leaf level of its read registers, which the read data hold at the macros needs. Read data leaves after the falling edge, so an earlier clock would buy no setup."
}
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
set total 0.0
dict for {pin corner_latencies} $latencies { set total [expr {$total + [dict get $corner_latencies $corner]}] }
set nominal [expr {$total / [dict size $latencies]}]

set rows [open $work_dir/skew_$corner.txt w]
puts $rows "run $run"
puts $rows [format "nominal %.4f %d" [expr {$nominal * 1e9}] [dict size $latencies]]
foreach {group target patterns reason} $schedule {
    puts $rows "group $group $target $reason"
    set count 0
    foreach pin [get_pins -quiet $patterns] {
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $arrival clk_core]} continue
        puts $rows [format "pin %s %s %.4f" $group [get_full_name $pin] [expr {([dict get $arrival clk_core $corner] - $nominal) * 1e9}]]
        incr count
    }
    if {$count == 0} { error "scheduled group $group has no clocked pin" }
}
close $rows
