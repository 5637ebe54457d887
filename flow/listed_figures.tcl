# Figures that signoff/pending lists for the clock tree, SRAM path and
# capacitance misses. make report-final fails where the routed database is
# worse than one of them, so that a miss can only shrink from run to run.
set listed_insertion_ns 4.637
set listed_skew_ns 1.044
set listed_schedule_error_ns 0.259
set listed_sram_read_setup_ns 1.424
set listed_capacitance_pins 12
set listed_clock_pin_slew_ps 181.58
set listed_clock_pins_over 31
