# Bajada-VDFLL flow settings, read by every stage from the project root.
# The later stages' own settings are in files of their own, so that a change
# there reruns only the stages that read them.

# Design
set design vdfll
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/vdfll"}]
set views_dir $build_dir/views

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

set corners {ss ff}
set cell_lib(ss) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set cell_lib(ff) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib

set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lefs {}
set sram_libs {}
set sram_lib(ss) {}
set sram_lib(ff) {}
foreach master $sram_masters {
    lappend sram_lefs $views_dir/$master.lef
    lappend sram_libs $views_dir/${master}_TT_1p8V_25C.lib
    lappend sram_lib(ss) $views_dir/${master}_TT_1p8V_25C.lib
    lappend sram_lib(ff) $views_dir/${master}_TT_1p8V_25C_ff.lib
}

set site unithd
set row_height 2.72
set site_width 0.46
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set buffer_cell sky130_fd_sc_hd__buf_2

# Probe and low-power cells carry shapes on every layer or need a second supply.
set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*
}

# Synthesis
set clock_period_ps 13333
set synth_booth 1

# Floorplan
# Outline fixed at RTL freeze (3,794.08 x 1,897.04 um)
set frozen_die_width 3794.08
set frozen_die_height 1897.04
set target_utilization 0.45
set utilization_tolerance 0.01
set die_core_margin 10.0
set macro_halo 10.0
set macro_edge_gap 30.0
set macro_min_channel 60.0
set macro_group_gap 100.0
set ring_tier_channel 120.0
set cov_tier_channel 400.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set tap_distance 14
set pin_file flow/pins.tcl
set north_pin_layer met2
set side_pin_layer met3

# Macro slots: instance, master, group, tier, column, orientation
set macro_slots {
    ring0 sky130_sram_2kbyte_1rw1r_32x512_8 ring 0 0 MX
    ring1 sky130_sram_2kbyte_1rw1r_32x512_8 ring 0 1 MX
    ring2 sky130_sram_2kbyte_1rw1r_32x512_8 ring 1 0 R0
    ring3 sky130_sram_2kbyte_1rw1r_32x512_8 ring 1 1 R0
    dump0 sky130_sram_2kbyte_1rw1r_32x512_8 dump 0 0 MX
    dump1 sky130_sram_2kbyte_1rw1r_32x512_8 dump 1 0 R0
    cov0  sky130_sram_1kbyte_1rw1r_32x256_8 cov  0 0 R0
    cov1  sky130_sram_1kbyte_1rw1r_32x256_8 cov  0 1 R0
    cov2  sky130_sram_1kbyte_1rw1r_32x256_8 cov  1 0 MX
    cov3  sky130_sram_1kbyte_1rw1r_32x256_8 cov  1 1 MX
}

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap4_width 1.6
set strap4_pitch 27.14
set strap4_offset 13.57
set strap5_width 1.6
set strap5_pitch 27.2
set strap5_offset 13.6
set supply_pin_length 4.0

foreach stage {place cts route} { source flow/settings_$stage.tcl }
