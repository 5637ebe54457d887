# Clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16

# Clock tree synthesis
set clock_tree_buffers sky130_fd_sc_hd__clkbuf_16
set clock_tree_root_buffer sky130_fd_sc_hd__clkbuf_16
# Leaves of up to 20 sinks over 150 um. A clkbuf_16 leaf with 40 sinks gave
# 0.17 ns at the clock pins at tt (run r10), and one with 20 gave 0.11 ns,
# against the 0.15 ns limit. The clock gates get a tree of their own, whose
# default clusters of four gates span up to 1.4 mm here. Buffers that drive
# more than clock_buffer_cap_limit (pF) are split after the build.
set clock_tree_cluster_size 20
set clock_tree_cluster_diameter 150
set clock_gate_cluster_size 10
set clock_gate_cluster_diameter 300
set clock_tree_buffer_distance 1000
set clock_buffer_cap_limit 0.15
set clock_port_cap_limit 0.08
set clock_gate_tolerance 0.1
set clock_gate_radius 300
set clock_gate_rounds 3

# Clock wires are routed on met3 and met4, and estimated as met3.
set clock_min_layer met3
set clock_max_layer met4

# Each SRAM clock pin joins a clk_core leaf within this radius (um); a leaf
# farther away costs this much (ns/um) against its arrival.
set sram_leaf_radius 150
set sram_leaf_distance_cost 0.0005
set sram_schedule_tolerance 0.15

set cts_setup_repair_passes 40
set cts_setup_repair_tns 100
set hold_repair_margin 0.10
set hold_buffer_percent 8

# Clock tree limits: clk_core at ss with OCV, over the registers that have no
# scheduled offset, and the SRAM group against their mean arrival
set clock_insertion_limit 3.5
set clock_skew_limit 0.7
set schedule_offset_limit 2.0
set schedule_error_limit 0.25
set hold_buffer_area_limit 8.0
set sram_read_slack_limit 2.0
set sram_read_hold_limit 0.2

# Trunks to the registers between and below the macro tiers. A register is
# under a tier when a macro of it lies within clock_field_reach (um) of it.
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_trunk_spacing 1200
set clock_trunk_margin 20
set clock_field_reach 215
set clock_pad_delay 0.19
set clock_balance_rounds 3
set clock_group_size 400
