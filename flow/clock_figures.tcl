# Clock tree, schedule, hold buffer and SRAM read figures against their limits,
# in a session with the design, its parasitics and func.sdc loaded
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Unscheduled clk_core registers
# Each register's arrival is the midpoint of its early and late latency; the
# insertion delay is the latest late arrival.
set latest 0.0
set latest_pin ""
set earliest 1.0
set earliest_pin ""
set slowest 0.0
set slowest_pin ""
set total 0.0
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
dict for {pin corners} $latencies {
    set latency [dict get $corners $corner]
    if {$latency < $earliest} {
        set earliest $latency
        set earliest_pin [get_full_name $pin]
    }
    if {$latency > $slowest} {
        set slowest $latency
        set slowest_pin [get_full_name $pin]
    }
    set total [expr {$total + $latency}]
    set vertex [lindex [$pin vertices] 0]
    dict for {key time} [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max] {
        if {[lindex $key 0] eq "clk_core" && [lindex $key 1] eq $corner && $time > $latest} {
            set latest $time
            set latest_pin [get_full_name $pin]
        }
    }
}
set nominal [expr {$total / [dict size $latencies]}]

# Scheduled groups: every SRAM clock pin at 0 ns from the nominal arrival
set schedule {
    sram 0.0 "SRAM read data leaves the macros after the falling edge, so the read paths already hold their margin with the macros on time; scheduling them early buys nothing"
}
set group_lines {}
set pin_lines {}
set worst_error 0.0
set worst_target 0.0
foreach {group target reason} $schedule {
    set low 1.0
    set high -1.0
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin {clk0 clk1} {
            set sta_pin [get_pins -quiet [$inst getName]/$pin]
            if {$sta_pin eq ""} continue
            set arrival [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
            if {![dict exists $arrival clk_core]} continue
            set offset [expr {([dict get $arrival clk_core $corner] - $nominal) * 1e9}]
            set low [expr {min($low, $offset)}]
            set high [expr {max($high, $offset)}]
            set worst_error [expr {max($worst_error, abs($offset - $target))}]
            incr count
            lappend pin_lines [format "%-6s %-20s %8.3f %8.3f" $group [get_full_name $sta_pin] $target $offset]
        }
    }
    if {$count == 0} { error "scheduled group $group has no clock pin" }
    set worst_target [expr {max($worst_target, abs($target))}]
    lappend group_lines [format "%-6s %8.3f %8.3f %8.3f %4d  %s" $group $target $low $high $count $reason]
}

# Skew schedule for hand-off, from ss
if {$corner eq "ss"} {
    set schedule_file [open $out_dir/skew_schedule.txt w]
    puts $schedule_file "# clk_core skew schedule, offsets in ns from the nominal arrival [format %.3f [expr {$nominal * 1e9}]] ns"
    puts $schedule_file "# (mean arrival of the unscheduled registers at ss with OCV, $wires)"
    puts $schedule_file "# group  target  achieved_min  achieved_max  pins  reason"
    puts $schedule_file [join $group_lines \n]
    puts $schedule_file "# group  pin  target  achieved"
    puts $schedule_file [join $pin_lines \n]
    close $schedule_file
}

# Hold buffers against the standard cells
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(tap|fill|decap|diode)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / pow($dbu, 2)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}

# SRAM read paths
# The macros have only a typical view, so each read keeps 2.0 ns of setup slack
# at ss on top of the derate.
set worst_read 1e9
set worst_read_path ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outputs [get_pins -quiet [$inst getName]/dout*]
    if {$outputs eq ""} { error "[$inst getName] has no read data pins" }
    set ends [find_timing_paths -through $outputs -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} { error "[$inst getName]: no timed read path" }
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$slack < $worst_read} {
            set worst_read $slack
            set worst_read_path "[$inst getName] -> [get_full_name [[$end path] pin]]"
        }
    }
}

# Read data hold at the macros
# The macro drops its read data 1 ns after its own rising clock, which static
# timing does not see, since it launches the data from the falling edge. The
# early macro clock plus that 1 ns must clear the read register's late clock
# plus its hold time by 0.2 ns. The path delay from the macro to the register
# is left out, which can only add margin.
# With both corners loaded, the arrivals come for each corner, and only this
# report's corner is taken.
proc pin_arrival {pin side corner} {
    set vertex [lindex [$pin vertices] 0]
    set arrival [::clock_arrival::edges $vertex rise $side]
    set times {}
    dict for {key time} $arrival {
        if {[lindex $key 0] eq "clk_core" && [lindex $key 1] eq $corner} { lappend times $time }
    }
    if {$times eq ""} { error "[get_full_name $pin] has no clk_core arrival" }
    return [tcl::mathfunc::$side {*}$times]
}
set worst_read_hold 1e9
set worst_read_hold_path ""
set read_registers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
        set outputs [get_pins -quiet [$inst getName]/dout$port*]
        set clock_pin [get_pins -quiet [$inst getName]/clk$port]
        if {$outputs eq "" || $clock_pin eq ""} continue
        set ends [find_timing_paths -through $outputs -path_delay min -group_path_count 1000 -endpoint_path_count 1]
        if {[llength $ends] == 0} continue
        set macro_clock [pin_arrival $clock_pin min $corner]
        foreach end $ends {
            set data_pin [[$end path] pin]
            set register [get_full_name [$data_pin instance]]
            set register_clock [pin_arrival [get_pins $register/CLK] max $corner]
            set margin [expr {($macro_clock + 1.0e-9 - $register_clock - [$end margin]) * 1e9}]
            incr read_registers
            if {$margin < $worst_read_hold} {
                set worst_read_hold $margin
                set worst_read_hold_path "[$inst getName]/clk$port -> $register"
            }
        }
    }
}
if {$read_registers == 0} { error "no SRAM read register found" }

if {$corner eq "ss"} {
    set checks [list \
        "clk_core insertion delay" [expr {$latest * 1e9}] <= $clock_insertion_limit ns \
        "clk_core skew" [expr {($slowest - $earliest) * 1e9}] <= $clock_skew_limit ns \
        "scheduled offset" $worst_target <= $schedule_offset_limit ns \
        "arrival off schedule" $worst_error <= $schedule_error_limit ns \
        "hold buffer area" [expr {100.0 * $hold_area / $cell_area}] < $hold_buffer_area_limit % \
        "SRAM read setup slack" $worst_read >= $sram_read_slack_limit ns \
        "SRAM read data hold" $worst_read_hold >= $sram_read_hold_limit ns \
    ]
} else {
    set checks [list "SRAM read data hold" $worst_read_hold >= $sram_read_hold_limit ns]
}
set lines [list "clk_core at $corner with OCV, $wires, [dict size $latencies] unscheduled registers" \
    "nominal arrival [format %.3f [expr {$nominal * 1e9}]] ns" \
    "latest   $latest_pin" "earliest $earliest_pin" "slowest  $slowest_pin" "worst SRAM read $worst_read_path" \
    "worst SRAM read hold $worst_read_hold_path, $read_registers read registers" ""]
set failed 0
foreach {name value relation limit unit} $checks {
    set verdict [expr "$value $relation $limit" ? {"PASS"} : {"FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    lappend lines [format "%-24s %8.3f %-2s  limit %s %6.3f  %s" $name $value $unit $relation $limit $verdict]
}

set report [open $out_dir/clock_$corner.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$corner eq "ss"} { puts [read [open $out_dir/skew_schedule.txt]] }
