# Bajada-VDFLL limits, as the specification states them

kind = "block"
kit = "sky130hd"

# ceiling at twice the planned 40,000 cells
cells = 80000

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power for IR analysis, at 75 MHz
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "clk_fe"
modes = ["func"]
period_ns = 61.035
uncertainty_ns = [0.05, 1.832]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

# scan shift clocks
[[timing.clock]]
name = ["clk_core", "clk_fe", "pclk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# sample port
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [2.0, 24.0]

# assistance and result streams
[[timing.port]]
name = ["assist_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 5.3]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

# throughput: clk_core cycles for one millisecond of work
[[goal]]
figure = "bench_ms_cycles"
max = 75000

# outline, fixed at RTL freeze: 3,794.08 x 1,897.04 um, 2:1 at 45% utilization
[[goal]]
figure = "die_area_um2"
min = 7197400
max = 7197650
