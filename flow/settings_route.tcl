# Routing
# Macros are closed to routing on met1 to met4 except this far (um) from their edges.
set macro_route_inset 3.0

# The global router may use what the detailed router can reach round the cell
# pins. With 0.3 and 0.15 on met1 and met2 the global route showed no overflow
# and the detailed route still left 36,110 met1 shorts (run r06). With 0.6 and
# 0.45 the gaps between the upper-tier macros overflowed 5,615 times (run r07).
set global_route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Thirty rounds of rip-up cleared the last overflow at the tier crossings in
# run r05. In run r07, 35 gcells still overflowed by one after thirty.
set global_route_iterations 60

# Share of nets, by worst slack, that the global router ranks first
set global_route_critical_percent 10

# Timing repair on the global routes
set route_setup_repair_margin 0.1
set route_setup_repair_passes 40
set route_hold_repair_margin 0.1
set route_repair_utilization 70

# A repair buffer further than this (um) outside the box of its driver and
# loads is moved back into it
set buffer_box_slack 50.0

# Antennas: layer hops and diodes on the global routes, then diodes on what
# the detailed routes still break
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_ratio_margin 30
set antenna_repair_rounds 2

# ECO on the extracted detailed routes
set eco_setup_repair_margin 0.05
set eco_setup_repair_passes 20
set eco_setup_repair_tns 100
set eco_hold_repair_margin 0.05

set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
